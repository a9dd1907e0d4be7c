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
set setup_margin 0.0
set hold_margin 0.03
