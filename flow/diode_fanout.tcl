# Antenna diodes out of the fanout count

# The timer counts every input pin at the library's default fanout load of 1, antenna diodes too, and
# sign-off counts diodes as capacitance only. Counted as loads, diodes made the ECOs' repairs split nets
# that were within the limit at sign-off (fanout46156 in G7E2, fanout47997 in G8E2, fanout48004 in B8).
# The ECO sessions therefore read run-time copies of the cell Liberty, written to the build folder, in
# which the diode's pin has a fanout load of 0. Timing, capacitance and slew are unchanged.
proc diode_free_liberty {} {
  set pin_line "pin (A) \{"
  file mkdir $::build_dir/liberty
  foreach corner $::corner_names {
    set files {}
    set patched 0
    foreach lib $::liberty($corner) {
      set file [open $lib]
      set text [read $file]
      close $file
      set cell [string first "cell ($::antenna_cell) \{" $text]
      if {$cell < 0} {
        lappend files $lib
        continue
      }
      set pin [string first $pin_line $text $cell]
      set next_cell [string first "cell (" $text [expr {$cell + 1}]]
      if {$pin < 0 || ($next_cell >= 0 && $next_cell < $pin)} {
        error "diode_free_liberty: no pin A in $::antenna_cell of $lib"
      }
      set end [expr {$pin + [string length $pin_line]}]
      set copy $::build_dir/liberty/[file tail $lib]
      set file [open $copy w]
      puts -nonewline $file [string range $text 0 [expr {$end - 1}]]
      puts -nonewline $file "\n      fanout_load : 0;"
      puts -nonewline $file [string range $text $end end]
      close $file
      lappend files $copy
      incr patched
    }
    if {$patched != 1} {
      error "diode_free_liberty: $patched Liberty files of corner $corner hold $::antenna_cell (1 expected)"
    }
    set ::liberty($corner) $files
  }
}

# Nets over the fanout limit, counted from the netlist with and without diodes, beside the timer's count.
# The limit is the cell library's default_max_fanout.
proc report_fanout_counts {label} {
  set limit 8
  set with_diodes 0
  set without_diodes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
          incr diodes
        }
      }
    }
    if {$loads > $limit} {
      incr with_diodes
    }
    if {$loads - $diodes > $limit} {
      incr without_diodes
    }
  }
  set report $::build_dir/reports/fanout_[regsub -all {[^A-Za-z0-9]+} $label _].rpt
  report_check_types -max_fanout -violators > $report
  set file [open $report]
  set timer [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  puts [format "%s: fanout over %d on %d nets counting antenna diodes, %d without them; the timer reports %d pins" \
    $label $limit $with_diodes $without_diodes $timer]
}
