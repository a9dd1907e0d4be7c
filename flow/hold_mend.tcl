# Hold endpoints that repair_timing leaves (RSZ-0064)
# Their drivers often feed setup-critical functional paths too, so repair_timing will not delay them. A delay
# cell in front of the one failing load pin delays only that path. Each round puts one cell before every data
# pin of a register that still misses hold, provided the pin's setup slack can take a cell's slow-corner delay.
# Only data pins qualify: a clock pin also reports the hold slack of the paths it launches, and a delay cell
# there would move the register's clock.
# The caller defines legalize (detailed placement) and sets ::hold_mend_cell and ::hold_mend_prefix.
proc mend_hold {margin setup_floor max_rounds} {
  set total 0
  set data_pins [all_registers -data_pins]
  for {set round 0} {$round < $max_rounds} {incr round} {
    set pins {}
    foreach pin $data_pins {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold eq "INF" || $hold >= $margin} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_floor} {
        puts "hold mend: [get_full_name $pin] kept, hold $hold ns, setup $setup ns"
        continue
      }
      lappend pins [get_full_name $pin]
    }
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      set index [incr ::hold_mend_count]
      insert_buffer -buffer_cell $::hold_mend_cell -load_pins [get_pins $name] \
        -buffer_name $::hold_mend_prefix$index -net_name ${::hold_mend_prefix}net_$index
      incr total
    }
    legalize
    puts [format "hold mend round %d: %d delay cells, worst hold %.3f ns" $round [llength $pins] [sta::worst_slack -min]]
  }
  return $total
}
