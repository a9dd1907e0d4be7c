# ECO on the routed database: electrical, setup and hold repair on extracted wires, then an incremental route
# The routed database (6_route) is timed on its own extracted parasitics. Repairs move or add only the cells
# they need; every net whose pins changed loses its wires, the global router routes those nets again on top of
# the others, and the detailed router completes them. Unchanged cells are locked during legalization.

source flow/common.tcl
source flow/diode_fanout.tcl
diode_free_liberty
# ECO_INPUT names another routed stage for a further round on an ECO's own result (default 6_route),
# ECO_OUTPUT the round's database and ECO_PREFIX its new cells
set eco_input [expr {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne "" ? $::env(ECO_INPUT) : "6_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] && $::env(ECO_OUTPUT) ne "" ? $::env(ECO_OUTPUT) : "6_eco"}]
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] && $::env(ECO_PREFIX) ne "" ? $::env(ECO_PREFIX) : "eco_"}]
read_stage $eco_input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc timing_line {label} {
  puts [format "%s: worst setup slack %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Extracted parasitics of the routed wires at each corner, from a session of its own, scaled by corner as
# sign-off scales them (flow/extract_corners.tcl). Until G7E2 the ECO read one nominal extraction at both
# corners: on G7E1's wires it saw setup at -0.177 ns and hold at +0.045 ns, where sign-off, with 12% more
# capacitance at the slow corner and 12% less at the fast one, found -0.843 ns and -0.142 ns.
exec env EXTRACT_ODB=$build_dir/$eco_input.odb EXTRACT_PREFIX=$build_dir/$eco_input \
  openroad -no_init -exit flow/extract_corners.tcl > $build_dir/logs/${eco_output}_extract.log 2>@1
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${eco_input}_$corner.spef
}
# Nets that a repair changes are estimated from their placement. With the routed source, repair_design
# after a hold repair buffers along routes taken from the old wires and stops on a net that the hold
# repair changed (RSZ-0074, seen in the ECO of revision B).
est::set_parasitics_src placement
timing_line "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${eco_output}_drv_before.rpt
report_fanout_counts "routed, extracted"
set file [open $build_dir/${eco_input}_fanout_stock.rpt]
puts "routed, stock Liberty: [regexp -all {\(VIOLATED\)} [read $file]] pins over the fanout limit, antenna diodes counted"
close $file

# Cells and their pins before the repair
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] $nets]
}

remove_fillers
global_route -start_incremental

# Legalization moves only new and resized cells: the others are locked around it
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routed nets over the limits: drivers sized up on the extracted wires, then the nets still over buffered
# along their routes (flow/rebuffer.tcl). This comes ahead of repair_design, whose resize turns a net's
# extracted values into placement estimates, where its detours no longer show.
source flow/rebuffer.tcl
lassign [resize_routed_drivers [routed_violators $build_dir/reports/${eco_output}_drv_before.rpt] \
  $build_dir/reports/${eco_output}_drv_resize.rpt {}] still_over resized
rebuffer_routed_nets $still_over 600.0 0.15 ${eco_prefix}rebuffer_
legalize

# Repairs: electrical repair of the routed wires, clock drivers, setup, hold and a delay cell before each
# endpoint that repair_timing leaves, then electrical repair again for the hold buffers. In G6E the ECO's
# hold buffers came after its only electrical repair, and 345 pins missed the slew limit at sign-off
# behind hold buffers that drove long wires (hold46347/X at 469 fF, IB1's A_DIN[46] at 2.73 ns against
# the macro pin's 0.595 ns). In G7 the second repair alone left 98 pins over the slew limit: it stops
# (RSZ-0074) on a net that the hold repair changed, so the first repair has to take the routed wires.
if {[catch {repair_design} message]} {
  puts "electrical repair of the routed wires stopped: $message"
}

# Clock nets over the fanout limit (flow/clock_balance.tcl)
source flow/clock_balance.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "clock fanout: [split_clock_fanout $cts_cluster_size $cts_root_buffer] nets split"

# SRAM clock pins on the extracted wires
# In G7E1 HB's clock pin arrived at 1.640 ns at the slow corner, 0.10 ns before the earliest register, and
# set clk's skew at 0.641 ns; the global-route estimate had it 0.1 ns later.
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set sram_buffers [[$iterm getInst] getName] $inst
      }
    }
  }
}
pad_sram_clocks extracted $sram_buffers sram_[string trimright $eco_prefix _]

# Clock nets are left alone by repair_design. A clock buffer whose sinks see more slew than the target at
# the slowest corner loaded is resized to the largest tree buffer, and the nets that stay over the target
# are listed. Typical-corner slew is about 0.75 of the slow corner's, so 0.18 ns here stands for 0.135 ns
# against sign-off's 150 ps clock slew limit at the typical corner. On G6's routed database every one of
# the 33 clock nets over the target was already driven by the largest buffer: their slew comes from wires
# that detour round the macro walls (Metal4 is blocked over the SRAMs), not from the drivers.
set clock_slew_target 0.18
set clock_resized 0
set clock_left {}
set clock_moves [expr {[info exists ::env(ECO_CLOCK_MOVES)] && $::env(ECO_CLOCK_MOVES) eq "1"}]
set clock_move_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst <= $clock_slew_target || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[lsearch -exact [lrange $cts_buffers 0 end-1] $master] >= 0} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $cts_buffers end]]
    incr clock_resized
    continue
  }
  lappend clock_left [format "%s (%s, %.3f ns)" [$net getName] $master $worst]
  if {$clock_moves} {
    lappend clock_move_nets $net
  }
}

