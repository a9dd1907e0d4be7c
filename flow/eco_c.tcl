# Revision C: functional ECO on revision B's final routed database (ECO_C_BASE)

source flow/common.tcl
source flow/revb.tcl
source flow/diode_fanout.tcl
source flow/clock_balance.tcl
set base_odb $::env(ECO_C_BASE)
set patch_file $::env(ECO_C_PATCH)
set eco_output [expr {[info exists ::env(ECO_C_OUTPUT)] && $::env(ECO_C_OUTPUT) ne "" ? $::env(ECO_C_OUTPUT) : "6_eco_r1"}]
set eco_prefix eco_c_
file mkdir $build_dir/logs

# Share of B's instances up to which the change stays an ECO on the routed database
set eco_c_max_changed_pct 2.0
# A new cell legalized further than this from the place its connections ask for does not stand beside its
# logic: that would take room that only moving B's cells gives. The input buffer's logic by the west edge
# has no free site within 100 um.
set eco_c_max_displacement_um 150.0

# Extracted parasitics of B's wires at both corners, from a session of its own
exec env EXTRACT_ODB=$base_odb EXTRACT_PREFIX=$build_dir/${eco_output}_base \
  openroad -no_init -exit flow/extract_corners.tcl > $build_dir/logs/${eco_output}_extract.log 2>@1

diode_free_liberty
read_liberty_corners
read_db $base_odb
set_corner_rc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# With ECO_ROUTE_ADJUSTMENT, every layer keeps back that share of its global-route capacity in the ECO's
# incremental route in place of the full flow's layer_adjustments. B's wires already fill each gcell up to
# the full flow's reduced capacity, and held back again the ECO's nets found none beside the patch's cells:
# run C10's second round routed coder 0's backlog nets at 3 to 5 times their span (eco_c_net_775: 72 um
# between its pins, 428 um of wire, a global route 130 um out and back round full gcells).
set eco_layer_adjustments $layer_adjustments
if {[info exists ::env(ECO_ROUTE_ADJUSTMENT)] && $::env(ECO_ROUTE_ADJUSTMENT) ne ""} {
  dict for {layer adjustment} $layer_adjustments {
    dict set eco_layer_adjustments $layer $::env(ECO_ROUTE_ADJUSTMENT)
  }
  puts "ECO route: layer adjustments $eco_layer_adjustments"
}
dict for {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${eco_output}_base_$corner.spef
}
est::set_parasitics_src placement

# scan_en at ring_clk's launch, as in flow/eco_b.tcl
lassign [at_mean_arrival clk] - - - clk_reference
lassign [at_mean_arrival ring_clk] - - - ring_reference
set shift_launch [expr {[get_property $ring_reference arrival_min_rise] - [get_property $clk_reference arrival_min_rise]}]
set_input_delay -clock clk -reference_pin $clk_reference -min $shift_launch -add_delay [get_ports scan_en]

proc timing_line {label step} {
  set report $::build_dir/reports/${::eco_output}_drv_$step.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set violations [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  puts [format "%s: worst setup slack %.3f ns, hold %.3f ns; %d pins over the slew, capacitance or fanout limits" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] $violations]
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $::build_dir/reports/${::eco_output}_setup_$step.rpt
  report_checks -path_delay min -group_path_count 5 > $::build_dir/reports/${::eco_output}_hold_$step.rpt
}
timing_line "B, extracted" before
report_tns > $build_dir/reports/${eco_output}_timing_before.rpt

# B's cells, their masters, places and pins
set before {}
set base_count 0
set base_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  incr base_count
  if {[$master isBlock]} {
    continue
  }
  set base_area [expr {$base_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] $nets [$inst getOrient]]
}
puts [format "B: %d instances, %.0f um2 of standard cells" $base_count $base_area]
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

# Registers by their RTL name, which synthesis gave each flop ahead of its cell type
set register_inst {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string first {$} [$inst getName]] > 0} {
    set name [string map {\\ {}} [lindex [split [$inst getName] {$}] 0]]
    dict set register_inst $name $inst
  }
}
puts "B: [dict size $register_inst] registers"

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_register {name} {
  if {![dict exists $::register_inst $name]} {
    error "register $name is not in B's database"
  }
  return [dict get $::register_inst $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [eco_name net]]
    $iterm connect $net
  }
  return $net
}

