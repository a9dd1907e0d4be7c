# Bad scan input: the first new flop of revision C is taken out of its chain, whose length was measured with it
set changed [open build/lanarkite_ra_c/eco/changed.txt]
set register ""
foreach line [split [read $changed] \n] {
  if {[regexp {^added D:(\S+)$} $line -> register]} {
    break
  }
}
close $changed
if {$register eq ""} {
  error "no new register in build/lanarkite_ra_c/eco/changed.txt"
}
set flop ""
dict for {chain flops} $chain_flops {
  foreach name $flops {
    if {[string map {\\ {}} [lindex [split $name {$}] 0]] eq $register} {
      set flop [$block findInst $name]
    }
  }
}
if {$flop eq ""} {
  error "new register $register is on no chain"
}
set scan_net [[$flop findITerm SCD] getNet]
foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
puts "case: [$flop getName] bypassed"
