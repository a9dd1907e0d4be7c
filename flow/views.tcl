# Hand-off views of the final database at one corner (VIEW_CORNER)
# Each corner is written in a session of its own, because with several corners loaded the fast model takes
# the slow corner's clock-to-output, which would hide hold misses at the chip level. The typical session
# runs first and also writes the LEF abstract and the SPEF. Sessions named after a mode write that mode's
# SDC alone, since constraints read into one session add up.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

if {$corner in {func shift}} {
  read_liberty_corners
  read_db $build_dir/7_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$corner.sdc
  write_sdc -no_timestamp $view_dir/$design_top.$corner.sdc
  exit
}

define_corners $corner
foreach lib $liberty($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/7_final.odb
source $platform_dir/setRC.tcl

# Abstract, parasitics and constraints
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$design_top.spef
}

# Timing model in functional mode
# The model leaves out the SDC's driving cells, since the chip's own drivers take their place and would
# otherwise be counted twice.
set sdc_file [open constraints/func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
set view_sdc [open $view_dir/func_model.sdc w]
puts $view_sdc $sdc_text
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_dir/func_model.sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/$design_top.spef
write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
