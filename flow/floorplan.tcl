# Floorplan: outline, rows, tracks, pins and macros

source flow/common.tcl
read_liberty_corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints
check_constraints

# Outline and rows
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Synthesis buffers
# We drop ABC's buffers here and let repair_design buffer the placed netlist instead.
remove_buffers

# Column edges
set west_x $core_llx
set west_channel_x [expr {$west_x + $column_width}]
set center_x [expr {$west_channel_x + $channel_width}]
set mid_y [expr {($core_lly + $core_ury) / 2.0}]

# Macros by role
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    dict set macros [$inst getName] $inst
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc put_macro {inst x y orientation} {
  set x [expr {round($x / $::track_pitch_x) * $::track_pitch_x}]
  set y [expr {round($y * 200.0) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  dict set ::placed_macros [$inst getName] [list $x $y $orientation]
}

set role_inst {}
foreach {role name orientation} $macro_roles {
  if {![dict exists $macros $name]} {
    error "macro $role ($name) is not in the netlist"
  }
  dict set role_inst $role [dict get $macros $name]
  dict set role_orientation $role $orientation
}
lassign [macro_size [dict get $role_inst ib0]] ib_width ib_height
lassign [macro_size [dict get $role_inst md]] md_width md_height
lassign [macro_size [dict get $role_inst ps0]] ps_width ps_height
lassign [macro_size [dict get $role_inst hb]] hb_width hb_height

# Column W: input tile at mid-height with the predictor band and MD below it
set ib1_y [expr {$mid_y - $input_band / 2.0 - $ib_height}]
set ib0_y [expr {$mid_y + $input_band / 2.0}]
set md_y [expr {$ib1_y - $predictor_band - $md_height}]
put_macro [dict get $role_inst ib1] $west_x $ib1_y [dict get $role_orientation ib1]
put_macro [dict get $role_inst ib0] $west_x $ib0_y [dict get $role_orientation ib0]
put_macro [dict get $role_inst md] [expr {$west_channel_x - $md_width}] $md_y [dict get $role_orientation md]

# Column W: header stack above the input tile, PS1 and HB facing the header band
set ps1_y [expr {$ib0_y + $ib_height + $stack_gap}]
set hb_y [expr {$ps1_y + $ps_height + $header_band}]
set ps0_y [expr {$hb_y + $hb_height + $stack_gap}]
put_macro [dict get $role_inst ps1] $west_x $ps1_y [dict get $role_orientation ps1]
put_macro [dict get $role_inst hb] $west_x $hb_y [dict get $role_orientation hb]
put_macro [dict get $role_inst ps0] $west_x $ps0_y [dict get $role_orientation ps0]
if {$ps0_y + $ps_height > $core_ury} {
  error "column W stack ends [expr {$ps0_y + $ps_height - $core_ury}] um above the core"
}

# Column C: one tile per coder from north to south, back to back
set coder_macros {}
dict for {name inst} $macros {
  if {[regexp "^$coder_macro_pattern\$" $name -> coder half]} {
    dict set coder_macros $coder $half $inst
  }
}
set coder_count [dict size $coder_macros]
set tile_height [expr {($core_ury - $core_lly) / double($coder_count)}]
for {set coder 0} {$coder < $coder_count} {incr coder} {
  if {![dict exists $coder_macros $coder 0] || ![dict exists $coder_macros $coder 1]} {
    error "coder $coder lacks a segment buffer"
  }
  set tile_top [expr {$core_ury - $coder * $tile_height}]
  set tile_bottom [expr {$tile_top - $tile_height}]
  if {$coder > 0} {
    set tile_top [expr {$tile_top - $coder_stack_gap / 2.0}]
  }
  if {$coder < $coder_count - 1} {
    set tile_bottom [expr {$tile_bottom + $coder_stack_gap / 2.0}]
  }
  set sb0 [dict get $coder_macros $coder 0]
  set sb1 [dict get $coder_macros $coder 1]
  lassign [macro_size $sb0] sb_width sb_height
  put_macro $sb0 $center_x [expr {$tile_top - $sb_height}] $coder_orientation(0)
  put_macro $sb1 $center_x $tile_bottom $coder_orientation(1)
}

# Macro legality: every macro placed, inside the core, upright and clear of the others
if {[dict size $placed_macros] != [dict size $macros]} {
  error "[expr {[dict size $macros] - [dict size $placed_macros]}] macros have no place in the floorplan"
}
set macro_insts [dict values $macros]
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macro [$inst getName] is in [$inst getOrient], not R0 or MX"
  }
  foreach other $macro_insts {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Soft blockages over the W/C channel where a column W macro and a column C macro face each other
# The channel is the only vertical passage past IB0, IB1 and MD, so each blockage spans both walls and
# their keep-outs. Covering only the span where the walls overlap, run W0 placed 965 cells in the rest of
# the passage beside IB1, its vertical tracks filled, and nets there detoured by 1 to 1.5 mm.
if {$channel_soft_blockage} {
  set west_spans {}
  set center_spans {}
  foreach inst $macro_insts {
    set box [$inst getBBox]
    set span [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[$box xMax] / double($dbu) <= $west_channel_x + 0.5 && [$box xMax] / double($dbu) >= $west_channel_x - 1.0} {
      lappend west_spans $span
    } elseif {abs([$box xMin] / double($dbu) - $center_x) < 1.0} {
      lappend center_spans $span
    }
  }
  set soft_count 0
  foreach west $west_spans {
    foreach center $center_spans {
      set low [expr {max([lindex $west 0], [lindex $center 0])}]
      set high [expr {min([lindex $west 1], [lindex $center 1])}]
      if {$high > $low} {
        set low [expr {min([lindex $west 0], [lindex $center 0]) - $macro_halo_y}]
        set high [expr {max([lindex $west 1], [lindex $center 1]) + $macro_halo_y}]
        create_blockage -region [list $west_channel_x $low $center_x $high] -soft
        puts [format "soft blockage x %.1f to %.1f, y %.1f to %.1f" $west_channel_x $center_x $low $high]
        incr soft_count
      }
    }
  }
  if {$soft_count == 0} {
    error "no macros face each other across the W/C channel, so no soft blockage was made"
  }
}

# Rows under the macros and their keep-outs
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins
proc edge_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set clk_x [expr {round(($west_channel_x + $channel_width / 2.0) / $track_pitch_x) * $track_pitch_x}]
place_pin -pin_name clk -layer $vertical_pin_layer -location [list $clk_x 0] -pin_size {0.3 2.0} -force_to_die_boundary
set edge_regions [dict create \
  west left:$ib1_y-[expr {$ib0_y + $ib_height}] \
  east right:[expr {$mid_y - 150}]-[expr {$mid_y + 150}] \
  north top:$west_x-$west_channel_x \
  south bottom:[expr {$west_channel_x - 300}]-[expr {$center_x + 300}]]
dict for {edge patterns} $pin_edges {
  set names [lsearch -all -inline -not -exact [edge_pins $patterns] clk]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region [dict get $edge_regions $edge]
  }
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2

save_stage 2_1_floorplan
