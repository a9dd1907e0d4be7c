# Timing of a routed database on its own extraction, for the run records' timing excerpts (runs/c*_timing.txt)
#   BUILD_DIR=DIR EXTRACT_ODB=X.odb EXTRACT_PREFIX=DIR/judge openroad -no_init -exit flow/extract_corners.tcl
#   BUILD_DIR=DIR FLOW_OVERRIDE=flow/revb.tcl ODB=X.odb PREFIX=DIR/judge openroad -no_init -exit scripts/routed_timing.tcl
# B's constraints, propagated clocks, the SPEF of each corner; worst slacks, TNS, the worst endpoints of each
# group, the worst path of each group with caps, slews and fanouts, and the pins over the slew limit
source flow/common.tcl
source flow/revb.tcl
read_liberty_corners
read_db $::env(ODB)
set_corner_rc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corner_names {
  read_spef -corner $corner $::env(PREFIX)_$corner.spef
}
puts [format "routed, extracted: worst setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {cap slew fanout input_pins} -digits 3
report_check_types -max_slew -violators