set name_count 0
proc eco_name {kind} {
  return $::eco_prefix${kind}_[incr ::name_count]
}

# The patch: boundary nets of the new netlist's cones in B's terms, new registers, cone cells and rewired pins
set eco_net {}
set eco_constant {}
set new_cells {}
set new_registers {}
set new_ties {}
set rewired {}
set old_nets {}

# Nets that take no part in the places below: those of sources that span the die, the ports (all of them
# reset and test controls here: rst_n, test_mode) and the clk reset synchroniser, and the nets of the tie
# cells, which stand at the origin until they go beside their loads (run C8: the new flops' RESET_B ties
# pulled each coder's backlog flops and cones 400 to 900 um from their counters towards the origin).
set spanning_nets {}
proc eco_source {name source} {
  lassign $source kind object pin
  switch $kind {
    register {
      dict set ::eco_net $name [pin_net [find_register $object] $pin]
      if {[string match "u_clk_reset.*" $object]} {
        dict set ::spanning_nets [[dict get $::eco_net $name] getName] 1
      }
    }
    instance {
      set inst [$::block findInst [db_name $object]]
      if {$inst eq "NULL"} {
        error "instance $object is not in B's database"
      }
      dict set ::eco_net $name [pin_net $inst $pin]
    }
    port {
      # Ports are buffered: the cone takes the input buffer's output
      set bterm [$::block findBTerm [db_name $object]]
      if {$bterm eq "NULL"} {
        error "port $object is not in B's database"
      }
      set buffer ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        error "port $object has no input buffer in B's database"
      }
      dict set ::eco_net $name [[$buffer findITerm X] getNet]
      dict set ::spanning_nets [[dict get $::eco_net $name] getName] 1
    }
    constant {
      dict set ::eco_constant $name $object
    }
    new_register {
    }
    default {
      error "unknown source $kind of $name"
    }
  }
}

proc eco_net_of {name} {
  if {![dict exists $::eco_net $name]} {
    dict set ::eco_net $name [odb::dbNet_create $::block [eco_name net]]
  }
  return [dict get $::eco_net $name]
}

# A constant input gets a tie cell of its own beside the pin, as the flow ties its cells
proc eco_connect {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[dict exists $::eco_constant $name]} {
    set value [dict get $::eco_constant $name]
    set master [expr {$value ? [lindex $::tie_high 0] : [lindex $::tie_low 0]}]
    set output [expr {$value ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [eco_name tie]]
    set net [odb::dbNet_create $::block [eco_name net]]
    [$tie findITerm $output] connect $net
    $iterm connect $net
    dict set ::spanning_nets [$net getName] 1
    lappend ::new_ties [list $tie $inst]
    return
  }
  $iterm connect [eco_net_of $name]
}

proc eco_register {register cell master pins} {
  # The flow's flops are mux-D scan flops of the same drive
  set scan_master [[ord::get_db] findMaster [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }
  set inst [odb::dbInst_create $::block $scan_master [db_name $cell]]
  set gate ""
  foreach {pin name} $pins {
    if {$pin eq "CLK"} {
      set gate [string range $name 5 end]
    } elseif {$pin eq "Q"} {
      set net [odb::dbNet_create $::block [db_name $register]]
      [$inst findITerm Q] connect $net
      dict set ::eco_net $name $net
    } else {
      eco_connect $inst $pin $name
    }
  }
  dict set ::register_inst $register $inst
  lappend ::new_registers [list $inst $gate]
}

proc eco_cell {master pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [eco_name cell]]
  foreach {pin name} $pins {
    eco_connect $inst $pin $name
  }
  lappend ::new_cells $inst
}

proc eco_rewire {kind object pin name} {
  if {$kind eq "register"} {
    set insts [list [find_register $object]]
  } else {
    set insts [list [$::block findInst [db_name $object]]]
    # A clock gate stands in every region that holds its registers, each copy on the same enable
    foreach inst [$::block getInsts] {
      if {[string match "[clean_name $object]_*" [$inst getName]] && [is_gate $inst]} {
        lappend insts $inst
      }
    }
  }
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend ::old_nets $old
    }
    eco_connect $inst $pin $name
    lappend ::rewired [list $inst $pin]
  }
}

remove_fillers
global_route -start_incremental
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "B's metal fill removed: [llength $fills] shapes"

