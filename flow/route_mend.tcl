# Revision C: one pass of the route mend, on a routed database judged by its own extracted wires
#
# A repair round times the nets that it changes on placement estimates, and the incremental route then
# takes some of them 3 to 10 times their span round the coders' SRAMs (runs/revc_fourth_eco.rst). A pass
# reads the routed database (MEND_INPUT) as extracted and mends what its routes leave over the data
# slew, capacitance or fanout limits or short of setup, with changes that keep each net's route:
# - cells on the paths that miss the setup target are sized up one at a time, each timed on the extracted
#   wires and kept only if its endpoint gains and neither another setup path, the slew limit nor hold
#   loses by it;
# - drivers of nets over the routed nets' slew limit are sized up while the nets keep their extracted
#   wires, and a net still over at its driver's largest size is buffered along its own route
#   (flow/rebuffer.tcl).
# Only the nets of the changed cells lose their wires and are routed again, in an incremental route in
# which no other net is routed again (-allow_congestion). A pass that finds nothing to mend writes its
# input unchanged and MEND_OUTPUT.clean, and so does a pass whose mends change no cell; the Makefile runs
# passes until one does, each on the previous pass's own routes. A pass with MEND_JUDGE_ONLY=1 only judges
# its input and writes it unchanged. ECO_B_BASE names B's final database, whose cells keep their places.

source flow/common.tcl
source flow/revb.tcl
source flow/diode_fanout.tcl
source flow/rebuffer.tcl

set input_odb $::env(MEND_INPUT)
set mend_output $::env(MEND_OUTPUT)
set mend_prefix $::env(MEND_PREFIX)
file mkdir $build_dir/logs
file delete -force $build_dir/$mend_output.clean

# Setup target of the mend on extracted wires, for what the rerouted nets of the changed cells may lose:
# in run C19 a pass's own routes read 0.078 ns under its judgement on the kept wires, and 0.022 ns over
set mend_setup_target 0.1
# Setup trials, at most, in a pass
set mend_setup_trials 400

exec env EXTRACT_ODB=$input_odb EXTRACT_PREFIX=$build_dir/${mend_output}_input \
  openroad -no_init -exit flow/extract_corners.tcl > $build_dir/logs/${mend_output}_extract.log 2>@1

diode_free_liberty
read_liberty_corners
read_db $input_odb
set_corner_rc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${mend_output}_input_$corner.spef
}

# scan_en at ring_clk's launch, as in flow/eco_b.tcl
lassign [at_mean_arrival clk] - - - clk_reference
lassign [at_mean_arrival ring_clk] - - - ring_reference
set shift_launch [expr {[get_property $ring_reference arrival_min_rise] - [get_property $clk_reference arrival_min_rise]}]
set_input_delay -clock clk -reference_pin $clk_reference -min $shift_launch -add_delay [get_ports scan_en]

set slew_limit [sdc_max_transition constraints/implementation_b.sdc]
set route_slew_limit [expr {$slew_limit * (1.0 - $eco_b_route_margin / 100.0)}]

# Judgement of the routed input: pins over the limit itself and over the routed nets' limit
proc violator_count {limit report} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set_max_transition $::slew_limit [current_design]
  set file [open $report]
  set count [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  return $count
}
proc judge_line {label} {
  set over [violator_count $::slew_limit $::build_dir/reports/${::mend_output}_drv_limit.rpt]
  set over_margin [violator_count $::route_slew_limit $::build_dir/reports/${::mend_output}_drv_margin.rpt]
  puts [format "%s: worst setup slack %.3f ns (TNS %.3f), hold %.3f ns; %d pins over %.3f ns, capacitance or fanout, %d over %.3f ns" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    $over $::slew_limit $over_margin $::route_slew_limit]
  return [list $over $over_margin]
}
lassign [judge_line "input, extracted"] input_over input_over_margin
report_tns > $build_dir/reports/${mend_output}_timing_input.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 >> $build_dir/reports/${mend_output}_timing_input.rpt
report_fanout_counts "input"

