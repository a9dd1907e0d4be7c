# Filler cells and detailed route

source flow/common.tcl
read_stage 5_global_route

# Fillers go in ahead of the router, where they stay clean on this kit
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# Antenna repair follows in the ECO stage (flow/eco.tcl), after the repairs on extracted wires, since
# the ECO's incremental route breaks the rule again on the nets it reroutes. In run G6 three antenna
# rounds here took about 50 minutes ahead of an ECO that would have repeated them.
save_stage 6_route
