# Resizing and rebuffering of routed nets on their extracted wires

# repair_design times a routed net on its extracted wires, but buffers it along a Steiner tree of its pins.
# A net that detours round the SRAM walls looks short on that tree, so the repair only resizes its driver
# and the net stays over the limit. Here the drivers are first sized up while the nets keep their
# extracted values, and a net still over at the largest size is buffered along the route that it has:
# the route is read back from the database and walked from the loads towards the driver, and wherever
# the wire and pins below a point pass a length or a capacitance, a buffer at that point takes them over.
# Points over a macro or its halo are passed by, since the legalizer would move a buffer there far off
# the route. The net's wires are then taken up, and the caller legalizes the new cells and routes the
# nets again.

set rebuffer_cell sg13g2_buf_8
set rebuffer_input_cap 0.008
set rebuffer_step 20.0

# Routed signal nets with a pin in a report_check_types report of slew or capacitance violators. A net
# whose driver is over its capacitance limit keeps that limit as its own.
proc routed_violators {report_file} {
  set file [open $report_file]
  set lines [split [read $file] \n]
  close $file
  set nets {}
  set section ""
  foreach line $lines {
    if {[regexp {^max (\S+)$} $line -> section]} {
      continue
    }
    if {$section ni {slew capacitance} || ![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name limit]} {
      continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
      if {![llength [get_ports -quiet $name]]} {
        puts "routed_violators: $name in $report_file matches no pin or port"
      }
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
        || [$net getWire] eq "NULL"} {
      continue
    }
    set key [$net getName]
    if {![dict exists $nets $key]} {
      dict set nets $key {}
    }
    if {$section eq "capacitance" && [$iterm isOutputSignal]} {
      dict set nets $key $limit
    }
  }
  return $nets
}

# Route of a wire as a graph of points (database units) in the plane, with no edge longer than the step.
# A path of the router may end on the middle of another one, so each segment is split where an end of
# another segment lies on it.
proc route_graph {wire step} {
  set segments {}
  set ends {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set previous [list [$point getX] [$point getY]]
    dict set ends $previous 1
    while {[$iterator getNextShape $shape]} {
      set point [odb::dbWirePathShape_point_get $shape]
      set next [list [$point getX] [$point getY]]
      if {$next ne $previous} {
        lappend segments [concat $previous $next]
        dict set ends $next 1
      }
      set previous $next
    }
  }

  set graph {}
  foreach point [dict keys $ends] {
    dict set graph $point {}
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set cuts [list [list 0.0 $x0 $y0] [list 1.0 $x1 $y1]]
    foreach point [dict keys $ends] {
      lassign $point x y
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        set along [expr {$x0 == $x1 ? double($y - $y0) / ($y1 - $y0) : double($x - $x0) / ($x1 - $x0)}]
        lappend cuts [list $along $x $y]
      }
    }
    set cuts [lsort -real -index 0 $cuts]
    for {set index 1} {$index < [llength $cuts]} {incr index} {
      lassign [lindex $cuts [expr {$index - 1}]] - xa ya
      lassign [lindex $cuts $index] - xb yb
      set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      set pieces [expr {max(1, int(ceil(double($length) / $step)))}]
      set from [list $xa $ya]
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        set to [list [expr {$xa + round(double($xb - $xa) * $piece / $pieces)}] \
                     [expr {$ya + round(double($yb - $ya) * $piece / $pieces)}]]
        set edge [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$edge > 0 && [lsearch -exact -index 0 [dict get $graph $from] $to] < 0} {
          dict lappend graph $from [list $to $edge]
          dict lappend graph $to [list $from $edge]
        }
        set from $to
      }
    }
  }
  return $graph
}

# The router reaches a pin at several points that only the pin's own shapes join, so the points on each
# pin are joined in the graph too
proc join_pin_points {graph net} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    foreach point [dict keys $graph] {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend inside $point
      }
    }
    set first [lindex $inside 0]
    foreach point [lrange $inside 1 end] {
      set edge [expr {abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1])}]
      dict lappend graph $first [list $point $edge]
      dict lappend graph $point [list $first $edge]
    }
  }
  return $graph
}