proc keep_input {clean message} {
  puts $message
  file copy -force $::input_odb $::build_dir/$::mend_output.odb
  if {$clean} {
    close [open $::build_dir/$::mend_output.clean w]
  }
  exit
}
if {$input_over_margin == 0 && [sta::worst_slack -max] >= $mend_setup_target && [sta::worst_slack -min] >= 0.0} {
  keep_input 1 "nothing to mend: $mend_output is the pass's input unchanged"
}
if {[info exists ::env(MEND_JUDGE_ONLY)] && $::env(MEND_JUDGE_ONLY)} {
  keep_input 0 [format "left over: %d pins over %.3f ns, capacitance or fanout, %d over %.3f ns; setup %.3f ns, hold %.3f ns; $mend_output is the pass's input unchanged" \
    $input_over $slew_limit $input_over_margin $route_slew_limit [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Cells that keep their masters: registers, clock gates, macros and the clock tree; clock nets untouched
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
    dict set pinned [$inst getName] 1
  }
}

# The input's cells, their masters, places and pins; B's cells keep their places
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
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] $nets [$inst getOrient]]
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_B_BASE)
set held {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set held [$inst getName] 1
}
odb::dbDatabase_destroy $base_db

# Legalization with every unchanged cell locked. A resized cell of B that no longer fits where it stood
# goes back to its old master, place and orientation and stays so; returns those cells' names.
proc legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set sent_back {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || ![dict exists $::held $name]} {
      continue
    }
    lassign [dict get $::before $name] master location nets orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      lappend sent_back $name
    }
  }
  if {[llength $sent_back]} {
    detailed_placement
    puts "legalize: [llength $sent_back] resized cells of B went back to their old master and place"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $sent_back
}

set register_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend register_masters [$master getName]
    }
  }
}
set_dont_use [concat $dont_use_cells $register_masters]
set sizes [family_sizes]

proc next_size {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::pinned [$inst getName]] || ![regexp {^(.*)_(\d+)$} $master -> family size]
      || ![dict exists $::sizes $family]} {
    return ""
  }
  foreach candidate [dict get $::sizes $family] {
    if {$candidate > $size} {
      return ${family}_$candidate
    }
  }
  return ""
}

