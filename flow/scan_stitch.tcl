# Scan stitch by location

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# Scan flops by clock domain
set flops_by_clock {}
foreach inst [$block getInsts] {
  set scan_in_pin [$inst findITerm SCD]
  if {$scan_in_pin eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops_by_clock $root $inst
}

# Order along horizontal bands, alternating direction, so that neighbours in a chain sit close together
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_report {}

dict for {clock chains} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on $clock"
  }
  set flops [serpentine [dict get $flops_by_clock $clock] $band]
  set total [llength $flops]
  set count [llength $chains]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set chain [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $chain $last] getName]]} {
      set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
      incr last -1
    }

    set chain_id [lindex $chains $index]
    set previous [[$block findBTerm "scan_in\[$chain_id\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
        $output connect $previous
      }
    }

    # The RTL ties the scan outputs low, so the port moves from the tie net to the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain_id\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    lappend chain_report [format "chain %d %-8s %5d flops, last %s" $chain_id $clock [llength $chain] [[lindex $chain end] getName]]
  }
}

dict for {clock flops} $flops_by_clock {
  if {![dict exists $scan_chains $clock]} {
    error "[llength $flops] scan flops on $clock have no chain"
  }
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report [join $chain_report \n]
close $report
puts [join $chain_report \n]