proc nearest_point {graph x y} {
  set best ""
  set best_distance 0
  foreach point [dict keys $graph] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Macros with their halos, and the core, in database units
proc rebuffer_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round($::macro_halo_x * $dbu)}]
  set halo_y [expr {round($::macro_halo_y * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  set core [$block getCoreArea]
  return [list $boxes [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

proc free_point {point keepouts} {
  lassign $point x y
  lassign $keepouts boxes core
  lassign $core core_x0 core_y0 core_x1 core_y1
  if {$x <= $core_x0 || $y <= $core_y0 || $x >= $core_x1 || $y >= $core_y1} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Sizes of each cell family that the repairs may use, smallest first (sg13g2_o21ai has only _1)
proc family_sizes {} {
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.*)_(\d+)$} [$master getName] -> family size] && [$master getName] ni $::dont_use_cells} {
        dict lappend sizes $family $size
      }
    }
  }
  dict for {family list} $sizes {
    dict set sizes $family [lsort -integer -unique $list]
  }
  return $sizes
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Drivers of routed nets over a limit, sized up a step a round while their nets keep the extracted
# wires. A resize made in the database leaves the net's extracted parasitics in place, where a resize by
# repair_design turns them into placement estimates that miss the detours, so each round is judged on
# the routed wires. A net whose driver is frozen, or still over at the driver's largest size, gets its
# driver's old size back and is returned for rebuffering, with its capacitance limit from the first
# report. Each round's report is written to report_file. Returns the nets left over, and the nets whose
# driver was resized with that cell's name and old master.
proc resize_routed_drivers {nets report_file frozen} {
  set block [ord::get_db_block]
  set sizes [family_sizes]
  set first $nets
  set over {}
  set old_masters {}
  set driven {}
  set rounds 0
  while 1 {
    set changed 0
    dict for {name limit} $nets {
      if {[dict exists $over $name]} {
        continue
      }
      set driver [net_driver [$block findNet $name]]
      set next ""
      if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $frozen [$inst getName]] && [regexp {^(.*)_(\d+)$} $master -> family size]
            && [dict exists $sizes $family]} {
          foreach candidate [dict get $sizes $family] {
            if {$candidate > $size} {
              set next ${family}_$candidate
              break
            }
          }
        }
      }
      if {$next eq ""} {
        dict set over $name [expr {[dict exists $first $name] ? [dict get $first $name] : $limit}]
        continue
      }
      if {![dict exists $old_masters [$inst getName]]} {
        dict set old_masters [$inst getName] $master
      }
      dict set driven $name [$inst getName]
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr changed
    }
    if {!$changed} {
      break
    }
    incr rounds
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
    set nets [routed_violators $report_file]
  }

  # Drivers of the nets left over go back to their old size, since the buffers will share out the load
  set restored 0
  dict for {name limit} $over {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $old_masters [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $old_masters [$inst getName]]]
      dict unset old_masters [$inst getName]
      incr restored
    }
  }
  set resized {}
  dict for {name inst} $driven {
    if {[dict exists $old_masters $inst]} {
      dict set resized $name [list $inst [dict get $old_masters $inst]]
    }
  }
  puts [format "resize: %d drivers sized up in %d rounds on the routed wires; %d nets still over, %d of their drivers given back their size" \
    [dict size $old_masters] $rounds [dict size $over] $restored]
  return [list $over $resized]
}