# Setup: on the worst path of each endpoint under the target, the path's cells are each tried one size
# up, and the trial that gains the endpoint most is kept, until the endpoint meets the target or no trial
# gains. A trial is kept only if the worst setup slack and the total negative slack do not fall, no pin
# goes over the routed nets' slew limit, and hold keeps its margin (or does not fall, where it was below).
set refused {}
proc size_setup_paths {target max_trials} {
  set block [ord::get_db_block]
  set trials 0
  set kept 0
  set_max_transition $::route_slew_limit [current_design]
  set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
  set endpoints {}
  foreach path_end $path_ends {
    set pin [[$path_end path] pin]
    if {![$pin is_top_level_port]} {
      lappend endpoints [get_full_name $pin]
    }
  }
  foreach endpoint $endpoints {
    while {$trials < $max_trials} {
      # A path end lasts only until the next timing query, so its pins are read at once
      set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0]
      if {$path_end eq ""} {
        break
      }
      set path_pins [[$path_end path] pins]
      set slack [get_property [get_pins $endpoint] slack_max]
      if {$slack >= $target} {
        break
      }
      set worst [sta::worst_slack -max]
      set tns [sta::total_negative_slack -max]
      set hold [sta::worst_slack -min]
      set slews [sta::max_slew_violation_count]
      set best ""
      set best_slack [expr {$slack + 0.003}]
      # The path's pins run from the endpoint back to the startpoint and on through its clock path
      foreach pin $path_pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        if {[dict exists $::pinned $name]} {
          break
        }
        if {[dict exists $::refused $name]} {
          continue
        }
        set next [next_size $inst]
        if {$next eq ""} {
          continue
        }
        set master [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr trials
        set new_slack [get_property [get_pins $endpoint] slack_max]
        if {$new_slack > $best_slack && [sta::worst_slack -max] >= $worst - 1e-4
            && [sta::total_negative_slack -max] >= $tns - 1e-4
            && [sta::worst_slack -min] >= min($hold, $::hold_margin)
            && [sta::max_slew_violation_count] <= $slews} {
          set best $name
          set best_master $next
          set best_slack $new_slack
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      if {$best eq ""} {
        break
      }
      [$block findInst $best] swapMaster [[ord::get_db] findMaster $best_master]
      incr kept
      puts [format "setup: %s sized to %s, %s from %.3f to %.3f ns" $best $best_master $endpoint $slack $best_slack]
    }
  }
  set_max_transition $::slew_limit [current_design]
  puts "setup: $kept cells sized up in $trials trials on [llength $endpoints] endpoints under [format %.3f $target] ns"
  return $kept
}

remove_fillers
global_route -start_incremental

# Setup first, so that the electrical step sees the sizes it keeps; cells of B that legalization sends
# back are not tried again
for {set round 0} {$round < 2} {incr round} {
  if {![size_setup_paths $mend_setup_target $mend_setup_trials]} {
    break
  }
  set sent_back [legalize]
  if {![llength $sent_back]} {
    break
  }
  foreach name $sent_back {
    dict set refused $name 1
  }
}
judge_line "after setup sizing"

# Nets over the routed nets' limit: drivers sized up on their extracted wires, the rest rebuffered along
# their routes (flow/rebuffer.tcl)
violator_count $route_slew_limit $build_dir/reports/${mend_output}_drv_mend.rpt
lassign [resize_routed_drivers [routed_violators $build_dir/reports/${mend_output}_drv_mend.rpt] \
  $build_dir/reports/${mend_output}_drv_resize.rpt $pinned] still_over resized
set sent_back [legalize]
dict for {name record} $resized {
  lassign $record inst_name master
  if {$inst_name in $sent_back && ![dict exists $still_over $name]} {
    dict set still_over $name {}
  }
}
set buffers [rebuffer_routed_nets $still_over 600.0 0.15 ${mend_prefix}rebuffer_ $pinned]
if {$buffers} {
  legalize
}
judge_line "after the mend, extracted wires kept on the changed nets"

# Nets whose pins were added, resized or moved lose their wires
set dirty {}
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
  set changed [expr {![dict exists $before $name]}]
  if {!$changed} {
    lassign [dict get $before $name] old_master old_location old_nets old_orient
    set changed [expr {$old_master ne [$master getName] || $old_location ne [$inst getLocation]
                       || $old_orient ne [$inst getOrient] || $old_nets ne $nets}]
  }
  if {$changed} {
    foreach {pin net} $nets {
      dict set dirty $net 1
    }
  }
}
set added 0
set resized_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $before [$inst getName]]} {
    incr added
  } elseif {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    incr resized_count
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "mend: $added cells added, $resized_count resized; [dict size $dirty] nets touched, $destroyed wires removed"
if {!$added && !$resized_count} {
  keep_input 1 "no cell changed: $mend_output is the pass's input unchanged"
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

global_route -end_incremental -allow_congestion
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
detailed_route -output_drc $build_dir/reports/${mend_output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
save_stage ${mend_output}_1

# Antenna rounds as in flow/eco_b.tcl
set antenna_error [catch {
  set pass 0
  while {[check_antennas] && $pass < $antenna_passes} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -allow_congestion
    legalize
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/${mend_output}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
    incr pass
  }
} message]
if {$antenna_error} {
  puts "antenna rounds stopped: $message"
  puts "$mend_output keeps the route from before the antenna rounds"
  file copy -force $build_dir/${mend_output}_1.odb $build_dir/$mend_output.odb
} else {
  if {[check_antennas -report_file $build_dir/reports/${mend_output}_antenna.rpt]} {
    puts "antenna violations remain, see $build_dir/reports/${mend_output}_antenna.rpt"
  }
  save_stage $mend_output
}
