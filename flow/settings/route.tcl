# Routing

set min_routing_layer Metal2
set max_routing_layer Metal5
set min_clock_layer Metal4

# Global-route capacity kept back on each layer
# Metal2 and Metal3 hold most pin access, so they keep the largest share back for the detailed router.
set layer_adjustments {
  Metal2 0.5
  Metal3 0.35
  Metal4 0.1
  Metal5 0.1
}

set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell sg13g2_antennanp
set detail_route_iterations 64
set antenna_passes 3
