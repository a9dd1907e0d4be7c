# Global route: SRAM antenna diodes, then the first global route on the tree's placement

source flow/common.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Antenna diodes at the SRAMs
# The SRAM abstracts give no antenna gate area, so the antenna checker cannot see a net whose only gates
# are an SRAM's inputs, nor the gates that an SRAM output drives across its edge. Each such pin gets a
# diode beside it: the SRAM's logic-driven inputs, and every standard-cell input that an SRAM output drives.
# Tied inputs are left out, since the tie cell's diffusion already protects them, and so are the clock pins.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend diode_pins $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lappend diode_pins $other
        }
      }
    }
  }
}
set diode_count 0
foreach iterm $diode_pins {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr diode_count
}
puts "SRAM antenna diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# First global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

global_connect
check_supplies
save_stage 5_1_grt_first
