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

# Slew margins of B's ECO (derivation in runs/ninth_full_pass.rst, "B's slew margins")
# Every pin that sign-off found over B's 0.9 ns in B15 and B16 was on a net whose pins no ECO round had
# changed: the router took such nets up again round the changes, or routed new wires beside them, and
# their extracted slew rose from round to round (next_mb[0]: 0.858, 0.847, 0.898 and 0.917 ns after A and
# after rounds 1, 2 and 3). On nets whose pins a round left unchanged, pins over 0.7 ns rose by up to 13.9%
# in B15's second round (99th percentile 6.2%) and by up to 3.6% in B16's third. Routed nets are therefore
# repaired on their extracted wires down to the limit less eco_b_route_margin.
set eco_b_route_margin 15
# Nets that a round changes are routed again from placement estimates. Over the three rounds of B15 and
# B16 (575, 68 and 4 changed nets), none came out over 0.9 ns; the extraction read up to 8.3% above the
# estimate on nets estimated at 0.6 ns or more, and up to 33% on nets estimated at 0.3 to 0.6 ns
# (0.51 to 0.68 ns). repair_design works to the limit less eco_b_estimate_margin (0.72 ns), where a 25%
# error still lands within the limit.
set eco_b_estimate_margin 20

# The design's max transition in an SDC file
proc sdc_max_transition {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*$} $text -> value]} {
    error "no set_max_transition on the design in $file"
  }
  return $value
}
