# Bad constraint input: an input delay on a port that the design does not have
proc read_constraints {} {
  read_sdc constraints/implementation.sdc
  set_input_delay 1.0 -clock clk [get_ports coef_strobe]
  set_dont_use $::dont_use_cells
}
