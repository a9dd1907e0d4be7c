# Clock tree, utilization, hold-cell and ECO targets of a database after the clock tree
# Run from the project root: openroad -no_init -exit scripts/clock_targets.tcl

source flow/settings/design.tcl
source flow/settings/cts.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_top"}]
set out_dir build/own-checks/clock_targets
file mkdir $out_dir

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Targets
set max_insertion_ns [expr {3.0 - [setting TARGETS_INSERTION_MARGIN_NS 0.0]}]
set max_skew_ns [expr {0.6 - [setting TARGETS_SKEW_MARGIN_NS 0.0]}]
set max_hold_share_pct 10.0
set max_eco_pct 4.0
set freeze_utilization_pct 54.0
set macro_clock_pins 12
set revision [setting TARGETS_REVISION A]

set failures 0
proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}
proc judge {name ok detail} {
  puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Database, the latest stage unless TARGETS_ODB names one, read from a copy since the flow may rewrite its own
set odb_file [setting TARGETS_ODB ""]
if {$odb_file eq ""} {
  foreach stage {7_final 6_route 5_global_route 4_cts} {
    if {[file exists $build_dir/$stage.odb]} {
      set odb_file $build_dir/$stage.odb
      break
    }
  }
}
if {$odb_file eq "" || ![file exists $odb_file]} {
  puts "FAIL database: no database after the clock tree in $build_dir"
  exit 1
}
puts "database $odb_file"
file copy -force $odb_file $out_dir/design.odb

define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A bad case may tighten a target or edit the copy in memory
set case_file [setting TARGETS_CASE ""]
if {$case_file ne ""} {
  puts "case $case_file"
  source $case_file
}

# Areas
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_dlygate* [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization, fixed at RTL freeze, so only reported here
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure utilization_pct [format %.1f $utilization]
puts [format "INFO utilization_pct standard cells %.0f um2 and macros %.0f um2 over a core of %.0f um2, %.0f%% at RTL freeze" \
  $cell_area $macro_area $core_area $freeze_utilization_pct]

# Hold cells
set hold_share [expr {100.0 * $hold_area / $cell_area}]
figure hold_cell_share_pct [format %.2f $hold_share]
set detail [format "%d delay cells and hold buffers, %.0f um2 of %.0f um2 (target under %.0f%% in revision B)" \
  $hold_count $hold_area $cell_area $max_hold_share_pct]
if {$revision eq "B"} {
  judge hold_cell_share_pct [expr {$hold_share < $max_hold_share_pct}] $detail
} else {
  puts "INFO hold_cell_share_pct $detail"
}

# ECO footprint against the start database in TARGETS_BASE
set base_file [setting TARGETS_BASE ""]
if {$base_file ne ""} {
  file copy -force $base_file $out_dir/base.odb
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $out_dir/base.odb
  set base_masters {}
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set base_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set added 0
  set resized 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $base_masters $name]} {
      incr added
    } else {
      incr kept
      if {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
      }
    }
  }
  set removed [expr {[dict size $base_masters] - $kept}]
  set eco_pct [expr {100.0 * ($added + $removed + $resized) / [dict size $base_masters]}]
  figure eco_cells_added $added
  figure eco_cells_removed $removed
  figure eco_cells_resized $resized
  figure eco_changed_pct [format %.2f $eco_pct]
  judge eco_changed_pct [expr {$eco_pct <= $max_eco_pct}] \
    [format "%d of %d instances of %s (target %.0f%%)" [expr {$added + $removed + $resized}] \
      [dict size $base_masters] $base_file $max_eco_pct]
}

# Timing views
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source flow/corner_rc.tcl
set_corner_rc
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The extraction reaches the timer only through a SPEF, one for each corner with sign-off's capacitance
  # scaling (flow/corner_rc.tcl). Each adjust_rc scales the extraction as it came.
  foreach corner $corner_names {
    adjust_rc -res_factor 1.0 -cc_factor $rc_cap_scale($corner) -gndc_factor $rc_cap_scale($corner)
    write_spef $out_dir/design_$corner.spef
  }
  foreach corner $corner_names {
    read_spef -corner $corner $out_dir/design_$corner.spef
  }
} elseif {[setting TARGETS_PARASITICS placement] eq "global_routing"} {
  # A global-route database is judged on its guides, against targets tightened by TARGETS_MARGIN_NS
  estimate_parasitics -global_routing
  puts "parasitics from the global route"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "parasitics from placement estimates"
}

# Insertion delay and skew are properties of the tree, so the OCV derates of the timing checks are
# taken off and each sink's rising clock arrival is read at every corner.
unset_timing_derate
sta::find_timing 1

# Registers, without clock gates, and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {![string match *gcp* $cell] && $cell ni $sram_masters} {
    lappend sinks $pin
  }
}
set macro_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
    lappend sinks [get_pins [$inst getName]/A_CLK]
    incr macro_pins
  }
}

set arrivals {}
set unclocked 0
foreach pin $sinks {
  set found 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      dict lappend arrivals [list $clock $corner] [$path arrival]
      set found 1
    }
  }
  $paths finish
  if {!$found} {
    incr unclocked
  }
}

judge macro_clock_pins [expr {$macro_pins == $macro_clock_pins}] "$macro_pins SRAM clock pins among the sinks"
judge clocked_sinks [expr {$unclocked == 0}] "[llength $sinks] sinks, $unclocked without a rising propagated clock"
foreach clock {clk ring_clk} {
  foreach corner $corner_names {
    if {![dict exists $arrivals [list $clock $corner]]} {
      judge ${clock}_tree_$corner 0 "no propagated clock arrivals"
      continue
    }
    set times [dict get $arrivals [list $clock $corner]]
    set earliest [expr {[tcl::mathfunc::min {*}$times] * 1e9}]
    set latest [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
    set skew [expr {$latest - $earliest}]
    figure ${clock}_insertion_${corner}_ns [format %.3f $latest]
    figure ${clock}_skew_${corner}_ns [format %.3f $skew]
    figure ${clock}_mean_${corner}_ns [format %.3f [expr {[tcl::mathop::+ {*}$times] * 1e9 / [llength $times]}]]
    judge ${clock}_insertion_${corner}_ns [expr {$latest <= $max_insertion_ns}] \
      [format "%d sinks, %.3f to %.3f ns (target %.1f ns)" [llength $times] $earliest $latest $max_insertion_ns]
    judge ${clock}_skew_${corner}_ns [expr {$skew <= $max_skew_ns}] \
      [format "(target %.2f ns)" $max_skew_ns]
  }
}

puts "CLOCK TARGETS [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
