# Placement

# Density cap near 65%, which binds in the coder strips of column C
set place_density 0.65

# Scan chains by clock: 0 to 6 on clk, 7 on ring_clk, ordered along bands of this height
set scan_chains {
  clk      {0 1 2 3 4 5 6}
  ring_clk {7}
}
set scan_band_height 40.0

# Repair margins
# Setup reads about 0.6 ns worse on global-route wires than on placement estimates, so placement and the
# tree repair towards a margin, and the repair on global-route wires towards a small one.
set setup_margin 0.2
set route_setup_margin 0.05
set hold_margin 0.03
# Placement estimates miss the detours round the macros (run G4 read 3.1 ns slews on global-route wires
# where placement read them in limit), so electrical repair at placement keeps a margin
set slew_margin 20
set cap_margin 20

# Hold endpoints left by repair_timing get a delay cell in front of their pin, in rounds, where the pin's
# setup slack exceeds the floor (the cell takes about 0.5 ns at the slow corner)
set hold_mend_cell sg13g2_dlygate4sd3_1
set hold_mend_setup_floor 1.0
set hold_mend_rounds 8

# Setup slack that the shift-mode hold repair keeps (flow/shift_hold.tcl); shift runs at 25 MHz
set shift_setup_margin 1.0