# Buffers along the route of each net, which loses its wires; returns the number of buffers. A net that is
# short enough to need none gets one buffer beside its driver, since resizing has already failed on it
# (an o21ai_1 driving 420 um in the first run). A net whose driver is in frozen (a register or clock gate
# that keeps its size) gets a buffer beside the driver as well, so that the driver sees one input pin.
proc rebuffer_routed_nets {nets max_length max_cap prefix {frozen {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set step [expr {round($::rebuffer_step * $dbu)}]
  set keepouts [rebuffer_keepouts]
  set total 0
  set changed_nets 0
  dict for {name driver_cap_limit} $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || $wire eq "NULL" || [llength [$net getBTerms]]} {
      puts "rebuffer: $name passed by, driven from a port or not routed"
      continue
    }

    # Wire capacitance per database unit from the net's own extraction at the slow corner
    set graph [route_graph $wire $step]
    set route_length 0
    dict for {point neighbours} $graph {
      foreach neighbour $neighbours {
        incr route_length [lindex $neighbour 1]
      }
    }
    set route_length [expr {$route_length / 2}]
    set sta_net [lindex [get_nets -quiet [$net getName]] 0]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
    set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e12 / max(1, $loads)}]
    if {$route_length <= 0 || $wire_cap <= 0.0} {
      continue
    }
    set cap_per_unit [expr {$wire_cap / $route_length}]
    set limit_length [expr {$max_length * $dbu}]
    set limit_cap $max_cap
    if {$driver_cap_limit ne ""} {
      set limit_cap [expr {min($max_cap, 0.8 * $driver_cap_limit)}]
    }

    # Route as a tree from the driver, each pin at its nearest point
    set graph [join_pin_points $graph $net]
    set root [nearest_point $graph {*}[iterm_point $driver]]
    set at_point {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        dict lappend at_point [nearest_point $graph {*}[iterm_point $iterm]] [get_pins [$iterm getName]]
      }
    }
    set order [list $root]
    set parent [dict create $root {}]
    set depth [dict create $root 0]
    for {set index 0} {$index < [llength $order]} {incr index} {
      set point [lindex $order $index]
      foreach neighbour [dict get $graph $point] {
        lassign $neighbour next edge
        if {![dict exists $parent $next]} {
          dict set parent $next [list $point $edge]
          dict set depth $next [expr {[dict get $depth $point] + $edge}]
          lappend order $next
        }
      }
    }

    # From the loads back towards the driver
    set below {}
    set buffers 0
    foreach point [lreverse $order] {
      set pins [expr {[dict exists $at_point $point] ? [dict get $at_point $point] : {}}]
      set cap [expr {[llength $pins] * $pin_cap}]
      set length 0
      if {[dict exists $below $point]} {
        foreach child [dict get $below $point] {
          lassign $child child_pins child_cap child_length edge
          lappend pins {*}$child_pins
          set cap [expr {$cap + $child_cap + $edge * $cap_per_unit}]
          set length [expr {max($length, $child_length + $edge)}]
        }
      }
      if {$point ne $root && [llength $pins] && ($cap > $limit_cap || $length > $limit_length)
          && [dict get $depth $point] > $step && [free_point $point $keepouts]} {
        set buffer [insert_buffer -buffer_cell $::rebuffer_cell -load_pins $pins \
          -location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]] \
          -buffer_name $prefix -net_name ${prefix}net_]
        set pins [get_pins [get_full_name $buffer]/A]
        set cap $::rebuffer_input_cap
        set length 0
        incr buffers
      }
      if {$point ne $root} {
        lassign [dict get $parent $point] up edge
        dict lappend below $up [list $pins $cap $length $edge]
      }
    }
    if {!$buffers || [dict exists $frozen [[$driver getInst] getName]]} {
      lassign [iterm_point $driver] x y
      insert_buffer -buffer_cell $::rebuffer_cell -net $sta_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $prefix -net_name ${prefix}net_
      incr buffers
    }

    set unreached 0
    dict for {point pins} $at_point {
      if {![dict exists $parent $point]} {
        incr unreached [llength $pins]
      }
    }
    if {$unreached} {
      puts "rebuffer: $name has $unreached loads off the route from its driver, left on the net"
    }
    if {$buffers} {
      odb::dbWire_destroy $wire
      incr total $buffers
      incr changed_nets
    }
    puts [format "rebuffer: %s, %.0f um of route, %.3f pF of wire, %d loads: %d buffers" \
      $name [expr {double($route_length) / $dbu}] $wire_cap $loads $buffers]
  }
  puts "rebuffer: $total buffers on $changed_nets of [dict size $nets] routed nets"
  return $total
}

# Signal nets with a pin in a report_check_types report of slew or capacitance violators, routed or not
proc violating_nets {report_file} {
  set file [open $report_file]
  set lines [split [read $file] \n]
  close $file
  set nets {}
  set section ""
  foreach line $lines {
    if {[regexp {^max (\S+)$} $line -> section]} {
      continue
    }
    if {$section ni {slew capacitance} || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
      if {![llength [get_ports -quiet $name]]} {
        error "violating_nets: $name in $report_file matches no pin or port"
      }
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    dict set nets [$net getName] 1
  }
  return [dict keys $nets]
}

# A buffer beside the driver of each net, taking over all its loads; the net loses its wires. Returns the
# number of buffers. Nets driven from a port are passed by.
proc buffer_beside_drivers {names prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
      puts "beside: $name passed by, driven from a port"
      continue
    }
    set wire [$net getWire]
    lassign [iterm_point $driver] x y
    insert_buffer -buffer_cell $::rebuffer_cell -net [lindex [get_nets -quiet [$net getName]] 0] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $prefix -net_name ${prefix}net_
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "beside: $name, driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    incr count
  }
  return $count
}
