# Revision B: constraints and session settings, sourced after flow/common.tcl (FLOW_OVERRIDE for A's steps)

# Four threads unless the run gives FLOW_THREADS
if {![info exists ::env(FLOW_THREADS)] || $::env(FLOW_THREADS) eq ""} {
  set thread_count 4
  set_thread_count $thread_count
}

proc read_constraints {} {
  read_sdc constraints/implementation_b.sdc
  set_dont_use $::dont_use_cells
}

# Share of A's instances that the ECO may add, remove or resize
set eco_max_changed_pct 4.0
