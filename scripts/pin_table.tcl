# Pins of a database by edge and layer, one line a port or bus, for the integration notes
# Run from the project root: PIN_ODB=build/lanarkite_ra/7_final.odb openroad -no_init -exit scripts/pin_table.tcl

set odb_file [expr {[info exists ::env(PIN_ODB)] ? $::env(PIN_ODB) : "build/lanarkite_ra/7_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "database %s, die %.2f by %.2f um" $odb_file [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Edge and position of each pin shape
set ports {}
set straps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bus [regsub {\[\d+\]$} $name {}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      # Supply pins are straps: their x positions and widths
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set straps [list $name $layer [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 1
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
      } else {
        set edge east
        set position $y
      }
      dict lappend ports [list $edge $bus $layer [$bterm getIoType] [$bterm getSigType]] $position
    }
  }
}

puts [format "%-6s %-16s %-6s %-7s %-6s %5s %10s %10s" edge port layer dir type bits from_um to_um]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $ports]]] {
  lassign $key edge bus layer direction type
  set positions [dict get $ports $key]
  puts [format "%-6s %-16s %-6s %-7s %-6s %5d %10.2f %10.2f" $edge $bus $layer $direction $type \
    [llength $positions] [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

puts [format "%-6s %-10s %8s %9s %7s %10s %10s" supply layer width_um height_um straps first_x_um last_x_um]
dict for {key centers} $straps {
  lassign $key name layer width height
  set xs [lsort -real [dict keys $centers]]
  puts [format "%-6s %-10s %8.2f %9.2f %7d %10.2f %10.2f" $name $layer $width $height [llength $xs] [lindex $xs 0] [lindex $xs end]]
}
