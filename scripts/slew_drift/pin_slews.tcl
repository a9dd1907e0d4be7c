# Every pin over 0.5 ns at the slow corner of a routed database with its extraction (Q_ODB, SPEF_PREFIX,
# OUT_RPT), as a report_check_types list. Used by run.sh.
source flow/common.tcl
source flow/revb.tcl
source flow/diode_fanout.tcl
diode_free_liberty
read_liberty_corners
read_db $::env(Q_ODB)
set_corner_rc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corner_names { read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef }
set_max_transition 0.5 [current_design]
report_check_types -max_slew -violators > $::env(OUT_RPT)
