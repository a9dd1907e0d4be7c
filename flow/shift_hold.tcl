# Hold repair in scan shift
# The flow's constraints time the functional mode, where scan_en is held low and rst_n is asynchronous.
# In shift, scan_en reaches every scan flop's SCE pin and rst_n reaches the reset synchronizers' flops
# through the test_mode bypass, both timed against the clock's mean arrival at the port registers, so
# after each functional repair this session repairs hold under the shift constraints. A session of its
# own is needed because the shift constraints cannot be read beside the functional ones.

source flow/common.tcl
set stage_in $::env(SHIFT_INPUT)
set stage_out $::env(SHIFT_OUTPUT)
set parasitics $::env(SHIFT_PARASITICS)
read_stage $stage_in
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

proc update_parasitics {} {
  if {$::parasitics eq "placement"} {
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

update_parasitics
puts [format "shift, before: worst hold slack %.3f ns, setup %.3f ns" [sta::worst_slack -min] [sta::worst_slack -max]]
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/reports/${stage_out}_shift_hold.rpt

if {$parasitics eq "global_routing"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $shift_setup_margin
detailed_placement
if {$parasitics eq "global_routing"} {
  global_route -end_incremental -allow_congestion
}
check_placement -verbose

update_parasitics
puts [format "shift, after: worst hold slack %.3f ns, setup %.3f ns" [sta::worst_slack -min] [sta::worst_slack -max]]
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/reports/${stage_out}_shift_hold.rpt

global_connect
check_supplies
save_stage $stage_out
