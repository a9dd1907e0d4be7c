# Global placement, scan stitch, repair and legalization

source flow/common.tcl
read_stage 2_3_pdn
read_constraints

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains on the placed flops, then placement again with the chain nets
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
check_constraints

# Tie cells next to their loads
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# Clock gate enables
# A gate takes its clock well ahead of the registers that launch its enable, and the enable cones read
# the domain's reset, which fans out to every register. Each high-fanout net in an enable cone therefore
# gives the cone's pins a driver of their own, so that repair_design buffers them apart from the rest.
set block [ord::get_db_block]
set cone_pins {}
foreach inst [$block getInsts] {
  set gate_pin [$inst findITerm GATE]
  if {$gate_pin eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set pending [list $gate_pin 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending pin depth]
    set net [$pin getNet]
    set key [[$pin getInst] getName]/[[$pin getMTerm] getName]
    if {$net eq "NULL" || [dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    dict lappend cone_pins [$net getName] $pin
    if {$depth >= $gate_enable_cone_depth} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {![$driver isOutputSignal] || [$cell findITerm CLK] ne "NULL" || [[$cell getMaster] isBlock]} {
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input [expr {$depth + 1}]
        }
      }
    }
  }
}
set split_count 0
set buffer_master [[ord::get_db] findMaster $gate_enable_buffer]
dict for {name pins} $cone_pins {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < $gate_enable_fanout} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pins [lsort -unique $pins]
  set buffer [odb::dbInst_create $block $buffer_master gate_enable_buffer_$split_count]
  set output [odb::dbNet_create $block gate_enable_net_$split_count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock gate enables: [llength $pins] pins of $name ([llength [$net getITerms]] pins) on their own driver"
  incr split_count
}
global_connect

# Electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Legalization, and repair again for the wires that it lengthened
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
set report_file $build_dir/reports/3_place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $report_file
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
puts "placed worst setup slack [format %.3f [sta::worst_slack -max]] ns"

global_connect
check_supplies
save_stage 3_place
