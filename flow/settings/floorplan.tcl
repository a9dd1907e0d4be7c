# Outline
# Sized from the first synthesis of the full RTL: 1.25 mm2 of cells after scan replacement and
# 0.97 mm2 of SRAMs fill 54% of a 2310 by 1780 um core.
set die_width 2330.0
set die_height 1800.0
set core_margin 10.0

# Columns from west to east, with the SRAM width as the column width
set column_width 784.48
# The channel between columns W and C carries the quad broadcast and the predictor's thresholds past
# IB1, and after repair it overflowed beside IB1's south edge at 80 um (runs/global_route.rst). At 120 um
# (run G5) it had no overflow, but the clock nets, held to Metal4 for their vertical runs, found it full
# beside the coder macro walls and detoured round them: clk insertion 2.581 to 4.046 ns on global-route
# wires. At 200 um (study GX3, runs/first_full_pass.rst) that fell to 2.152 to 3.225 ns and the worst hold
# before repair from -0.989 to -0.434 ns; column E gives up the 80 um.
set channel_width 200.0

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42

# Column W heights: bands between macros that face each other, and gaps between pinless edges
# The input band holds both input halves' pin rows, the capture and broadcast registers and the
# histograms, and the predictor band holds MD's pins and the threshold pipeline. At 100 and 70 um they
# overflowed global routing by 4,220 (runs/global_route.rst).
set input_band 220.0
set predictor_band 160.0
set header_band 120.0
set stack_gap 20.0

# Column C: gap between the segment buffers of neighbouring coders
# Abutted, their pinless edges put the macros' own Metal2 and N-well shapes within M2.b and NW.b1 of each
# other (2,576 and 516 markers from the kit's deck on run G6F). The gap holds no rows.
set coder_stack_gap 20.0

# Soft placement blockage over the W/C channel wherever macros face each other across it, from the
# lower wall's keep-out to the upper one's: global placement leaves it to the trunk and the wires, while
# clock and repair buffers may still be legalized there. In runs G3 and G4 the placer filled that channel
# beside IB1 and the route overflowed there.
set channel_soft_blockage 1

# Keep-out around each macro, wider above and below where the pins are
set macro_halo_x 10.0
set macro_halo_y 15.0

# Macro roles
# Each entry is role, instance path, orientation; the floorplan script places them by role.
set macro_roles {
  ib0 u_input_buffer.u_ib0.u_macro R0
  ib1 u_input_buffer.u_ib1.u_macro MX
  md  u_rate_predictor.u_md.u_macro MX
  ps0 u_packet_builder.u_ps0.u_macro MX
  ps1 u_packet_builder.u_ps1.u_macro MX
  hb  u_packet_builder.u_hb.u_macro R0
}
# The database may keep the netlist's escapes on the generate index
set coder_macro_pattern {gen_coder\\?\[(\d+)\\?\]\.u_coder\.u_sb([01])\.u_macro}
set coder_orientation(0) R0
set coder_orientation(1) MX

# Pins by edge
set pin_edges {
  west  {coef_valid coef_ready coef_data* coef_desc* coef_last}
  east  {pkt_valid pkt_ready pkt_data* pkt_last pkt_header pkt_bytes* pkt_restart}
  north {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3

# Power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 20.0
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 50.0