# Registers (not clock gates) on an upper tree net over the target move to the nearest leaf buffer that
# the net drives. In G14 segment_sent_half hung on clknet_3_7_0_clock_clk_coder1, which spans 750 um to
# four leaf buffers, and saw 160 ps at the typical corner against 150 (0.202 ns here at slow, 0.037 ns on
# a leaf). Its clock arrives 0.135 ns later there, and the setup and hold repairs below time the change.
# This runs in the second round (ECO_CLOCK_MOVES), which reads the clock wires that sign-off sees.
set clock_moved 0
foreach net $clock_move_nets {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
      if {[get_property [get_pins [$iterm getName]] slew_max] > $clock_slew_target} {
        lappend registers $iterm
      }
    } elseif {[lsearch -exact $cts_buffers [$master getName]] >= 0} {
      # Leaf buffers only: a delay pad or a buffer above a clock gate would move the register's
      # clock under another branch's balancing
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      foreach load [$output getITerms] {
        set load_inst [$load getInst]
        if {![$load isOutputSignal] && [[$load_inst getMaster] isSequential] && [$load_inst findITerm GCLK] eq "NULL"} {
          lappend buffers $inst
          break
        }
      }
    }
  }
  if {![llength $buffers]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    set leaf [[$nearest findITerm X] getNet]
    puts [format "clock slew: %s moves from %s to %s, %.0f um away" [$iterm getName] [$net getName] [$leaf getName] \
      [expr {double($best) / $dbu}]]
    $iterm disconnect
    $iterm connect $leaf
    incr clock_moved
  }
}
puts "clock slew: $clock_resized tree buffers resized, $clock_moved registers moved to leaf buffers; over [format %.2f $clock_slew_target] ns and not resized: [llength $clock_left]"
foreach line $clock_left {
  puts "  $line"
}

# In G6E three endpoints at the fast corner kept -0.010 ns at sign-off after a repair to the flow's margin, so
# the ECO repairs hold to 20 ps more. The nets that a repair changes are timed on placement estimates and
# routed afterwards with detours: G7E2's setup repair reached +0.062 ns on those estimates, so setup is
# repaired to 50 ps.
# The setup repair only sizes cells and swaps pins. Its buffering builds each net's tree from the global
# router's copy of the routed wires, and on 6_route of commit 9ef3960 that failed for nets whose router
# segments meet only on a pin's shapes: RSZ-0075, then a crash in buffer removal, or GRT-0703. Long nets
# are buffered along their routes above instead.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin [expr {$hold_margin + 0.02}]
legalize
source flow/hold_mend.tcl
set ::hold_mend_count 0
set ::hold_mend_cell $hold_mend_cell
set ::hold_mend_prefix ${eco_prefix}hold_mend_
puts "hold mend: [mend_hold [expr {$hold_margin + 0.02}] $hold_mend_setup_floor $hold_mend_rounds] delay cells"
if {[catch {repair_design} message]} {
  puts "electrical repair after the hold repair stopped: $message"
}
legalize
timing_line "after repair, estimates on the changed nets"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${eco_output}_drv_after.rpt
report_fanout_counts "after repair"

# Nets whose pins were added, removed, resized or moved lose their wires
set dirty {}
set removed $before
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  if {![dict exists $before $name]} {
    set changed 1
  } else {
    lassign [dict get $before $name] old_master old_location old_nets
    set changed [expr {$old_master ne [$master getName] || $old_location ne [$inst getLocation] || $old_nets ne $nets}]
    dict unset removed $name
  }
  if {$changed} {
    foreach {pin net} $nets {
      dict set dirty $net 1
    }
  }
}
# Removed cells: their nets are dirty too
dict for {name record} $removed {
  foreach {pin net} [lindex $record 2] {
    dict set dirty $net 1
  }
}

# Signal nets that the input route left with violations are routed again from new guides. G13's route
# ended with 25 Metal5 shorts between two long repair-buffer nets and the power straps, which 60 passes of
# the detailed router had not moved.
set route_drc $build_dir/reports/${eco_input}_drc.rpt
if {[file exists $route_drc]} {
  set drc_file [open $route_drc]
  foreach line [split [read $drc_file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange $line 1 end] {
      if {[string match net:* $source]} {
        dict set dirty [string range $source 4 end] 1
      }
    }
  }
  close $drc_file
}

# Clock trunk nets are routed again without their wide rule. After G7's first ECO round, sign-off's
# extraction found four of them (clock_pin_clk_net, clock_root_clk_net, clock_tap_clk_0_0_net,
# clock_pin_ring_clk_net) in two unconnected pieces, where the same nets of G7's detailed route had
# extracted whole.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    dict set dirty [$net getName] 1
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $dirty] nets touched, $destroyed wires removed"

# Routes for the changed nets
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# The routed ECO is saved before the antenna rounds, so that a round that stops keeps it
save_stage ${eco_output}_1

# Antennas on the new wires, as in the detailed-route stage. The ECO's incremental route ends congested,
# and a repair round that reroutes diode nets on top of it writes guides that the detailed router refuses
# (DRT-0352 in the first ECO of G6, after 581 diodes and 9 jumpers), so the repair is told to accept the
# congestion that the incremental route left. A round that still stops leaves the output as saved above.
set antenna_error [catch {
  set pass 0
  while {[check_antennas] && $pass < $antenna_passes} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
    legalize
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
    incr pass
  }
} message]
if {$antenna_error} {
  puts "ECO antenna rounds stopped: $message"
  puts "$eco_output keeps the route from before the antenna rounds"
  file copy -force $build_dir/${eco_output}_1.odb $build_dir/$eco_output.odb
} else {
  if {[check_antennas -report_file $build_dir/reports/${eco_output}_antenna.rpt]} {
    puts "antenna violations remain, see $build_dir/reports/${eco_output}_antenna.rpt"
  }
  report_fanout_counts "routed ECO"
  save_stage $eco_output
}
