# Routing

set min_routing_layer Metal2
set max_routing_layer Metal5
set min_clock_layer Metal4

# Global-route capacity kept back on each layer
# Metal2 and Metal3 hold most pin access, so they keep the largest share back for the detailed router.
# With 0.5, 0.35, 0.1 and 0.1, G5's detailed route began at 43,876 violations and took 2 h 09 min.
# 0.65, 0.5, 0.15 and 0.15 moved a fifth of Metal2's demand up and still routed without overflow on the
# 200 um channel (study GX5: 7.93 m of wire against 7.33 m, first-route setup -6.31 ns against -5.13).
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell sg13g2_antennanp
set detail_route_iterations 64
set antenna_passes 3
# Antenna repair aims this many percent under the ratio: G6E left 2 nets over the limit after three rounds
set antenna_ratio_margin 10
