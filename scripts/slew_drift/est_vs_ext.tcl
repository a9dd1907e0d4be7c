# Slew at every pin of the nets that an ECO round changed: on the extraction of the round's routed
# output (SPEF_PREFIX), and on placement estimates as the round judged them, each changed net's
# parasitics being dropped so that the estimator takes it over. IN_SIG and OUT_SIG come from
# net_pins.tcl on the round's input and output; OUT_ODB is the output; OUT_TXT gets a line a pin:
# pin, net, 1 for a driver, estimated slew, extracted slew (ns, slow corner). Used by run.sh.
source flow/common.tcl
source flow/revb.tcl
source flow/diode_fanout.tcl
diode_free_liberty
read_liberty_corners
read_db $::env(OUT_ODB)
set_corner_rc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# changed nets: signature differs from the input's, or new
set old {}
set f [open $::env(IN_SIG)]; while {[gets $f line] >= 0} { dict set old [lindex $line 0] [lindex $line 1] }; close $f
set changed {}
set f [open $::env(OUT_SIG)]; while {[gets $f line] >= 0} { lassign $line n s; if {![dict exists $old $n] || [dict get $old $n] ne $s} { lappend changed $n } }; close $f
puts "changed nets: [llength $changed]"
foreach corner $corner_names { read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef }
proc pin_slews {nets} {
  set r {}
  foreach n $nets {
    set net [[ord::get_db_block] findNet $n]
    if {$net eq "NULL"} continue
    foreach it [$net getITerms] {
      if {[[[$it getInst] getMaster] isFiller]} continue
      set pin [get_pins [$it getName]]
      set p [get_full_name $pin]
      dict set r $p [list $n [get_property $pin slew_max] [$it isOutputSignal]]
    }
  }
  return $r
}
set ext [pin_slews $changed]
est::set_parasitics_src placement
foreach n $changed {
  set net [$block findNet $n]
  if {$net eq "NULL"} continue
  foreach it [$net getITerms] { if {![$it isOutputSignal]} { $it disconnect; $it connect $net; break } }
}
set est [pin_slews $changed]
set f [open $::env(OUT_TXT) w]
dict for {p rec} $ext {
  lassign $rec n s o
  puts $f [list $p $n $o [lindex [dict get $est $p] 1] $s]
}
close $f
