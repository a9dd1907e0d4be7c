# Revision B's own targets: ECO share of A's instances, hold-cell share of cell area, clock insertion and skew
# Run from the project root: openroad -no_init -exit scripts/eco_b_checks.tcl
# B's final database (TARGETS_ODB) is judged against A's final database (TARGETS_BASE) by
# scripts/clock_targets.tcl with revision B's targets.

foreach {name default} {
  TARGETS_ODB build/lanarkite_ra_b/7_final.odb
  TARGETS_BASE build/lanarkite_ra/7_final.odb
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
set ::env(TARGETS_REVISION) B
foreach name {TARGETS_ODB TARGETS_BASE} {
  if {![file exists $::env($name)]} {
    puts "FAIL database: $::env($name) not found"
    exit 1
  }
}
source scripts/clock_targets.tcl
