# Bad clock tree: four delay cells ahead of IB0's clock pin, which makes that macro late by well over the skew target
set macro [$block findInst u_input_buffer.u_ib0.u_macro]
set pin [$macro findITerm A_CLK]
set net [$pin getNet]
$net setDoNotTouch 0
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$pin getAvgXY] found x y
$pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $delay_master late_clock_delay_$index]
  set output [odb::dbNet_create $block late_clock_net_$index]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net $output
}
$pin connect $net