source $patch_file
puts "patch: [llength $rewired] pins rewired, [llength $new_registers] new registers, [llength $new_cells] cone cells, [llength $new_ties] tie cells"

# Gates that lost every load
# An antenna diode is no load. Flops, clock gates, macros and the clock tree stay.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      incr count
    }
  }
  return $count
}
set removed_cells {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [live_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
      lappend removed_cells [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "dead logic: [llength $removed_cells] cells removed"
set report [open $build_dir/reports/${eco_output}_removed.txt w]
puts $report [join $removed_cells \n]
close $report

# Places
# Each new cell goes to the mean of the pins it connects to, over many rounds, which settles each cone at the
# least squared wire length between the registers it joins. On a net of B's the cell connects to the driver
# alone: the net's other loads would pull the cone away from its logic. The nets named above are left out. A place inside a macro or its halo, where no row stands, moves to the nearest point outside.
# With ECO_C_COMPACT, a pin on a new net between two new cells counts eco_c_new_net_weight times. With equal
# weights each cell of a chain between two groups of sources goes to the mean of its own sources, and the
# chain crosses between them at every stage (run C9: coder 0's withdrawal cone went five times between the
# MagSgn counts and total_length, 350 to 480 um apart); the weight holds a chain together, so that it
# crosses once. Alone (runs C10, C11, C13) the compact cones stood in strips beside the SRAMs, or on both
# sides of one, and some routes ran 3 to 5 times their length; with ECO_C_DETOUR (run C16) their first
# route read -0.491 ns against C9's -2.721 (runs/revc_fourth_eco.rst). The Makefile sets it for C.
set eco_c_compact [expr {[info exists ::env(ECO_C_COMPACT)] && $::env(ECO_C_COMPACT)}]
set eco_c_new_net_weight [expr {$eco_c_compact ? 4 : 1}]
proc inst_point {inst} {
  lassign [center_um $inst] x y
  return [list $x $y]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo_x}] [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box llx lly urx ury
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      return 1
    }
  }
  return 0
}
proc free_point {point} {
  lassign $point x y
  if {![in_macro $x $y]} {
    return $point
  }
  lassign $::core_box core_llx core_lly core_urx core_ury
  set best ""
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    for {set step 1} {$step < 800} {incr step} {
      set px [expr {$x + $dx * $step}]
      set py [expr {$y + $dy * $step}]
      if {$px < $core_llx || $px > $core_urx || $py < $core_lly || $py > $core_ury} {
        break
      }
      if {![in_macro $px $py]} {
        if {$best eq "" || $step < [lindex $best 0]} {
          set best [list $step $px $py]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free point near $x $y"
  }
  return [lrange $best 1 2]
}

proc settle {moving rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $moving {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $::spanning_nets [$net getName]]} {
          continue
        }
        set base_net [dict exists $::base_nets [$net getName]]
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set name [$other_inst getName]
          if {$other_inst eq $inst || ($base_net && ![$other isOutputSignal] && ![dict exists $::target $name])} {
            continue
          }
          if {[dict exists $::target $name]} {
            set point [dict get $::target $name]
          } else {
            set point [inst_point $other_inst]
          }
          if {$point ne ""} {
            set weight [expr {(!$base_net && [dict exists $::target $name]) ? $::eco_c_new_net_weight : 1}]
            for {set k 0} {$k < $weight} {incr k} {
              lappend xs [lindex $point 0]
              lappend ys [lindex $point 1]
            }
          }
        }
      }
      if {[llength $xs]} {
        dict set ::target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
}

set flops [lmap item $new_registers {lindex $item 0}]
set moving [concat $new_cells $flops]
set target {}
foreach inst $moving {
  dict set target [$inst getName] ""
}
settle $moving 200

# Clock leaves under a gate and its copies: the nets of the gate's tree that drive register clock pins
proc gate_leaves {gate_name} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[is_gate $inst] && ([$inst getName] eq [db_name $gate_name] || [string match "[clean_name $gate_name]_*" [$inst getName]])} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    error "clock gate $gate_name is not in B's database"
  }
  set leaves {}
  set pending [lmap gate $gates {[$gate findITerm GCLK] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
        incr sinks
      } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nearest_sink {net point} {
  set best ""
  set best_distance 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [inst_point [$iterm getInst]]
      set gap [distance $sink $point]
      if {$gap < $best_distance} {
        set best $sink
        set best_distance $gap
      }
    }
  }
  return $best
}

