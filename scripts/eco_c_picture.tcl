# Places of revision C's new cells against the design, for the run records (ECO_ODB, PICTURE_TEXT)
#   openroad -no_init -exit scripts/eco_c_picture.tcl, then klayout -zz -r scripts/eco_c_picture.py
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TEXT) w]
proc box_line {kind box} {
  return [format "%s %.1f %.1f %.1f %.1f" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match eco_c_* $name]} {
    set kind cell
  } elseif {[regexp {backlog|block_coarsest|all_dropped_held} $name]} {
    set kind flop
  } elseif {[regexp {queue_nearly_full|u_vlc_aligner.in_valid|magsgn_count|held_data|port_data} $name] && [$master isSequential]} {
    set kind end
  } else {
    continue
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out
