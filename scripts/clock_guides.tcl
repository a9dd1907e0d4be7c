# Clock nets of a routed or globally routed database: guide length against the half perimeter of their
# pins, and the nets that detour most. Usage: STAGE=5_1_grt BUILD_DIR=build/lanarkite_ra openroad -no_init -exit scripts/clock_guides.tcl
source flow/common.tcl
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set total_guide 0; set total_hpwl 0; set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set len 0
  foreach g [$net getGuides] {
    set b [$g getBox]
    set w [expr {[$b xMax]-[$b xMin]}]; set h [expr {[$b yMax]-[$b yMin]}]
    set len [expr {$len + max($w,$h) - min($w,$h)}]
  }
  set xs {}; set ys {}
  foreach it [$net getITerms] {
    set b [[$it getInst] getBBox]
    lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [expr {([$b yMin]+[$b yMax])/2}]
  }
  if {[llength $xs] < 2} continue
  set hp [expr {[tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys]}]
  set total_guide [expr {$total_guide+$len}]; set total_hpwl [expr {$total_hpwl+$hp}]
  lappend rows [list [$net getName] [expr {$len/1000.0}] [expr {$hp/1000.0}]]
}
puts [format "clock nets %d: guide length %.0f um, half perimeter %.0f um, ratio %.2f" [llength $rows] [expr {$total_guide/1000.0}] [expr {$total_hpwl/1000.0}] [expr {double($total_guide)/$total_hpwl}]]
set worst [lsort -real -decreasing -index 1 [lmap r $rows {list [lindex $r 0] [expr {[lindex $r 1]-[lindex $r 2]}] [lindex $r 1] [lindex $r 2]}]]
set over 0
foreach r $worst { if {[lindex $r 1] > 500} {incr over} }
puts "clock nets with guides over 500 um longer than their half perimeter: $over"
foreach r [lrange $worst 0 14] { puts [format "  %-50s extra %7.0f guide %7.0f hpwl %7.0f" {*}$r] }
