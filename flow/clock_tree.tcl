# Clock structure: regions between the macro walls, a trunk to one entry per region, a tree in each region
#
# The SRAMs span whole columns and block Metal1 to Metal4, so a buffer on the wrong side of a wall drives
# its loads round it through one of the two vertical passages. Here every register and clock gate is given
# to the region that holds it, each region gets its own entry buffer (or its clock gate) among its sinks,
# the trunk from the clock pin to those entries runs up the W/C channel and across on Metal5, and the tree
# builder sees one region's sinks at a time. Entries that arrive early are then padded with buffers.
# Sourced by flow/cts.tcl with the SRAM clock pins already taken off their nets.

source flow/clock_balance.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Macros by role
set macro_box {}
foreach {role name orientation} $macro_roles {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock regions: macro $role ($name) not found"
  }
  dict set macro_box $role [box_um $inst]
}
set coder_box {}
foreach inst [$block getInsts] {
  if {[regexp "^$coder_macro_pattern\$" [$inst getName] -> coder half]} {
    dict set coder_box $coder $half [box_um $inst]
  }
}
set coder_count [dict size $coder_box]

# Regions
# Column W: its bands, cut at the macros. Column C: the pocket between each coder's
# two segment buffers, joined to the stretch of column E beside it, cut at the gaps between coders.
# The W/C channel is cut at the same heights.
lassign [dict get $macro_box ib0] ib0_llx ib0_lly ib0_urx ib0_ury
lassign [dict get $macro_box ib1] ib1_llx ib1_lly ib1_urx ib1_ury
lassign [dict get $macro_box md] md_llx md_lly md_urx md_ury
set west_urx $ib0_urx
set center_llx [lindex [dict get $coder_box 0 0] 0]
set center_urx [lindex [dict get $coder_box 0 0] 2]

set band_cuts {}
for {set coder 0} {$coder < $coder_count - 1} {incr coder} {
  set upper [lindex [dict get $coder_box $coder 1] 1]
  set lower [lindex [dict get $coder_box [expr {$coder + 1}] 0] 3]
  lappend band_cuts [expr {($upper + $lower) / 2.0}]
}
set band_tops [concat [list $core_ury] $band_cuts]
set band_bottoms [concat $band_cuts [list $core_lly]]

# The north of column W holds the PS1, HB and PS0 stack against the west edge, so the header band
# between PS1 and HB and the strip above PS0 are regions of their own, and the rest of the north is
# the open stretch east of the stack.
lassign [dict get $macro_box ps1] ps1_llx ps1_lly ps1_urx ps1_ury
lassign [dict get $macro_box hb] hb_llx hb_lly hb_urx hb_ury
lassign [dict get $macro_box ps0] ps0_llx ps0_lly ps0_urx ps0_ury
set regions {}
dict set regions header_band [list [list $core_llx $ps1_ury $hb_urx $hb_lly]]
dict set regions north_strip [list [list $core_llx $ps0_ury $ps0_urx $core_ury]]
dict set regions west_north [list [list $core_llx $ib0_ury $west_urx $core_ury]]
dict set regions input_band [list [list $core_llx $ib1_ury $west_urx $ib0_lly]]
dict set regions predictor_band [list [list $core_llx $md_ury $west_urx $ib1_lly]]
dict set regions west_south [list [list $core_llx $core_lly $west_urx $md_ury]]
for {set coder 0} {$coder < $coder_count} {incr coder} {
  set top [lindex $band_tops $coder]
  set bottom [lindex $band_bottoms $coder]
  set pocket_top [lindex [dict get $coder_box $coder 0] 1]
  set pocket_bottom [lindex [dict get $coder_box $coder 1] 3]
  dict set regions coder$coder [list \
    [list $center_llx $pocket_bottom $center_urx $pocket_top] \
    [list $center_urx $bottom $core_urx $top]]
  dict set regions channel$coder [list [list $west_urx $bottom $center_llx $top]]
}

proc region_of {x y} {
  dict for {name boxes} $::regions {
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
        return $name
      }
    }
  }
  return ""
}