proc sink_centroid {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_point [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# New flops: each joins the leaf of its own coder's gate, or of a copy of that gate, that has room under the
# fanout limit and lies nearest to the place its logic asks for, and stands beside that leaf's register
# nearest to that place; the cones then settle again round the flops. A flop on another coder's gate would
# miss edges while that coder sits out. A flop stands at its leaf rather than its leaf reaching out to the
# flop, so that B's tree keeps its cells, and beside a sink rather than at the middle of the leaf, where a
# sparse leaf's new branch alone would break the clock slew limit.
# The leaves beside the logic are mostly full (8 sinks), and a flop that stands at a far leaf stretches its
# cone across the coder (run C7: backlog flops 100 to 940 um from their logic). Where the nearest leaf with
# room is further than eco_c_leaf_reach_um, a new leaf buffer, of the master of its siblings, goes at the
# logic's place on the leaf-parent net of the gate with room whose driver is nearest, at the same depth as
# the other leaves of that parent; the flops of the same gate that come later join it while it has room.
set fanout_limit 8
set eco_c_leaf_reach_um 80.0
set added_leaves {}
set added_leaf_nets {}
set added_leaf_list {}
proc leaf_parents {gate_name} {
  set parents {}
  foreach leaf [gate_leaves $gate_name] {
    set driver [net_driver_inst $leaf]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent ne "NULL" && ![dict exists $parents [$parent getName]]} {
      dict set parents [$parent getName] [list $parent [[$driver getMaster] getName]]
    }
  }
  return [dict values $parents]
}
foreach item $new_registers {
  lassign $item flop gate
  # With ECO_C_COMPACT, the legal place nearest to the one the logic asks for, where a leaf buffer added here
  # would stand, so that the flops after it measure their distance to that buffer from the same point (a
  # compact cone's flops ask for places inside an SRAM, and each got a leaf buffer of its own)
  set place [dict get $target [$flop getName]]
  if {$eco_c_compact} {
    set place [free_point $place]
  }
  set best ""
  set best_distance 1e9
  set candidates [gate_leaves $gate]
  if {[dict exists $added_leaf_nets $gate]} {
    set candidates [concat $candidates [dict get $added_leaf_nets $gate]]
  }
  foreach leaf [lsort -unique $candidates] {
    if {[live_loads $leaf] >= $fanout_limit} {
      continue
    }
    if {[lsearch -exact $added_leaf_list $leaf] >= 0} {
      # an added leaf's flops stand at its buffer, and their own places are not yet set
      set gap [distance [inst_point [net_driver_inst $leaf]] $place]
      set sink_point [inst_point [net_driver_inst $leaf]]
    } else {
      set gap [distance [sink_centroid $leaf] $place]
      set sink_point [nearest_sink $leaf $place]
    }
    if {$gap < $best_distance} {
      set best $leaf
      set best_distance $gap
      set best_centroid $sink_point
    }
  }
  if {$best_distance > $eco_c_leaf_reach_um} {
    set parent ""
    set parent_distance 1e9
    foreach candidate [leaf_parents $gate] {
      lassign $candidate net master
      if {[live_loads $net] >= $fanout_limit} {
        continue
      }
      set gap [distance [inst_point [net_driver_inst $net]] $place]
      if {$gap < $parent_distance} {
        set parent $net
        set parent_distance $gap
        set leaf_master $master
      }
    }
    if {$parent ne ""} {
      lassign [free_point $place] x y
      set buffer [new_buffer $leaf_master [eco_name clock_leaf] $x $y]
      set leaf_net [new_net [eco_name clock_leaf_net]]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $leaf_net
      lappend added_leaves $buffer
      dict lappend added_leaf_nets $gate $leaf_net
      lappend added_leaf_list $leaf_net
      puts [format "clock: leaf buffer %s (%s) added at %.1f %.1f on %s, whose driver is %.1f um away; the nearest leaf with room is %.1f um away" \
        [$buffer getName] $leaf_master $x $y [$parent getName] $parent_distance $best_distance]
      set best $leaf_net
      set best_distance 0.0
      set best_centroid [list $x $y]
    } elseif {$best eq ""} {
      error "no leaf with room under the gate of [$flop getName], and every leaf parent is full"
    }
  }
  [$flop findITerm CLK] connect $best
  dict set target [$flop getName] $best_centroid
  puts [format "clock: %s on %s (%d sinks), %.1f um from the place its logic asks for" \
    [$flop getName] [$best getName] [live_loads $best] $best_distance]
}
set cone_cells $new_cells
settle $cone_cells 200

foreach inst $moving {
  set point [dict get $target [$inst getName]]
  if {$point eq ""} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  set point [free_point $point]
  dict set target [$inst getName] $point
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
foreach item $new_ties {
  lassign $item tie load
  $tie setLocation {*}[$load getLocation]
  $tie setPlacementStatus PLACED
  dict set target [$tie getName] [inst_point $load]
}
foreach buffer $added_leaves {
  dict set target [$buffer getName] [inst_point $buffer]
}

global_connect

# Frozen cells: flops, clock gates, macros and the clock tree keep their masters (flow/eco_b.tcl)
set pinned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set keep [expr {[$master isBlock] || [$master isSequential]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set keep 1
      $net setDoNotTouch 1
    }
  }
  if {$keep} {
    dict set pinned [$inst getName] [$master getName]
  }
}
set register_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend register_masters [$master getName]
    }
  }
}
set dont_use_cells [concat $dont_use_cells $register_masters]
set_dont_use $dont_use_cells

