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

# The converged route is kept before the antenna rounds, which can take as long again
save_stage 6_1_route

# Antennas that the routed wires still break get diodes, with the fillers moved aside, and another routing pass
# Every other cell is locked while the diodes are legalized. In run G5 the legalization moved routed cells
# as well, and the router's next round began at 8,341 violations.
set pass 0
while {[check_antennas] && $pass < $antenna_passes} {
  remove_fillers
  set routed_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend routed_cells $inst
    }
  }
  repair_antennas $antenna_cell -iterations 5
  foreach inst $routed_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $routed_cells {
    $inst setPlacementStatus PLACED
  }
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  incr pass
}
if {[check_antennas -report_file $build_dir/reports/6_antenna.rpt]} {
  puts "antenna violations remain, see $build_dir/reports/6_antenna.rpt"
}

save_stage 6_route
