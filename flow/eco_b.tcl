# Revision B: hold and transition ECO on revision A's final routed database (ECO_B_BASE)

source flow/common.tcl
source flow/revb.tcl
source flow/diode_fanout.tcl
# A second round (ECO_B_INPUT) repairs the first round's own routes, and ECO_B_OUTPUT and ECO_B_PREFIX
# name its database and new cells. Within a round, "A" is the database that the round starts from.
set base_odb [expr {[info exists ::env(ECO_B_INPUT)] && $::env(ECO_B_INPUT) ne "" ? $::env(ECO_B_INPUT) : $::env(ECO_B_BASE)}]
set eco_output [expr {[info exists ::env(ECO_B_OUTPUT)] && $::env(ECO_B_OUTPUT) ne "" ? $::env(ECO_B_OUTPUT) : "6_eco"}]
set eco_prefix [expr {[info exists ::env(ECO_B_PREFIX)] && $::env(ECO_B_PREFIX) ne "" ? $::env(ECO_B_PREFIX) : "eco_b_"}]
file mkdir $build_dir/logs

# Extracted parasitics of A's wires at both corners, from a session of its own
exec env EXTRACT_ODB=$base_odb EXTRACT_PREFIX=$build_dir/${eco_output}_b_base \
  openroad -no_init -exit flow/extract_corners.tcl > $build_dir/logs/${eco_output}_b_extract.log 2>@1

diode_free_liberty
read_liberty_corners
read_db $base_odb
set_corner_rc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# ECO_ROUTE_ADJUSTMENT as in flow/eco_c.tcl: that share of each layer's capacity is kept back in the round's
# incremental route, in place of the full flow's layer_adjustments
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

foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${eco_output}_b_base_$corner.spef
}
# Nets that a repair changes are estimated from their placement. Without a source the estimator falls back
# to wire-load models for them (EST-0027, as in flow/eco.tcl), and estimate_parasitics -placement ahead of
# the SPEF left it inconsistent (EST-0104).
est::set_parasitics_src placement

# scan_en at ring_clk's launch
# Sign-off's shift mode launches scan_en at ring_clk's mean arrival into clk's registers as well, a path
# that the flow constraints leave false. In B13 four SCE pins of coder 2 missed shift hold by 1.1 ps while
# this view had them at +0.398 ns. scan_en gets a second min input delay on clk, earlier by the difference
# of the two mean arrivals, so that the hold repair sees that launch (B13: +0.016 ns in this view).
lassign [at_mean_arrival clk] - - - clk_reference
lassign [at_mean_arrival ring_clk] - - - ring_reference
set shift_launch [expr {[get_property $ring_reference arrival_min_rise] - [get_property $clk_reference arrival_min_rise]}]
set_input_delay -clock clk -reference_pin $clk_reference -min $shift_launch -add_delay [get_ports scan_en]
puts [format "scan_en: ring_clk launch %.3f ns from clk's mean arrival" $shift_launch]

# Worst slacks, and the pins over B's slew and capacitance limits in a report of each step
proc timing_line {label step} {
  set report $::build_dir/reports/${::eco_output}_b_drv_$step.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set violations [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  puts [format "%s: worst setup slack %.3f ns, hold %.3f ns; %d pins over the slew, capacitance or fanout limits" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] $violations]
}

timing_line "A, extracted" before
report_fanout_counts "A, extracted"

