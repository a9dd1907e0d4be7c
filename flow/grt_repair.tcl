# Repair on global-route wires, incremental route and antenna repair

source flow/common.tcl
read_stage 5_1_grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The incremental routes of this stage keep back less than the first route did. At 0.65, 0.5, 0.15 and
# 0.15 they ended with congestion in run G6 (GRT-0115) and repair_antennas then stopped (GRT-0232); G5's
# 0.5, 0.35, 0.1 and 0.1 routed its repairs without overflow. Nets that no repair touches keep the first
# route's guides.
foreach {layer adjustment} {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc timing_line {label} {
  puts [format "%s: worst setup slack %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Electrical repair first: placement estimates miss the detours that the route takes round the macros
estimate_parasitics -global_routing
timing_line "first global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_2_drv_before.rpt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup, then hold
estimate_parasitics -global_routing
timing_line "after electrical repair"
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalization from here on moves the repair's new cells, so their nets are routed again at the end. In
# G13 a sg13g2_buf_16 that setup repair had put in the 20 um gap between two coders' SRAMs was legalized
# 140 um away, above coder 1's SB1, outside an incremental route. Its nets kept their old guides, and the
# detailed router joined them across the SRAM in Metal5, shorting them to the straps.
global_route -start_incremental

# Hold endpoints that repair_timing leaves (RSZ-0064)
# On G5's global route it left 30 scan inputs of coder input registers at up to -0.294 ns.
proc legalize {} {
  detailed_placement
}
source flow/hold_mend.tcl
set ::hold_mend_count 0
set ::hold_mend_cell $hold_mend_cell
set ::hold_mend_prefix hold_mend_
# The detailed placer must be set up before insert_buffer legalizes its cells
detailed_placement
puts "hold mend: [mend_hold $hold_margin $hold_mend_setup_floor $hold_mend_rounds] delay cells"

detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

# Congestion that the incremental routes leave is reported by GRT-0115 in this stage's log, and the run
# record judges whether detailed routing can absorb it.
# Antenna repair stays with the detailed-route stage. Here it routes again after placing its diodes, and
# in run G6 that route stopped twice on the repair's congestion (GRT-0232), with either layer reserve.

estimate_parasitics -global_routing
timing_line "global route"
set report_file $build_dir/reports/5_global_route_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $report_file
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

global_connect
check_supplies
save_stage 5_2_grt_repair