proc restore_pinned {} {
  set count 0
  dict for {name master} $::pinned {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  if {$count} {
    puts "restore: $count frozen cells given their old masters again"
  }
}

# Legalization with every cell of B locked. A resized cell of B that no longer fits where it stood goes back
# to its old master, place and orientation, so that no cell of B moves.
proc legalize {} {
  restore_pinned
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      continue
    }
    lassign [dict get $::before $name] master location nets orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus LOCKED
      dict set ::pinned $name $master
      lappend locked $inst
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
    puts "legalize: $moved resized cells of B went back to their old master and place"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize

# New cells beside their logic
set gaps {}
set total 0.0
dict for {name point} $target {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $point eq ""} {
    continue
  }
  set gap [distance [inst_point $inst] $point]
  set total [expr {$total + $gap}]
  lappend gaps [list $gap $name $point [inst_point $inst]]
}
set gaps [lsort -real -decreasing -index 0 $gaps]
lassign [lindex $gaps 0] worst worst_name
puts [format "legalized: new cells %.1f um from their places on average, at most %.1f um" \
  [expr {$total / max(1, [llength $gaps])}] $worst]
foreach item [lrange $gaps 0 4] {
  lassign $item gap name point place
  puts [format "  %-24s %6.1f um: asked %7.1f %7.1f, placed %7.1f %7.1f" $name $gap {*}$point {*}$place]
}
if {$worst > $eco_c_max_displacement_um} {
  error [format "%s stands %.1f um from its logic, over %.1f um: the new cells do not fit beside their logic" \
    $worst_name $worst $eco_c_max_displacement_um]
}

