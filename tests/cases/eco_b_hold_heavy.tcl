# Hold repair out of proportion: delay cells of 12% of the cell area added beside the design
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [$block getDbUnitsPerMicron]
set delay_area [expr {double([$delay_master getWidth]) * [$delay_master getHeight] / $dbu / $dbu}]
set cells_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && ![$master isBlock]} {
    set cells_area [expr {$cells_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set count [expr {int(0.12 * $cells_area / $delay_area)}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $delay_master case_hold_delay_$index
}
puts "case: $count delay cells added"
