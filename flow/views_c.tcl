# Revision C: hand-off views of the final database at one corner (VIEW_CORNER), as flow/views.tcl writes A's
# Each corner is written in a session of its own, because with several corners loaded the fast model takes
# the slow corner's clock-to-output, which would hide hold misses at the chip level. The typical session
# runs first and also writes the LEF abstract and the SPEF of each corner, which the slow and fast sessions
# read. Sessions named after a mode write that mode's SDC alone, since constraints read into one session
# add up.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Revision C's views carry the revision in their file and library names, and B's SDC, which C keeps; the cell
# stays lanarkite_ra
set view_name ${design_top}_c
set sdc_suffix _b

if {$corner in {func shift}} {
  read_liberty_corners
  read_db $build_dir/7_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$corner$sdc_suffix.sdc
  write_sdc -no_timestamp $view_dir/$view_name.$corner.sdc
  exit
}

# This session holds only the view's corner, so the wire values are set for that corner alone
set corner_names [list $corner]
define_corners $corner
foreach lib $liberty($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/7_final.odb
set_corner_rc

# Abstract, parasitics and constraints
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$view_name.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$view_name.spef
  # SPEF of the slow and fast corners, at sign-off's maximum and minimum RC
  exec env EXTRACT_ODB=$build_dir/7_final.odb EXTRACT_PREFIX=$view_dir/$view_name \
    openroad -no_init -exit flow/extract_corners.tcl > $build_dir/logs/8_views_extract.log 2>@1
}

# Timing model in functional mode
# The model leaves out the SDC's driving cells, since the chip's own drivers take their place and would
# otherwise be counted twice.
# B's SDC sources A's, so the project's own SDC files are taken in where they are sourced.
proc sdc_text {name} {
  set sdc_file [open $name]
  set text [read $sdc_file]
  close $sdc_file
  while {[regexp -line {^source (constraints/\S+\.sdc)$} $text line inner]} {
    set text [string map [list $line [sdc_text $inner]] $text]
  }
  return $text
}
set sdc_text [sdc_text constraints/func$sdc_suffix.sdc]
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
set view_sdc [open $view_dir/func_model$sdc_suffix.sdc w]
puts $view_sdc $sdc_text
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_dir/func_model$sdc_suffix.sdc
set_propagated_clock [all_clocks]
# Each corner's model is characterized on that corner's own extraction
if {$corner eq "typ"} {
  read_spef $view_dir/$view_name.spef
} else {
  read_spef $view_dir/${view_name}_$corner.spef
}
write_timing_model -library_name ${view_name}_$corner -cell_name $design_top $view_dir/${view_name}_$corner.lib
