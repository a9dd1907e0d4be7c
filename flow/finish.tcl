# Metal fill and hand-off views

source flow/common.tcl
read_stage 6_eco

density_fill -rules $platform_dir/fill.json
global_connect
check_supplies

# A net named like an instance cannot be written to Verilog, where cells and wires share one name space.
# In G7 the clock tree's taps, root and pads had output nets named like themselves; the tree now names
# them apart, and this renames any other.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed [$net getName]_net, the name of an instance"
    $net rename [$net getName]_net
  }
}

save_stage 7_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# Timing on extracted parasitics, for the run record
# Extraction comes after the database and DEF are written, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final.spef
set report_file $build_dir/reports/7_final_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $report_file
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts "final worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
