# Signal nets with a pin outside every global-route guide of the net (by more than 10 um)
#   GUIDE_CHECK_ODB=build/lanarkite_ra/5_global_route.odb openroad -no_init -exit scripts/guide_check.tcl
if {![info exists ::env(GUIDE_CHECK_ODB)] || ![file exists $::env(GUIDE_CHECK_ODB)]} {
  puts "FAIL guide_check: no database (GUIDE_CHECK_ODB)"
  exit 1
}
read_db $::env(GUIDE_CHECK_ODB)
set block [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]

set checked 0
set stale {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr checked
  set boxes [lmap guide $guides {
    set box [$guide getBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend stale "[$net getName] ([[$iterm getInst] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um)"
      break
    }
  }
}

if {$checked == 0} {
  puts "FAIL guide_check: no net has guides"
  exit 1
}
foreach line [lrange $stale 0 19] {
  puts "stale guides: $line"
}
puts "FIGURE stale_guide_nets [llength $stale]"
if {[llength $stale] > 0} {
  puts "FAIL guide_check: [llength $stale] of $checked nets have a pin outside their guides"
  exit 1
}
puts "PASS guide_check: $checked nets, every pin inside its guides"
