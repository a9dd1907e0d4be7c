# Setup guard band of revision C's repairs on the endpoints behind the patch's cells (ECO_SETUP_GUARD=1 in
# flow/eco_c.tcl and in C's rounds of flow/eco_b.tcl, which the Makefile sets for C)
#
# A repair round times the nets that it changes by placement estimates, and the router then makes them
# slower: in run C9 the second round ended at +0.023 ns on estimates and its route read -1.285 ns, the third
# +0.004 and -0.773 ns, all on the patch's cones; nets of those cones routed with up to five times their
# estimated wire capacitance. Every register whose data pins lie in the fan-out of a cell that B's final
# database does not hold gets the functional setup uncertainty plus eco_c_setup_guard_ns at its clock pin,
# so that the repairs leave those paths that much slack on estimates. B's own paths keep B's uncertainty,
# and the guard is never part of what a round reads before it repairs or of sign-off. A clock pin's
# uncertainty holds for the clock network after it, so only registers' own clock pins get it. The guard does
# not reach routes that run 3 to 5 times their length: run C10 (with ECO_C_COMPACT) ended its second round
# at +0.007 ns with it and routed at -3.640 ns (runs/revc_fourth_eco.rst).

set eco_c_setup_guard_ns 0.4

# The functional setup uncertainty, read from the constraints that set it
proc functional_setup_uncertainty {} {
  set file [open constraints/func.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text - value]} {
    error "constraints/func.sdc sets no setup uncertainty on all clocks"
  }
  return $value
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# new_cells: odb instances that B's final database lacks. The registers behind them are found by a walk of
# the netlist from their outputs through combinational cells, which stops at registers and macros and never
# follows a clock net. Returns the number of guarded registers.
proc guard_patch_endpoints {new_cells guard} {
  set pending {}
  set seen {}
  foreach inst $new_cells {
    lappend pending $inst
    dict set seen [$inst getName] 1
  }
  set registers {}
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        set master [$other getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          # a clock pin's uncertainty holds for every pin of the clock network after it, so a clock gate,
          # which drives a clock net, gets none
          if {[[$load getMTerm] getName] ne "CLK" && [$other findITerm CLK] ne "NULL" && ![drives_clock $other]} {
            dict set registers [$other getName] [$other findITerm CLK]
          }
          continue
        }
        if {![dict exists $seen [$other getName]]} {
          dict set seen [$other getName] 1
          lappend pending $other
        }
      }
    }
  }
  if {![dict size $registers]} {
    error "setup guard: no register lies behind the [llength $new_cells] new cells"
  }
  set clock_pins {}
  dict for {name iterm} $registers {
    lappend clock_pins {*}[get_pins [$iterm getName]]
  }
  if {[llength $clock_pins] != [dict size $registers]} {
    error "setup guard: [llength $clock_pins] clock pins found for [dict size $registers] registers"
  }
  set value [expr {[functional_setup_uncertainty] + $guard}]
  set_clock_uncertainty -setup $value $clock_pins
  puts [format "setup guard: %d registers behind %d new cells (%d cells walked) timed with %.3f ns of setup uncertainty (%.3f ns more)" \
    [dict size $registers] [llength $new_cells] [dict size $seen] $value $guard]
  return [dict size $registers]
}
