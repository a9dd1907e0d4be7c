# Bad constraint input: the packet valid output loses its output delay
proc read_constraints {} {
  read_sdc constraints/implementation.sdc
  unset_output_delay -clock clk [get_ports pkt_valid]
  set_dont_use $::dont_use_cells
}
