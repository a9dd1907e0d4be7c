# Clock tree geometry of a database for scripts/clock_tree_png.py
# Run from the project root: STAGE=4_cts openroad -no_init -exit scripts/clock_tree_dump.tcl

source flow/settings/design.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set out_file [expr {[info exists ::env(CLOCK_DUMP)] ? $::env(CLOCK_DUMP) : "$build_dir/reports/${stage}_clock_tree.csv"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set out [open $out_file w]
puts $out "kind,name,x0,y0,x1,y1"
set die [$block getDieArea]
puts $out [format "die,,%.1f,%.1f,%.1f,%.1f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro,%s,%.1f,%.1f,%.1f,%.1f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Each clock net from its driver to every load; a net's kind says whether the driver is in the trunk
set edges 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set name [$driver getName]
  set kind leaf
  if {[string match clock_pin_* $name] || [string match clock_root_* $name] || [string match clock_tap_* $name] ||
      [string match clock_gate_buffer_* $name] || [string match *_gate.u_cell $name] || [string match *clock_gate.u_cell $name]} {
    set kind trunk
  } elseif {[string match clock_entry_* $name] || [string match clock_pad_* $name]} {
    set kind entry
  }
  lassign [split [center $driver] ,] x0 y0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {$kind eq "leaf" && [$load findITerm X] eq "NULL" && ![[$load getMaster] isBlock]} {
      continue
    }
    lassign [split [center $load] ,] x1 y1
    puts $out "$kind,[$net getName],$x0,$y0,$x1,$y1"
    incr edges
  }
}
close $out
puts "clock tree: $edges edges written to $out_file"