# B's slew limit, and the lower limits that the repairs work to (flow/revb.tcl)
set slew_limit [sdc_max_transition constraints/implementation_b.sdc]
set route_slew_limit [expr {$slew_limit * (1.0 - $eco_b_route_margin / 100.0)}]
set estimate_slew_limit [expr {$slew_limit * (1.0 - $eco_b_estimate_margin / 100.0)}]
set_max_transition $route_slew_limit [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${eco_output}_b_drv_margin.rpt
set_max_transition $slew_limit [current_design]
set file [open $build_dir/reports/${eco_output}_b_drv_margin.rpt]
set margin_violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
puts [format "slew limit %.3f ns; routed nets repaired to %.3f ns (margin %d%%), estimated nets to %.3f ns (margin %d%%); %d pins over the routed nets' limit, capacitance or fanout" \
  $slew_limit $route_slew_limit $eco_b_route_margin $estimate_slew_limit $eco_b_estimate_margin $margin_violations]

# A later round whose input has nothing to repair keeps it: no pin over the routed nets' limit, and no
# setup or hold miss in this view (B's uncertainties and scan_en's shift launch included)
if {$base_odb ne $::env(ECO_B_BASE) && $margin_violations == 0
    && [sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} {
  puts "nothing to repair: $eco_output is the round's input unchanged"
  file copy -force $base_odb $build_dir/$eco_output.odb
  exit
}
set file [open $build_dir/${eco_output}_b_base_fanout_stock.rpt]
puts "A, stock Liberty: [regexp -all {\(VIOLATED\)} [read $file]] pins over the fanout limit, antenna diodes counted"
close $file
report_tns > $build_dir/reports/${eco_output}_b_timing_before.rpt
report_checks -path_delay min -group_path_count 20 >> $build_dir/reports/${eco_output}_b_timing_before.rpt

# A's fill goes before any wire is routed again, and comes back at finish
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "A's metal fill removed: [llength $fills] shapes"

# A's cells, their masters, places and pins
set before {}
set base_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  incr base_count
  if {[$master isBlock]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] $nets [$inst getOrient]]
}
puts "A: $base_count instances"

# Revision C's rounds (ECO_B_BASE_FROZEN) hold only the cells of ECO_B_BASE, B's final database, in place.
# The cells that C's patch and its earlier rounds added may move when a repair resizes them: held like B's,
# legalization sent most such resizes back (run C8: 30 and 21 in its second and third rounds), and the
# routed slack fell short of the estimate. Unset, every cell of the input is held, as in B's rounds.
set held_only {}
if {[info exists ::env(ECO_B_BASE_FROZEN)] && $::env(ECO_B_BASE_FROZEN)} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(ECO_B_BASE)
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    dict set held_only [$inst getName] 1
  }
  odb::dbDatabase_destroy $base_db
  puts "held in place: the [dict size $held_only] cells of $::env(ECO_B_BASE); the others may move when resized"
}
proc held_cell {name} {
  return [expr {![dict size $::held_only] || [dict exists $::held_only $name]}]
}

# Revision C's rounds (ECO_SETUP_GUARD) leave the endpoints behind the cells that ECO_B_BASE lacks a guard
# band of setup slack on estimates (flow/setup_guard.tcl). It is set only after the input has been judged.
if {[info exists ::env(ECO_SETUP_GUARD)] && $::env(ECO_SETUP_GUARD)} {
  if {![dict size $held_only]} {
    error "ECO_SETUP_GUARD needs ECO_B_BASE_FROZEN, which names the cells of ECO_B_BASE"
  }
  source flow/setup_guard.tcl
  set patch_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $held_only [$inst getName]] && ![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
      lappend patch_cells $inst
    }
  }
  guard_patch_endpoints $patch_cells $eco_c_setup_guard_ns
  timing_line "A, with the setup guard" guarded
}

# Frozen cells: flops, clock gates, macros and the clock tree keep their masters. The repairs may not
# mark them dont_touch, since a hold buffer before a dont_touch load pin (an SRAM's A_DIN) then fails with
# RSZ-3009, so each repair step is followed by restoring their masters.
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
puts "frozen cells: [dict size $pinned]"

# Registers keep their size. The repairs would otherwise resize flops and clock gates for their own
# estimates, and the restore below would then undo what those estimates counted on. A larger flop would
# also load the clock tree that B keeps (a bigger clock pin on a frozen leaf net adds skew).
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

