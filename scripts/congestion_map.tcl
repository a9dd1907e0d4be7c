# Global-route usage map: writes each net's route guides, and scripts/congestion_map.py bins them
# Run: BUILD_DIR=... STAGE=5_1_grt openroad -no_init -exit scripts/congestion_map.tcl

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_global_route"}]
read_stage $stage
set out_dir build/own-checks/congestion
file mkdir $out_dir
set output [open $out_dir/$stage.guides.csv w]
puts $output "net,layer,x0,y0,x1,y1,clock"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
set net_index 0
foreach net [[ord::get_db_block] getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $output [format "%d,%s,%.2f,%.2f,%.2f,%.2f,%d" $net_index [[$guide getLayer] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $clock]
    incr count
  }
  incr net_index
}
close $output
if {$count == 0} {
  error "$stage has no route guides"
}
puts "$count guides in $out_dir/$stage.guides.csv"
