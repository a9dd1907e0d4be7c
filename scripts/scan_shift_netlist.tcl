# Scan chains of a placed database, and its netlist for the shift simulation
# Run by scripts/scan_shift_sim: openroad -no_init -exit with SCAN_ODB, SCAN_OUT and optionally SCAN_CASE

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_OUT)
set chain_count 8
file mkdir $out_dir

read_db $odb_file
set block [ord::get_db_block]

# Scan data pins and scan outputs reached from a net through buffers, delay cells and inverters
proc scan_sinks {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current parity
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $parity]
        }
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {!$parity}]]
        }
      }
    }
  }
  return $found
}

# A database from before stitching has scan flops on tied scan inputs
set stitched 0
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$scan_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set stitched 1
    }
  }
  if {$stitched} {
    break
  }
}
if {!$stitched} {
  puts "no scan chains in $odb_file"
  exit 3
}

# Chains from scan_in to scan_out
set broken {}
set chain_flops {}
set chain_parity {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set parity 0
  set visited {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lassign $sink kind target
        lappend names [expr {$kind eq "port" ? $target : "[$target getName]/SCD"}]
      }
      lappend broken "chain $chain: after [llength $flops] flops the scan path reaches [llength $sinks] scan pins or ports ([join $names {, }])"
      break
    }
    lassign [lindex $sinks 0] kind target step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain: ends on $target"
      }
      break
    }
    if {[dict exists $visited [$target getName]]} {
      lappend broken "chain $chain: loops back to [$target getName]"
      break
    }
    dict set visited [$target getName] 1
    lappend flops [$target getName]
    set net [[$target findITerm Q] getNet]
  }
  dict set chain_flops $chain $flops
  dict set chain_parity $chain $parity
}

if {[llength $broken]} {
  puts [join $broken \n]
  exit 1
}

set report [open $out_dir/chains.txt w]
dict for {chain flops} $chain_flops {
  puts $report "$chain [llength $flops] [dict get $chain_parity $chain]"
  puts [format "chain %d %5d flops, first %s, last %s" $chain [llength $flops] [lindex $flops 0] [lindex $flops end]]
}
close $report
set listing [open $out_dir/chain_flops.txt w]
dict for {chain flops} $chain_flops {
  foreach flop $flops {
    puts $listing "$chain $flop"
  }
}
close $listing

# A bad case edits the netlist after the chains have been measured
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

write_verilog $out_dir/netlist.v