set restored 0
proc restore_pinned {} {
  set block [ord::get_db_block]
  set count 0
  dict for {name master} $::pinned {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  if {$count} {
    puts "restore: $count frozen or sent-back cells given their old masters again"
  }
  incr ::restored $count
}

# Legalization places new cells in free sites with A's cells locked. A resized cell that no longer fits
# where it stood goes back to its old master, place and orientation and is frozen, so that no cell of A
# moves. In the first route of B1 a cell sent back without its orientation left its pins off the wires
# that still reached them (DRT-0206, 24 nets).
set reverted 0
proc legalize {} {
  set block [ord::get_db_block]
  restore_pinned
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [held_cell $name]
        && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || ![held_cell $name]} {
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
    puts "legalize: $moved resized cells of A went back to their old master and place"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  incr ::reverted $moved
  return $moved
}

# Cells added, removed and resized against A
proc eco_changes {} {
  set added 0
  set resized 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      incr added
      continue
    }
    incr kept
    if {[lindex [dict get $::before $name] 0] ne [$master getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $::before] - $kept}]
  return [list $added $removed $resized]
}

proc check_eco_share {label} {
  lassign [eco_changes] added removed resized
  set changed [expr {$added + $removed + $resized}]
  set share [expr {100.0 * $changed / $::base_count}]
  puts [format "ECO share %s: %d added, %d removed, %d resized, %d of %d instances of A (%.2f%%, limit %.1f%%)" \
    $label $added $removed $resized $changed $::base_count $share $::eco_max_changed_pct]
  if {$share > $::eco_max_changed_pct} {
    error [format "ECO changes %.2f%% of A's instances, over the %.1f%% allowed" $share $::eco_max_changed_pct]
  }
}

# The incremental global route starts ahead of the repairs, so that it takes in every net that they
# create. Started after them (run B1), it left the 210 nets of the new buffers without a route.
remove_fillers
global_route -start_incremental

# A's routed nets over B's limits: drivers sized up on the extracted wires, then the nets still over
# buffered along their routes in free sites (flow/rebuffer.tcl). Frozen drivers keep their size, and a
# resized driver that no longer fits in place goes back to its old size, so its net is rebuffered too.
# This comes ahead of repair_design, whose resize turns a net's extracted values into placement estimates.
# Both work to the routed nets' limit, on the extracted wires.
source flow/rebuffer.tcl
set_max_transition $route_slew_limit [current_design]
lassign [resize_routed_drivers [routed_violators $build_dir/reports/${eco_output}_b_drv_margin.rpt] \
  $build_dir/reports/${eco_output}_b_drv_resize.rpt $pinned] still_over resized
legalize
set sent_back 0
dict for {name record} $resized {
  lassign $record inst_name master
  if {[[[$block findInst $inst_name] getMaster] getName] eq $master && ![dict exists $still_over $name]} {
    dict set still_over $name {}
    incr sent_back
  }
}
puts "resize: $sent_back resized drivers sent back by legalization, their nets rebuffered"
rebuffer_routed_nets $still_over 600.0 0.15 ${eco_prefix}rebuffer_ $pinned
legalize
timing_line "after rebuffering" rebuffer
set_max_transition $slew_limit [current_design]

# Slew and capacitance against B's limit less the estimate margin, which covers the estimated wires of
# the nets that the router will route again. This comes ahead of the hold repair: after it, repair_design
# buffers along routes that the router took from A's wires, and stopped on a net that the hold repair had
# changed (RSZ-0074, "found route to 1 pins, expected 5").
repair_design -slew_margin $eco_b_estimate_margin -cap_margin $eco_b_estimate_margin
legalize
timing_line "after electrical repair" electrical