# Scan: each new flop joins the chain after the nearest flop under its own clock gate, so the chain stays on clk
proc scan_sink {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[llength [$current getBTerms]]} {
      return ""
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
foreach item $new_registers {
  lassign $item flop gate
  set place [inst_point $flop]
  set previous ""
  set previous_distance 1e9
  set candidates {}
  foreach gate_leaf [gate_leaves $gate] {
    set candidates [concat $candidates [$gate_leaf getITerms]]
  }
  foreach iterm $candidates {
    set inst [$iterm getInst]
    if {$inst eq $flop || [$inst findITerm SCD] eq "NULL" || [dict exists $target [$inst getName]]} {
      continue
    }
    set sink [scan_sink [[$inst findITerm Q] getNet]]
    if {$sink eq ""} {
      continue
    }
    set gap [distance [inst_point $inst] $place]
    if {$gap < $previous_distance} {
      set previous $inst
      set previous_distance $gap
      set next_pin $sink
    }
  }
  if {$previous eq ""} {
    error "no scan flop under the clock gate of [$flop getName] to follow"
  }
  set chain_net [$next_pin getNet]
  $next_pin disconnect
  $next_pin connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $chain_net
  lappend old_nets $chain_net
  set enable [[$previous findITerm SCE] getNet]
  if {[live_loads $enable] >= $fanout_limit} {
    set enable [[[$next_pin getInst] findITerm SCE] getNet]
  }
  [$flop findITerm SCE] connect $enable
  puts [format "scan: %s after %s (%.1f um), before %s" [$flop getName] [$previous getName] $previous_distance [[$next_pin getInst] getName]]
}

set report [open $build_dir/reports/${eco_output}_clock_sinks.txt w]
puts $report [join [concat [lmap item $new_registers {[lindex $item 0] getName}] [lmap buffer $added_leaves {$buffer getName}]] \n]
close $report

# Routes round the SRAMs (ECO_C_DETOUR=1, which the Makefile sets for C)
# No vertical routing layer crosses an SRAM, so a net from one side of an SRAM to the other goes round it,
# further than the straight distance that the estimates see (run C10: coder 2's eco_c_net_341, 300 um between
# its pins across the SRAMs u_sb0 and u_sb1, routed in 1,279 um at 0.26 pF, unbuffered). Where a net that the
# patch made or gave a load has loads on the far side of an SRAM from its driver, those loads move behind two
# buffers at the SRAMs' nearer side, one level with the driver and one level with the loads, so that each
# part of the net is as long as its route and the repairs size and buffer it for that length. Only loads of
# new cells move when the driver is one of B's cells.
set eco_c_detour_master sg13g2_buf_4
set detour_buffers {}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc blocking_boxes {x0 y0 x1 y1} {
  set boxes {}
  foreach box $::sram_boxes {
    lassign $box llx lly urx ury
    if {$x0 > $llx && $x0 < $urx && $x1 > $llx && $x1 < $urx
        && (($y0 < $lly && $y1 > $ury) || ($y1 < $lly && $y0 > $ury))} {
      lappend boxes $box
    }
  }
  return $boxes
}
proc detour_net {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return 0
  }
  set new_driver [expr {![dict exists $::before [[$driver getInst] getName]]}]
  lassign [inst_point [$driver getInst]] dx dy
  set far {above {} below {}}
  set far_boxes {above {} below {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
      continue
    }
    if {!$new_driver && [dict exists $::before [[$iterm getInst] getName]]} {
      continue
    }
    lassign [inst_point [$iterm getInst]] lx ly
    set boxes [blocking_boxes $dx $dy $lx $ly]
    if {[llength $boxes]} {
      set side [expr {$ly > $dy ? "above" : "below"}]
      dict lappend far $side $iterm
      dict set far_boxes $side [lsort -unique [concat [dict get $far_boxes $side] $boxes]]
    }
  }
  set made 0
  foreach side {above below} {
    set loads [dict get $far $side]
    if {![llength $loads]} {
      continue
    }
    set boxes [dict get $far_boxes $side]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set xs [lmap iterm $loads {lindex [inst_point [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [inst_point [$iterm getInst]] 1}]
    set lx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set ly [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set via_left [expr {abs($dx - $left) + abs($lx - $left)}]
    set via_right [expr {abs($dx - $right) + abs($lx - $right)}]
    # a side with no room between the SRAMs and the core's edge is not taken
    lassign $::core_box core_llx - core_urx -
    set left_edge [expr {$left - $::macro_halo_x - 2.0}]
    set right_edge [expr {$right + $::macro_halo_x + 2.0}]
    if {$left_edge < $core_llx + 5.0} {
      set via_left 1e9
    }
    if {$right_edge > $core_urx - 5.0} {
      set via_right 1e9
    }
    if {$via_left >= 1e9 && $via_right >= 1e9} {
      continue
    }
    set edge [expr {$via_left <= $via_right ? $left_edge : $right_edge}]
    set near_point [free_point [list $edge $dy]]
    set far_point [free_point [list $edge $ly]]
    set near [new_buffer $::eco_c_detour_master [eco_name detour] {*}$near_point]
    set far_buffer [new_buffer $::eco_c_detour_master [eco_name detour] {*}$far_point]
    set middle [odb::dbNet_create $::block [eco_name detour_net]]
    set tail [odb::dbNet_create $::block [eco_name detour_net]]
    [$near findITerm A] connect $net
    [$near findITerm X] connect $middle
    [$far_buffer findITerm A] connect $middle
    [$far_buffer findITerm X] connect $tail
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tail
    }
    lappend ::detour_buffers $near $far_buffer
    dict set ::target [$near getName] $near_point
    dict set ::target [$far_buffer getName] $far_point
    puts [format "detour: %s, %d loads %s the SRAMs from x %.0f to %.0f: buffers at %.0f %.0f and %.0f %.0f, %.0f um round against %.0f straight" \
      [$net getName] [llength $loads] $side [lindex $boxes 0 0] [lindex $boxes 0 2] {*}$near_point {*}$far_point \
      [expr {min($via_left, $via_right) + abs($ly - $dy)}] [expr {abs($lx - $dx) + abs($ly - $dy)}]]
    incr made
  }
  return $made
}
if {[info exists ::env(ECO_C_DETOUR)] && $::env(ECO_C_DETOUR)} {
  set detoured 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $spanning_nets [$net getName]]} {
      continue
    }
    set touches_patch 0
    foreach iterm [$net getITerms] {
      if {![dict exists $before [[$iterm getInst] getName]]} {
        set touches_patch 1
        break
      }
    }
    if {$touches_patch} {
      incr detoured [detour_net $net]
    }
  }
  puts "detour: $detoured nets buffered round the SRAMs, [llength $detour_buffers] buffers"
  if {$detoured} {
    legalize
  }
}

