# Global route and antenna repair

source flow/common.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose

# Antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
check_antennas

# Timing on the routed estimate
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_final.rpt

estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/5_global_route_timing.rpt
report_worst_slack -max >> $build_dir/reports/5_global_route_timing.rpt
report_worst_slack -min >> $build_dir/reports/5_global_route_timing.rpt
puts "global route worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

global_connect
check_supplies
save_stage 5_global_route
