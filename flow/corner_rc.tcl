# Parasitics by corner, shared by the flow stages and the own checks

# Capacitance by corner. Sign-off extracts the routed wires once, at the rules' nominal values, and gives the
# slow corner's SPEF a capacitance unit of 1.12 pF and the fast corner's 0.88 pF, with resistance unchanged.
# The flow's estimates and extractions scale capacitance by as much at each corner.
set rc_cap_scale(slow) 1.12
set rc_cap_scale(fast) 0.88
set rc_cap_scale(typ) 1.0

# The platform's layer and wire values (setRC.tcl), with each corner's capacitance scaled. Every value line of
# the file must be understood, or the stage stops.
proc set_corner_rc {} {
  set rc_file [open $::platform_dir/setRC.tcl]
  set lines [split [read $rc_file] \n]
  close $rc_file
  foreach corner $::corner_names {
    set scale $::rc_cap_scale($corner)
    set layers 0
    set wires 0
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        incr layers
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind res cap]} {
        set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
        incr wires
      } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via res]} {
        set_layer_rc -corner $corner -via $via -resistance $res
      } else {
        error "set_corner_rc: a line of setRC.tcl not understood: $line"
      }
    }
    if {$layers < 5 || $wires != 2} {
      error "set_corner_rc: $layers layer values and $wires wire values found in setRC.tcl (5 and 2 expected)"
    }
  }
}