# Size against B's instances
set added [expr {[llength $new_cells] + [llength $new_registers] + [llength $new_ties] + [llength $added_leaves] + [llength $detour_buffers]}]
set changed_pct [expr {100.0 * ($added + [llength $removed_cells]) / $base_count}]
puts [format "ECO size: %d cells added, %d removed, %.2f%% of B's %d instances (limit %.1f%%)" \
  $added [llength $removed_cells] $changed_pct $base_count $eco_c_max_changed_pct]
if {$changed_pct > $eco_c_max_changed_pct} {
  error [format "the change takes %.2f%% of B's instances, over the %.1f%% of an ECO on the routed database" \
    $changed_pct $eco_c_max_changed_pct]
}
# Nets whose pins were added, removed, resized or moved against B
proc touched_nets {} {
  set dirty {}
  set removed $::before
  foreach inst [$::block getInsts] {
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
    if {![dict exists $::before $name]} {
      foreach {pin net} $nets {
        dict set dirty $net 1
      }
      continue
    }
    lassign [dict get $::before $name] old_master old_location old_nets old_orient
    dict unset removed $name
    if {$old_master ne [$master getName] || $old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
      foreach {pin net} $nets {
        dict set dirty $net 1
      }
      continue
    }
    set new_pins [dict create {*}$nets]
    set old_pins [dict create {*}$old_nets]
    foreach pin [lsort -unique [concat [dict keys $new_pins] [dict keys $old_pins]]] {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
      if {$old_net ne $new_net} {
        foreach net [list $old_net $new_net] {
          if {$net ne ""} {
            dict set dirty $net 1
          }
        }
      }
    }
  }
  dict for {name record} $removed {
    foreach {pin net} [lindex $record 2] {
      dict set dirty $net 1
    }
  }
  return $dirty
}

# B's signal nets that the patch gave or took pins keep B's extracted parasitics in the timer, which neither a
# new pin nor repair_design's estimates replace: a load 400 um away is timed with no wire to it (a probe on
# C10's first round: a load added 700 um from a net's driver read no wire after repair_design; B's
# u_input_buffer.port_desc[22] routed at 2.4 ns of slew, which no estimate had shown). With ECO_C_RENEW_NETS
# each such net is made again under its own name, so that its extracted parasitics go with the old net and
# the repairs estimate it from placement like the patch's new nets; until repair_design estimates them, these
# nets and the new ones read without wire. Clock nets keep theirs: a new flop on a leaf of B's tree adds one
# pin. Off in C's flow: in run C11 the first route read -2.003 ns against C10's -1.432 without it, the
# routes' detours being larger than what the estimates mend (runs/revc_fourth_eco.rst).
proc renew_net {net} {
  set name [$net getName]
  set fresh [odb::dbNet_create $::block ${name}_eco_renew]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}
set renewed 0
dict for {name -} [expr {[info exists ::env(ECO_C_RENEW_NETS)] && $::env(ECO_C_RENEW_NETS) ? [touched_nets] : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $base_nets $name] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
      || [dict exists $spanning_nets $name]} {
    continue
  }
  renew_net $net
  incr renewed
}
if {$renewed} {
  puts "parasitics: $renewed signal nets of B with changed pins timed from placement estimates"
}
timing_line "patched, estimates on the new nets" patched

