# Nets of a database and their pins (instance, pin, master, place, orientation), one net a line,
# for finding the nets that an ECO round changed (DUMP_ODB, DUMP_OUT). Used by run.sh.
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set f [open $::env(DUMP_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set s {}
  foreach it [$net getITerms] { set i [$it getInst]; if {[[$i getMaster] isFiller]} continue; lappend s [list [$i getName] [[$it getMTerm] getName] [[$i getMaster] getName] [$i getLocation] [$i getOrient]] }
  puts $f [list [$net getName] [lsort $s]]
}
close $f
