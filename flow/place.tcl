# Global placement, scan stitch, repair and legalization

source flow/common.tcl
read_stage 2_3_pdn
read_constraints

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains on the placed flops, then placement again with the chain nets
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
check_constraints

# Tie cells next to their loads
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# Electrical and setup repair
estimate_parasitics -placement
buffer_ports
# buffer_ports passes over test_mode, which the SDC holds by case analysis. Left to the port, its net ran
# 1,200 um to both reset synchronizers at 1.28 ns of slew after E12's ECO, which skips port nets.
insert_buffer -net test_mode -buffer_cell sg13g2_buf_1 -buffer_name test_mode_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Delay chains that the setup repair left, then sizing again without new buffers
source flow/buffer_chains.tcl
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}

# Legalization, and repair again for the wires that it lengthened
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
set report_file $build_dir/reports/3_place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $report_file
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
puts "placed worst setup slack [format %.3f [sta::worst_slack -max]] ns"

global_connect
check_supplies
save_stage 3_place