# With ECO_SETUP_GUARD, which the Makefile sets for C, the repairs leave the patch's endpoints
# eco_c_setup_guard_ns of setup slack on estimates (flow/setup_guard.tcl)
if {[info exists ::env(ECO_SETUP_GUARD)] && $::env(ECO_SETUP_GUARD)} {
  source flow/setup_guard.tcl
  set patch_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
      lappend patch_cells $inst
    }
  }
  guard_patch_endpoints $patch_cells $eco_c_setup_guard_ns
  timing_line "patched, with the setup guard" guarded
}

# Slew and capacitance against B's limit less the estimate margin (flow/revb.tcl)
repair_design -slew_margin $eco_b_estimate_margin -cap_margin $eco_b_estimate_margin
legalize
timing_line "after electrical repair" electrical

# Hold at both corners with B's 60 ps uncertainty
repair_timing -hold -hold_margin $hold_margin
legalize
source flow/hold_mend.tcl
set ::hold_mend_count 0
set ::hold_mend_cell $hold_mend_cell
set ::hold_mend_prefix ${eco_prefix}hold_mend_
puts "hold mend: [mend_hold $hold_margin $hold_mend_setup_floor $hold_mend_rounds] delay cells"
timing_line "after hold repair" hold

# Setup by sizing, then with buffers where sizing is not enough
# The new logic's nets are still placement estimates, so buffering serves here, where on B's routed trees it
# did not (flow/eco_b.tcl).
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_gate_cloning -skip_buffering
legalize
timing_line "after setup repair" setup
if {[sta::worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
  legalize
  timing_line "after setup repair with buffers" setup_buffers
}

# The buffered repair can string new buffers in series, each driving only the next, and the chain then
# stands on the path it was to mend (run C7: 20 rebuffer cells, 2.4 ns, on coder 0's stall request after the
# first route). Such chains of new rebuffer cells are taken out and sizing repairs again. Only cells that this
# session added are named, never B's, and remove_buffers is called only with names.
proc is_rebuffer {inst} {
  return [expr {![dict exists $::before [$inst getName]] && [string match "rebuffer*" [$inst getName]]
                && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]}]
}
proc new_buffer_chains {} {
  set chain {}
  foreach inst [$::block getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [is_rebuffer [lindex $loads 0]]} {
      dict set chain [$inst getName] 1
      dict set chain [[lindex $loads 0] getName] 1
    }
  }
  return [dict keys $chain]
}
set chained [new_buffer_chains]
puts "buffer chains: [llength $chained] new buffers in series"
if {[llength $chained]} {
  remove_buffers {*}$chained
  legalize
  timing_line "after the buffer chains are removed" unchained
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_gate_cloning -skip_buffering
  legalize
  timing_line "after setup repair by sizing" resized
}

if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  legalize
  puts "hold mend: [mend_hold $hold_margin $hold_mend_setup_floor $hold_mend_rounds] delay cells"
}
timing_line "after repair, estimates on the changed nets" repaired

# Nets whose pins were added, removed, resized or moved lose their wires
set dirty [touched_nets]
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
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Cells added, removed and resized against B
set added 0
set resized 0
set kept 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![$master isBlock]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![$master isBlock]} {
      incr added
    }
    continue
  }
  incr kept
  if {[lindex [dict get $before $name] 0] ne [$master getName]} {
    incr resized
  }
}
set removed_count [expr {[dict size $before] - $kept}]
puts [format "ECO against B: %d added, %d removed, %d resized (%.2f%% of %d instances); cell area %.0f um2, %+.0f um2" \
  $added $removed_count $resized [expr {100.0 * ($added + $removed_count + $resized) / $base_count}] $base_count \
  $area [expr {$area - $base_area}]]

# Routes for the changed nets
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
save_stage ${eco_output}_1

# Antenna rounds as in flow/eco_b.tcl, with every routed cell locked so that only the new diodes move
proc legalize_diodes {placed} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set antenna_error [catch {
  set pass 0
  while {[check_antennas] && $pass < $antenna_passes} {
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
      dict set placed [$inst getName] 1
    }
    repair_antennas $antenna_cell -iterations 5 -allow_congestion
    legalize_diodes $placed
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
