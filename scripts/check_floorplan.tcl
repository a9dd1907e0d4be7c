# Floorplan and scan targets, held against the placed database and the flow's settings

source flow/settings/design.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  source $::env(FLOW_OVERRIDE)
}
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD_DIR)/3_place.odb"}]

# Targets
set target_utilization {50.0 62.0}
set target_column_c_density 0.65
set target_pin_edges {
  west  {coef_*}
  east  {pkt_*}
  north {ring_*}
  south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set target_orientations {R0 MX}
set target_chains {clk {0 1 2 3 4 5 6} ring_clk {7}}
set target_balance_pct 5.0
set target_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_supply_pin_layer TopMetal1

set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $target_utilization low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core (target %.0f to %.0f%%)" $utilization $low $high]

# Column C density, with the density setting itself
set column_c_low [expr {[$core xMin] + round(($column_width + $channel_width) * $dbu)}]
set column_c_high [expr {$column_c_low + round($column_width * $dbu)}]
set column_c_cells 0.0
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {$x >= $column_c_low && $x < $column_c_high} {
    set master [$inst getMaster]
    set column_c_cells [expr {$column_c_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set column_c_free [expr {[um [expr {$column_c_high - $column_c_low}]] * [um [$core dy]]}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $column_c_high && [$box xMax] > $column_c_low} {
    set column_c_free [expr {$column_c_free - [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set column_c_density [expr {$column_c_cells / $column_c_free}]
verdict column_c_density [expr {$column_c_density <= $target_column_c_density && $place_density <= $target_column_c_density}] \
  [format "%.2f of the free area, placement cap %.2f (target %.2f)" $column_c_density $place_density $target_column_c_density]

# Macros: orientation, inside the core, no overlap, and their keep-outs free of cells
set bad_orientation {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni $target_orientations} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict macro_orientation [expr {![llength $bad_orientation]}] \
  "[llength $macros] macros in R0 or MX [join $bad_orientation {, }]"
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict macro_legality [expr {![llength $outside] && ![llength $overlaps]}] \
  "outside the core: [llength $outside], overlapping pairs: [llength $overlaps]"
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
foreach inst $cells {
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell_box yMax]} {
      incr intruders
      break
    }
  }
}
verdict macro_keepout [expr {$intruders == 0 && $macro_halo_x > 0 && $macro_halo_y > 0}] \
  "$intruders cells inside the $macro_halo_x/$macro_halo_y um keep-outs"

# Pins on their edges
set misplaced {}
dict for {edge patterns} $target_pin_edges {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      west  { set ok [expr {[$box xMin] == [$die xMin]}] }
      east  { set ok [expr {[$box xMax] == [$die xMax]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} {
      lappend misplaced "$name (not $edge)"
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"

# Scan chains from each scan_in through the scan data pins
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set next [scan_successor [[[$iterm getInst] findITerm X] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
dict for {clock chains} $target_chains {
  set lengths {}
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set flop [expr {$bterm eq "NULL" ? "" : [scan_successor [$bterm getNet]]}]
    set length 0
    set mixed 0
    set last ""
    while {$flop ne "" && $length <= $scan_flops} {
      incr length
      if {[clock_root [[$flop findITerm CLK] getNet]] ne $clock} {
        incr mixed
      }
      set last $flop
      set flop [scan_successor [[$flop findITerm Q] getNet]]
    }
    lappend lengths $length
    incr chained $length
    set ends_on_stage1 [expr {$last ne "" && [string match *stage1* [$last getName]]}]
    verdict "chain_$chain" [expr {$length > 0 && !$mixed && !$ends_on_stage1}] \
      "$length flops on $clock, $mixed on another clock[expr {$ends_on_stage1 ? {, ends on a synchronizer's first stage} : {}}]"
  }
  if {[llength $lengths] > 1} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$longest ? 100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest : 100.0}]
    verdict "balance_$clock" [expr {$spread <= $target_balance_pct}] [format "%.1f%% between chains (target %.0f%%)" $spread $target_balance_pct]
  }
}
set chain_count [expr {[llength [dict get $target_chains clk]] + [llength [dict get $target_chains ring_clk]]}]
set settings_chains [expr {[llength [dict get $scan_chains clk]] + [llength [dict get $scan_chains ring_clk]]}]
verdict scan_coverage [expr {$chained == $scan_flops && $settings_chains == $chain_count}] \
  "$chained of $scan_flops scan flops in $chain_count chains, $settings_chains in the settings"

# Routing layers: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set layer_ok [expr {$min_routing_layer in $target_signal_layers && $max_routing_layer eq [lindex $target_signal_layers end]}]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {($supply && $layer ne $target_supply_pin_layer) || (!$supply && $layer ni $target_signal_layers)} {
        lappend high_pins "[$bterm getName] $layer"
      }
    }
  }
}
set topmetal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr topmetal2
      }
    }
  }
}
verdict routing_layers [expr {$layer_ok && ![llength $high_pins] && !$topmetal2}] \
  "signals $min_routing_layer to $max_routing_layer, [llength $high_pins] pins off their layers, $topmetal2 TopMetal2 shapes"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
