# Shared setup of the openroad stages

source flow/settings/design.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

proc read_liberty_corners {} {
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib $::liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

source flow/corner_rc.tcl

proc read_stage {name} {
  read_liberty_corners
  read_db $::build_dir/$name.odb
  set_corner_rc
}

proc read_constraints {} {
  read_sdc constraints/implementation.sdc
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# Stop on an endpoint, input or clock that the constraints leave out
proc check_constraints {} {
  with_output_to_variable found {
    check_setup -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -generated_clocks -loops
  }

  # check_setup passes over output ports, so each one with a path must also have a required time
  foreach port [all_outputs] {
    foreach path_end [find_timing_paths -to $port -unconstrained -path_delay max] {
      if {[$path_end is_unconstrained]} {
        append found "unconstrained output [get_name $port]\n"
      }
    }
  }
  if {[string trim $found] ne ""} {
    puts $found
    error "constraints leave part of the design untimed"
  }
}

# Stop on a cell whose supply pin is on no net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# A run may override any setting or step, for a study or a check's bad case
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  source $::env(FLOW_OVERRIDE)
}
