# Chains of repair buffers
# repair_timing can string dozens of single-load rebuffer cells in one spot on a path and then stop on it
# (run R3: 51 buf_1 in 20 um, 6 ns of a 9.6 ns path). Every rebuffer cell that drives only another
# rebuffer cell, or is driven by one whose only load it is, is taken out again.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        lappend chained $inst [lindex $loads 0]
      }
    }
  }
  set names [lsort -unique [lmap inst $chained {$inst getName}]]
  puts "buffer chains: [llength $names] rebuffer cells in chains"

  # remove_buffers with no argument strips every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}[lmap name $names {get_cells -quiet $name}]
  }
  return [llength $names]
}
