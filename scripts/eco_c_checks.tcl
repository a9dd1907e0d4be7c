# Revision C's own targets: ECO size against B, hold-cell share of cell area, clock insertion and skew
# Run from the project root: openroad -no_init -exit scripts/eco_c_checks.tcl
# C's final database (TARGETS_ODB) is judged against B's final database (TARGETS_BASE). The clock targets
# come from scripts/clock_targets.tcl in a session of its own; TARGETS_CASE edits the copy in both.

foreach {name default} {
  TARGETS_ODB build/lanarkite_ra_c/7_final.odb
  TARGETS_BASE build/lanarkite_ra_b/7_final.odb
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
foreach name {TARGETS_ODB TARGETS_BASE} {
  if {![file exists $::env($name)]} {
    puts "FAIL database: $::env($name) not found"
    exit 1
  }
}

# Targets
set max_changed_pct 2.0
set max_area_pct 2.0
set max_hold_share_pct 10.0

set failures 0
proc judge {name ok detail} {
  puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

set out_dir build/own-checks/eco_c
file mkdir $out_dir
file copy -force $::env(TARGETS_ODB) $out_dir/design.odb
file copy -force $::env(TARGETS_BASE) $out_dir/base.odb
read_db $out_dir/design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(TARGETS_CASE)] && $::env(TARGETS_CASE) ne ""} {
  puts "case $::env(TARGETS_CASE)"
  source $::env(TARGETS_CASE)
}

proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set masters {}
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set masters [$inst getName] [$master getName]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match sg13g2_dlygate* [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr hold_count
    }
  }
  return [list $masters $area $hold_area $hold_count]
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $out_dir/base.odb
lassign [cell_figures [[$base_db getChip] getBlock]] base_masters base_area
lassign [cell_figures $block] masters area hold_area hold_count

# ECO size
set added 0
set resized 0
set kept 0
dict for {name master} $masters {
  if {![dict exists $base_masters $name]} {
    incr added
  } else {
    incr kept
    if {[dict get $base_masters $name] ne $master} {
      incr resized
    }
  }
}
set removed [expr {[dict size $base_masters] - $kept}]
set changed_pct [expr {100.0 * ($added + $removed + $resized) / [dict size $base_masters]}]
set area_pct [expr {100.0 * ($area - $base_area) / $base_area}]
puts [format "FIGURE eco_c_cells_added %d" $added]
puts [format "FIGURE eco_c_cells_removed %d" $removed]
puts [format "FIGURE eco_c_cells_resized %d" $resized]
puts [format "FIGURE eco_c_changed_pct %.2f" $changed_pct]
puts [format "FIGURE eco_c_cell_area_um2 %.0f" $area]
puts [format "FIGURE eco_c_cell_area_pct %+.2f" $area_pct]
judge eco_c_changed_pct [expr {$changed_pct <= $max_changed_pct}] \
  [format "%d added, %d removed, %d resized of B's %d instances (target %.0f%%)" \
    $added $removed $resized [dict size $base_masters] $max_changed_pct]
judge eco_c_cell_area_pct [expr {abs($area_pct) <= $max_area_pct}] \
  [format "%.0f um2 against B's %.0f um2 (target %.0f%%)" $area $base_area $max_area_pct]

# Hold cells
set hold_share [expr {100.0 * $hold_area / $area}]
puts [format "FIGURE hold_cell_share_pct %.2f" $hold_share]
judge hold_cell_share_pct [expr {$hold_share < $max_hold_share_pct}] \
  [format "%d delay cells and hold buffers, %.0f um2 of %.0f um2 (target under %.0f%%)" \
    $hold_count $hold_area $area $max_hold_share_pct]

# Clock insertion and skew with C's sinks
set clock_status [catch {
  exec env TARGETS_BASE= TARGETS_REVISION=C openroad -no_init -exit scripts/clock_targets.tcl 2>@1
} clock_output]
set clock_lines [lsearch -all -inline -regexp [split $clock_output \n] {^(PASS|FAIL|FIGURE|INFO|CLOCK TARGETS|case)}]
puts [join $clock_lines \n]
judge clock_targets [expr {$clock_status == 0 && [lsearch -exact $clock_lines "CLOCK TARGETS PASS"] >= 0}] \
  "scripts/clock_targets.tcl on $::env(TARGETS_ODB)"

puts "ECO C CHECKS [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
