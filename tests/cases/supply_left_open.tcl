# Bad power input: the standard cells' supply pins are never joined to VDD and VSS
rename add_global_connection flow_add_global_connection
proc add_global_connection {args} {
  if {[lsearch -exact $args {^VDD$}] < 0 && [lsearch -exact $args {^VSS$}] < 0} {
    flow_add_global_connection {*}$args
  }
}