# Band of a height: the coder strip and channel stretch it belongs to
proc band_of {y} {
  set band 0
  foreach cut $::band_cuts {
    if {$y < $cut} {
      incr band
    }
  }
  return $band
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center_um [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Group the register loads of a net by region and move each group but the home one behind an entry buffer
# of its own, placed among its sinks. Returns the entries made.
proc split_by_region {net prefix home} {
  set groups {}
  foreach iterm [clock_loads $net] {
    if {[is_gate [$iterm getInst]]} {
      continue
    }
    lassign [center_um [$iterm getInst]] x y
    set region [region_of $x $y]
    if {$region eq ""} {
      error "clock regions: [[$iterm getInst] getName] at $x $y lies in no region"
    }
    dict lappend groups $region $iterm
  }
  set entries {}
  dict for {region iterms} $groups {
    if {$region eq $home} {
      continue
    }
    lassign [centroid $iterms] x y
    set name [clean_name ${prefix}_$region]
    set entry [new_buffer $::clock_entry_buffer clock_entry_$name $x $y]
    set output [new_net clock_$name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$entry findITerm A] connect $net
    [$entry findITerm X] connect $output
    lappend ::region_nets [$output getName]
    dict set ::entry_region [$entry getName] $region
    lappend entries $entry
    puts [format "clock entry %-40s %-15s %5d sinks at %7.1f %7.1f" [$entry getName] $region [llength $iterms] $x $y]
  }
  return $entries
}

# Region of most of a gated net's sinks
proc home_region {net} {
  set counts {}
  foreach iterm [clock_loads $net] {
    lassign [center_um [$iterm getInst]] x y
    dict incr counts [region_of $x $y]
  }
  set best ""
  dict for {region count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $region
    }
  }
  return $best
}

set region_nets {}
set entry_region {}
set point_clock {}
set trunk_nets {}
set pad_points {}

# One clock port: a gate or a copy of it in every region that holds its registers, and an entry per
# region for the port's own registers
proc build_clock {port} {
  set root_net [[$::block findBTerm $port] getNet]
  set leaves {}
  set first_point [llength $::pad_points]

  # Clock gates
  # A gate whose registers lie in several regions is cloned into each further region, so that no gated
  # net crosses a macro wall: each copy has the same enable and test enable, sits among its region's
  # registers, takes its clock from the trunk and drives the region's tree through a buffer beside it,
  # since the gate cell is weak.
  foreach iterm [clock_loads $root_net] {
    set inst [$iterm getInst]
    if {![is_gate $inst]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set home [home_region $gated]
    set groups {}
    foreach load [clock_loads $gated] {
      lassign [center_um [$load getInst]] x y
      dict lappend groups [region_of $x $y] $load
    }
    dict for {region loads} $groups {
      if {$region eq $home} {
        set gate $inst
        set output $gated
      } else {
        set gate [odb::dbInst_create $::block [$inst getMaster] [clean_name [$inst getName]]_$region]
        foreach pin [$inst getITerms] {
          set name [[$pin getMTerm] getName]
          if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
            [$gate findITerm $name] connect [$pin getNet]
          }
        }
        [$gate findITerm CLK] connect $root_net
        set output [new_net clock_[clean_name [$inst getName]]_$region]
        foreach load $loads {
          $load disconnect
          $load connect $output
        }
      }
      lassign [centroid $loads] x y
      $gate setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      $gate setPlacementStatus PLACED
      set gate_output [new_net clock_gate_[clean_name [$gate getName]]]
      set gclk [$gate findITerm GCLK]
      if {[$gclk getNet] ne "NULL"} {
        $gclk disconnect
      }
      $gclk connect $gate_output
      set gate_buffer [new_buffer $::clock_entry_buffer clock_gate_buffer_[clean_name [$gate getName]] $x $y]
      [$gate_buffer findITerm A] connect $gate_output
      [$gate_buffer findITerm X] connect $output
      lappend ::region_nets [$output getName]
      dict set ::entry_region [$gate getName] $region
      lappend ::pad_points $gate
      lappend leaves $gate
      puts [format "clock gate  %-50s %-15s %5d sinks at %7.1f %7.1f" [$gate getName] $region [llength $loads] $x $y]
    }
  }

  # Registers straight on the port's net, an entry for each region
  foreach entry [split_by_region $root_net $port ""] {
    lappend leaves $entry
    lappend ::pad_points $entry
  }
  foreach point [lrange $::pad_points $first_point end] {
    dict set ::point_clock [$point getName] $port
  }
  if {[llength [clock_loads $root_net]] != [llength $leaves]} {
    error "clock $port: [expr {[llength [clock_loads $root_net]] - [llength $leaves]}] loads left on the port net"
  }
  return $leaves
}

# Trunk: the port drives a buffer at the pin, which drives the root buffer in the W/C channel at the
# middle of the bands' heights; the root drives one tap in the channel for each band, beside its leaves,
# and each tap drives that band's entries and gates (at most the fanout limit a tap).
proc build_trunk {port leaves channel_x} {
  set port_net [[$::block findBTerm $port] getNet]
  set pin_box [[$::block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
  set pin_y [expr {min(max($pin_y, $::core_lly + 2.0), $::core_ury - 6.0)}]

  set bands {}
  foreach leaf $leaves {
    lassign [center_um $leaf] x y
    dict lappend bands [band_of $y] $leaf
  }

  set taps {}
  set tap_ys {}
  foreach band [lsort -integer [dict keys $bands]] {
    set band_leaves [dict get $bands $band]
    set chunk 0
    for {set first 0} {$first < [llength $band_leaves]} {incr first $::cts_cluster_size} {
      set members [lrange $band_leaves $first [expr {$first + $::cts_cluster_size - 1}]]
      set sum_y 0.0
      foreach leaf $members {
        set sum_y [expr {$sum_y + [lindex [center_um $leaf] 1]}]
      }
      set y [expr {$sum_y / [llength $members]}]
      set tap [new_buffer $::clock_trunk_buffer clock_tap_${port}_${band}_$chunk $channel_x $y]
      set net [new_net clock_tap_${port}_${band}_${chunk}_net]
      [$tap findITerm X] connect $net
      foreach leaf $members {
        set input [expr {[is_gate $leaf] ? "CLK" : "A"}]
        set iterm [$leaf findITerm $input]
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::trunk_nets [$net getName]
      lappend taps $tap
      lappend tap_ys $y
      incr chunk
    }
  }

  set root_y [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2.0}]
  set root [new_buffer $::clock_trunk_buffer clock_root_$port $channel_x $root_y]
  set root_net [new_net clock_root_${port}_net]
  [$root findITerm X] connect $root_net
  foreach tap $taps {
    [$tap findITerm A] connect $root_net
  }
  lappend ::trunk_nets [$root_net getName]

  set pin_buffer [new_buffer $::clock_trunk_buffer clock_pin_$port $pin_x $pin_y]
  set pin_net [new_net clock_pin_${port}_net]
  [$pin_buffer findITerm A] connect $port_net
  [$pin_buffer findITerm X] connect $pin_net
  [$root findITerm A] connect $pin_net
  lappend ::trunk_nets [$pin_net getName]
  puts [format "clock trunk %s: pin buffer at %.1f %.1f, root at %.1f %.1f, %d taps" $port $pin_x $pin_y $channel_x $root_y [llength $taps]]
}

# clk: trunk up the W/C channel
set channel_x [expr {($west_urx + $center_llx) / 2.0}]
build_trunk clk [build_clock clk] $channel_x

# ring_clk: its registers sit in the north of column W and beside the predictor band, so the trunk runs
# down the channel from the north edge in the same way
build_trunk ring_clk [build_clock ring_clk] $channel_x

# Trunk wires
# The trunk's long nets take a double-width, double-spacing rule on Metal4 and Metal5.
create_ndr -name clock_trunk -spacing $clock_trunk_ndr_spacing -width $clock_trunk_ndr_width
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
global_connect
detailed_placement

# Region trees
# Every region net and every gated net gets a tree of its own from its entry.
clock_tree_synthesis -clk_nets [join $region_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none

# Gates beside their buffers
# The tree builder moves each root buffer to the middle of its tree, which left a gate up to 400 um from
# the buffer it drives, with 0.58 ns of slew on the weak gate's output and its group the latest of clk
# on routed wires (run G9). Each gate is moved onto its buffer and legalized below.
foreach point $::pad_points {
  if {![is_gate $point]} {
    continue
  }
  foreach iterm [[[$point findITerm GCLK] getNet] getITerms] {
    set buffer [$iterm getInst]
    if {$buffer ne $point} {
      set box [$buffer getBBox]
      $point setLocation [$box xMin] [$box yMin]
    }
  }
}

split_clock_fanout $cts_cluster_size $cts_root_buffer
global_connect
detailed_placement

# Balance on placement estimates (flow/clock_balance.tcl)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

balance_clocks placement $clock_balance_rounds
