# Clock balance: pads ahead of the entries and gates of flow/clock_tree.tcl
# Each entry and gate is a pad point, and the registers below a point, up to the next point, form its
# group. A point is padded with buffers ahead of its input by the least lateness of the groups below it,
# so that no group passes the latest one of its clock; points are taken from the top down, and measured
# again after each round. Sourced by the clock-tree stage (placement estimates) and again after the
# first global route, whose wires see the detours that the estimates miss.

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clean_name {name} {
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

proc center_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Sinks
# A clock gate is recognised by its GCLK output; registers by a CLK input on a cell with an output Q.
# A clock gate is recognised by its GCLK output
proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc point_of {pin_inst} {
  # Walk up the clock path from a register to the first pad point
  set inst $pin_inst
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $::entry_region [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc measure_groups {parasitics} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  sta::find_timing 1
  set sums {}
  set counts {}
  set earliest {}
  set latest {}
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL" || [is_gate $inst]} {
      continue
    }
    if {[$clock_pin getNet] eq "NULL"} {
      continue
    }
    set point [point_of $inst]
    if {$point eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set name [$point getName]
    if {![dict exists $sums $name]} {
      dict set sums $name 0.0
      dict set earliest $name $arrival
      dict set latest $name $arrival
    }
    dict set sums $name [expr {[dict get $sums $name] + $arrival}]
    dict set earliest $name [expr {min([dict get $earliest $name], $arrival)}]
    dict set latest $name [expr {max([dict get $latest $name], $arrival)}]
    dict incr counts $name
  }

  # On placement estimates a group is judged by its mean arrival. On the global route it is judged by
  # the middle of its range, since the skew target is on the earliest and latest sinks.
  set ::point_mean {}
  set ::clock_latest {}
  dict for {name sum} $sums {
    if {$parasitics eq "placement"} {
      set mean [expr {$sum / [dict get $counts $name]}]
    } else {
      set mean [expr {([dict get $earliest $name] + [dict get $latest $name]) / 2.0}]
    }
    dict set ::point_mean $name $mean
    set clock [dict get $::point_clock $name]
    if {![dict exists $::clock_latest $clock] || $mean > [dict get $::clock_latest $clock]} {
      dict set ::clock_latest $clock $mean
    }
  }
  foreach point $::pad_points {
    set name [$point getName]
    set input [get_pins $name/[expr {[is_gate $point] ? "CLK" : "A"}]]
    set mean [expr {[dict exists $::point_mean $name] ? [dict get $::point_mean $name] : -1}]
    puts [format "clock point %-60s %-15s input %.3f ns, group mean %.3f ns" $name [dict get $::entry_region $name] \
      [get_property $input arrival_max_rise] $mean]
  }
  return [tcl::mathfunc::max {*}[dict values $::clock_latest]]
}

proc padding_round {round parasitics} {
  set latest [measure_groups $parasitics]
  # On a global route the pads are routed incrementally, and measured after that route has ended
  if {$parasitics ne "placement"} {
    global_route -start_incremental
  }

  # Lateness a point may take: the least of its own group's and every group below it
  set slack_of {}
  dict for {name mean} $::point_mean {
    dict set slack_of $name [expr {[dict get $::clock_latest [dict get $::point_clock $name]] - $mean}]
  }
  # Points are taken from the top down, and a point below one padded in this round waits for the next
  set padded {}
  foreach point $::pad_points {
    set name [$point getName]
    set waits 0
    foreach upper $padded {
      if {[below $point $upper]} {
        set waits 1
      }
    }
    if {$waits} {
      continue
    }
    set allowed [expr {[dict exists $slack_of $name] ? [dict get $slack_of $name] : 1e9}]
    foreach other $::pad_points {
      if {$other ne $point && [below $other $point] && [dict exists $slack_of [$other getName]]} {
        set allowed [expr {min($allowed, [dict get $slack_of [$other getName]])}]
      }
    }
    if {$allowed > 1e8} {
      continue
    }
    set count [expr {int(floor($::clock_pad_share * $allowed / $::clock_pad_delay))}]
    if {$count < 1} {
      continue
    }
    add_pad $point [expr {min($count, $::clock_pad_max)}] [expr {$parasitics eq "placement" ? $round : "route$round"}]
    lappend padded $point
  }
  puts [format "clock balance round %d: latest group mean %.3f ns, %d points padded" $round $latest [llength $padded]]
  return [llength $padded]
}

# A point is below another if the other lies on its clock path
proc below {point other} {
  set input [expr {[is_gate $point] ? "CLK" : "A"}]
  set iterm [$point findITerm $input]
  while {1} {
    set driver ""
    foreach item [[$iterm getNet] getITerms] {
      if {[$item isOutputSignal]} {
        set driver [$item getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $other} {
      return 1
    }
    set iterm [$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
}

proc add_pad {point count round} {
  set input [$point findITerm [expr {[is_gate $point] ? "CLK" : "A"}]]
  set source [$input getNet]
  lassign [center_um $point] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [clean_name [$point getName]]_pad${round}_$index
    set pad [new_buffer $::clock_pad_buffer clock_pad_$name $x $y]
    set net [new_net clock_pad_${name}_net]
    [$pad findITerm A] connect $source
    [$pad findITerm X] connect $net
    set source $net
  }
  $input disconnect
  $input connect $source
}


proc balance_clocks {parasitics rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set padded [padding_round $round $parasitics]
    global_connect
    detailed_placement
    if {$parasitics ne "placement"} {
      global_route -end_incremental -allow_congestion
    }
    if {$padded == 0} {
      break
    }
  }
  measure_groups $parasitics
  dict for {name mean} $::point_mean {
    puts [format "clock group %-60s %-15s mean arrival %.3f ns" $name [dict get $::entry_region $name] $mean]
  }
}

# Points of a built tree, found again from a database: the entries by name and the clock gates, each
# with the clock port it traces to
proc find_points {} {
  set ::pad_points {}
  set ::entry_region {}
  set ::point_clock {}
  foreach inst [$::block getInsts] {
    if {![string match clock_entry_* [$inst getName]] && ![is_gate $inst]} {
      continue
    }
    set iterm [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
    set port ""
    while {$port eq ""} {
      set net [$iterm getNet]
      set driver ""
      foreach item [$net getITerms] {
        if {[$item isOutputSignal]} {
          set driver [$item getInst]
        }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          set port [$bterm getName]
        }
        break
      }
      set iterm [$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]]
    }
    lappend ::pad_points $inst
    dict set ::entry_region [$inst getName] -
    dict set ::point_clock [$inst getName] $port
  }
  # Gates first, so that the rounds go from the top down
  set ::pad_points [concat [lmap point $::pad_points {expr {[is_gate $point] ? $point : [continue]}}] \
    [lmap point $::pad_points {expr {[is_gate $point] ? [continue] : $point}}]]
}

# SRAM clock pins: pads ahead of each SRAM's clock buffer up to the registers' mean arrival less the lead.
# With an aim, an SRAM is also padded to within the aim of the latest register: on the global route of
# study CK4 the registers' mean lay 0.31 ns under their latest, and HB's clock pin, 0.11 ns under its
# target, was the earliest sink of clk. On extracted wires (in the ECO) the caller legalizes and routes the pads.
proc pad_sram_clocks {parasitics buffers label {aim ""}} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  }
  set sum 0.0
  set count 0
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {![string match *gcp* $cell] && $cell ni $::sram_masters} {
      set arrival [get_property $pin arrival_max_rise]
      set sum [expr {$sum + $arrival}]
      set latest [expr {max($latest, $arrival)}]
      incr count
    }
  }
  set target [expr {$sum / $count - $::sram_clock_lead}]
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  dict for {name buffer} $buffers {
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set pads [expr {int(floor(($target - $arrival) / $::clock_pad_delay))}]
    if {$aim ne ""} {
      set pads [expr {max($pads, int(ceil(($latest - $aim - $arrival) / $::clock_pad_delay)))}]
      set pads [expr {min($pads, int(floor(($latest - $arrival) / $::clock_pad_delay)))}]
    }
    puts [format "SRAM clock %s at %.3f ns against %.3f ns: %d pads" $name $arrival $target [expr {max($pads, 0)}]]
    if {$pads > 0} {
      add_pad $buffer [expr {min($pads, $::clock_pad_max)}] $label
    }
  }
  if {$parasitics eq "extracted"} {
    return
  }
  global_connect
  detailed_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion
  }
}

