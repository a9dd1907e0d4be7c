# Coder SRAMs that face each other in column C, as placed in a floorplan database
# Run by scripts/macro_edge_drc.py: openroad -no_init -exit with EDGE_ODB, EDGE_OUT and optionally EDGE_CASE

source flow/settings/design.tcl
source flow/settings/floorplan.tcl
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  source $::env(FLOW_OVERRIDE)
}

read_db $::env(EDGE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A bad case moves macros in the database read into memory
if {[info exists ::env(EDGE_CASE)] && $::env(EDGE_CASE) ne ""} {
  puts "case $::env(EDGE_CASE)"
  source $::env(EDGE_CASE)
}

set coder_macros {}
foreach inst [$block getInsts] {
  if {[regexp "^$coder_macro_pattern\$" [$inst getName] -> coder half]} {
    dict set coder_macros $coder $half $inst
  }
}
set coder_count [dict size $coder_macros]
if {$coder_count < 2} {
  error "$coder_count coders in [$block getName], so no coder SRAMs face each other"
}

# SB1 of each coder faces SB0 of the next one
set output [open $::env(EDGE_OUT) w]
puts $output "dbu $dbu"
for {set coder 0} {$coder < $coder_count - 1} {incr coder} {
  set next [expr {$coder + 1}]
  if {![dict exists $coder_macros $coder 1] || ![dict exists $coder_macros $next 0]} {
    error "coder $coder or $next lacks a segment buffer"
  }
  foreach inst [list [dict get $coder_macros $coder 1] [dict get $coder_macros $next 0]] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      error "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] origin_x origin_y
    puts $output "macro $coder [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
 $origin_x $origin_y [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $output
puts "wrote [expr {$coder_count - 1}] facing pairs to $::env(EDGE_OUT)"
