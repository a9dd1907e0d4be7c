# Clock tree, SRAM clock buffers and timing repair

source flow/common.tcl
read_stage 3_place
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would put the twelve SRAM clock pins on a macro tree of their own, clocked apart from
# their registers, so we take them off the clock nets here and give each its own buffer after the tree.
set block [ord::get_db_block]
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm A_CLK]
    dict set sram_clock_nets [$inst getName] [$pin getNet]
    $pin disconnect
  }
}

# Register tree: trunk, region entries and a tree for each region
source flow/clock_tree.tcl

# Clock buffers below a net
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $buffers
}

# A leaf buffer drives register clock pins
proc drives_registers {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# One sharp buffer a macro, fed from the input of the nearest leaf buffer of its own clock so that the
# macro is clocked a little before its registers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
dict for {name net} $sram_clock_nets {
  set macro [$block findInst $name]
  set pin [$macro findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set source $net
  set best ""
  foreach buffer [tree_buffers $net] {
    if {![drives_registers $buffer]} {
      continue
    }
    # The buffer's input net takes the SRAM's buffer as one more load, within the fanout limit of 8
    if {[llength [[[$buffer findITerm A] getNet] getITerms]] > $cts_cluster_size} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set source [[$buffer findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_[regsub -all {[^A-Za-z0-9]} $name _]"]
  set output [odb::dbNet_create $block "sram_clock_[regsub -all {[^A-Za-z0-9]} $name _]"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  $pin connect $output
  set halo [expr {round(($macro_halo_y + 2.0) * $dbu)}]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - [$buffer_master getHeight]}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $name $buffer
}
global_connect
detailed_placement

# SRAM clock pins that the nearest leaf buffer's input clocks too early get pads ahead of their buffer,
# up to the registers' mean arrival less the lead that the SRAM input hold wants
pad_sram_clocks placement $sram_buffers sram

# Constraints against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Timing repair
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Insertion delay and skew of each clock at each corner, as the timer reports them over the clock pins of
# registers and SRAMs (scripts/clock_targets.tcl judges the targets)
set report [open $build_dir/reports/4_cts_clock.rpt w]
foreach corner $corner_names {
  report_clock_latency -scenes $corner > $build_dir/reports/4_cts_latency_$corner.rpt
  set latency_file [open $build_dir/reports/4_cts_latency_$corner.rpt]
  set latency [read $latency_file]
  close $latency_file
  puts $report "corner $corner\n$latency"
  puts "corner $corner\n$latency"
}

# SRAM clock pins: edge and latest arrival
set slow_pins {}
foreach name [dict keys $sram_clock_nets] {
  set pin [get_pins $name/A_CLK]
  set slew [get_property $pin slew_max]
  set line [format "%-45s A_CLK slew %.3f ns  latest arrival %.3f ns" $name $slew [get_property $pin arrival_max_rise]]
  puts $report $line
  puts $line
  if {$slew > $sram_clock_pin_slew} {
    lappend slow_pins $name
  }
}

# Hold buffers from repair_timing and their share of the cell area
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set line [format "hold buffers %d, %.0f um2, %.1f%% of the cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report $line
puts $line
close $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/4_cts_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/reports/4_cts_timing.rpt
report_worst_slack -max >> $build_dir/reports/4_cts_timing.rpt
report_worst_slack -min >> $build_dir/reports/4_cts_timing.rpt
puts "clock tree worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
if {[llength $slow_pins]} {
  error "SRAM clock pins above $sram_clock_pin_slew ns: $slow_pins"
}

global_connect
check_supplies
save_stage 4_1_cts