# A repair counts a resize that legalization may send back. Every pin still over the estimated nets' limit
# once the cells stand where legalization left them gets a buffer beside its net's driver, in a free site.
set_max_transition $estimate_slew_limit [current_design]
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/${eco_output}_b_drv_kept.rpt
set_max_transition $slew_limit [current_design]
set beside [buffer_beside_drivers [violating_nets $build_dir/reports/${eco_output}_b_drv_kept.rpt] ${eco_prefix}beside_]
if {$beside} {
  legalize
}
puts "after legalization: $beside nets over [format %.3f $estimate_slew_limit] ns buffered beside their drivers"
timing_line "after the buffers beside drivers" kept

# Hold at both corners with B's 60 ps uncertainty: buffers before the capturing pins
repair_timing -hold -hold_margin $hold_margin
legalize
source flow/hold_mend.tcl
set ::hold_mend_count 0
set ::hold_mend_cell $hold_mend_cell
set ::hold_mend_prefix ${eco_prefix}hold_mend_
puts "hold mend: [mend_hold $hold_margin $hold_mend_setup_floor $hold_mend_rounds] delay cells"
timing_line "after hold repair" hold

# Setup by sizing only: A's buffers stay and no gate is cloned. Buffering is left out as in flow/eco.tcl,
# where it failed on the trees taken from the routed wires.
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_gate_cloning -skip_buffering
legalize
timing_line "after setup repair" setup

# Revision C's rounds (ECO_SETUP_BUFFERING) also buffer where sizing leaves a setup miss, since C's misses lie
# on the patch's new logic and not on A's routed trees
if {[info exists ::env(ECO_SETUP_BUFFERING)] && $::env(ECO_SETUP_BUFFERING) && [sta::worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_gate_cloning
  legalize
  timing_line "after setup repair with buffers" setup_buffers
}

# Hold paths that the setup repair shortened
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  legalize
  puts "hold mend: [mend_hold $hold_margin $hold_mend_setup_floor $hold_mend_rounds] delay cells"
}

timing_line "after repair, estimates on the changed nets" repaired
set_max_transition $estimate_slew_limit [current_design]
timing_line [format "after repair, against %.3f ns" $estimate_slew_limit] repaired_margin
set_max_transition $slew_limit [current_design]
report_fanout_counts "after repair"
puts "resized cells of A sent back: $reverted; frozen masters restored: $restored"
check_eco_share "after repair"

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
    foreach {pin net} $nets {
      dict set dirty $net 1
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_nets old_orient
  dict unset removed $name
  if {$old_master ne [$master getName] || $old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    foreach {pin net} $nets {
      dict set dirty $net 1
    }
    continue
  }
  # Same cell in the same place: only the nets that a pin left or joined, so that a flop with a hold
  # buffer at its data pin keeps its clock wire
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
set destroyed 0
set kept_clock 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net isDoNotTouch]} {
    incr kept_clock
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $dirty] nets touched, $destroyed wires removed, $kept_clock clock nets kept"

# The clock nets' dont_touch served the repairs only, and stays out of B's database
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Routes for the changed nets
global_route -end_incremental -allow_congestion
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
save_stage ${eco_output}_1

# Antenna rounds as in flow/eco.tcl, congestion of the incremental route accepted
set antenna_error [catch {
  set pass 0
  while {[check_antennas] && $pass < $antenna_passes} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -allow_congestion
    legalize
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
    incr pass
  }
} message]

# Diodes count against the allowance too
if {$antenna_error} {
  puts "ECO antenna rounds stopped: $message"
  puts "$eco_output keeps the route from before the antenna rounds"
  file copy -force $build_dir/${eco_output}_1.odb $build_dir/$eco_output.odb
} else {
  if {[check_antennas -report_file $build_dir/reports/${eco_output}_antenna.rpt]} {
    puts "antenna violations remain, see $build_dir/reports/${eco_output}_antenna.rpt"
  }
  check_eco_share "after the antenna rounds"
  report_fanout_counts "routed ECO"
  save_stage $eco_output
}
puts "resized cells of A sent back: $reverted"