# Clock nets over the fanout limit
# With buffers every 300 um, the tree builder's root buffer in a small region drove all of its branch
# buffers at once (clkbuf_0_clock_clk_header_band/X with 32 loads in G7R2, against Liberty's 8). The loads
# of such a net are cut into groups of at most the limit, by halving along the longer side of their box,
# and each group gets a buffer among its loads.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach load $loads {
    lassign [center_um [$load getInst]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $load]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 2}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 2}]
  return [concat [load_groups $first $limit] [load_groups $second $limit]]
}

proc split_clock_fanout {limit master} {
  set split 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # Antenna diodes are no load for the fanout limit and stay on the net they protect
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set index 0
    foreach group [load_groups $loads $limit] {
      set x 0.0
      set y 0.0
      foreach load $group {
        lassign [center_um [$load getInst]] load_x load_y
        set x [expr {$x + $load_x / [llength $group]}]
        set y [expr {$y + $load_y / [llength $group]}]
      }
      set name clock_split_[clean_name [$net getName]]_$index
      set buffer [new_buffer $master $name $x $y]
      set output [new_net ${name}_net]
      foreach load $group {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr index
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads, now $index buffers"
    incr split
  }
  return $split
}

# Leaf pads
# Balancing whole groups by the middle of their range leaves the spread inside a group: on the first
# global route of study CK3 the channel1 entry's 204 registers spread over 0.36 ns, and clk skew was
# 0.55 ns slow. Here every leaf buffer whose earliest register sits more than the aim before the clock's latest
# register is padded ahead of its input, as far as its own latest register allows.
proc pad_leaves {aim label} {
  estimate_parasitics -global_routing
  sta::find_timing 1
  set leaves {}
  set latest {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set arrivals {}
    set clock ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL" || [is_gate $inst]} {
        continue
      }
      if {$clock eq ""} {
        set point [point_of $inst]
        if {$point eq ""} {
          break
        }
        set clock [dict get $::point_clock [$point getName]]
      }
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    if {$driver eq "" || $clock eq "" || ![llength $arrivals] || [$driver findITerm A] eq "NULL" || [is_gate $driver]} {
      continue
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    lappend leaves [list $driver $clock $early $late]
    if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
      dict set latest $clock $late
    }
  }

  global_route -start_incremental
  set padded 0
  foreach leaf $leaves {
    lassign $leaf driver clock early late
    set need [expr {[dict get $latest $clock] - $aim - $early}]
    set room [expr {[dict get $latest $clock] - $late}]
    set count [expr {min(int(ceil($need / $::clock_pad_delay)), int(floor($room / $::clock_pad_delay)), $::clock_pad_max)}]
    if {$need <= 0 || $count < 1} {
      continue
    }
    add_pad $driver $count $label
    incr padded
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  dict for {clock late} $latest {
    puts [format "leaf pads: %s latest register %.3f ns, aim %.3f ns" $clock $late $aim]
  }
  puts "leaf pads: $padded leaf buffers padded"
  return $padded
}
