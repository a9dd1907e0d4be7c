# Clock tree

set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# Clock nets route on Metal4 and Metal5, and the tree is built for that wire
set clock_wire_layer Metal4

# SRAM clock pins
set sram_clock_buffer sg13g2_buf_8
set sram_clock_pin_slew 0.5
# Lead of the SRAM clock pins over the registers' mean arrival at the slow corner
set sram_clock_lead 0.15

# Targets
set max_insertion_delay 3.0
set max_skew 0.6

# Clock structure (flow/clock_tree.tcl)
# Trunk and entry buffers are the strongest clock buffer; pads are the smallest, and one adds about
# 0.14 ns at the slow corner.
set clock_trunk_buffer sg13g2_buf_16
set clock_entry_buffer sg13g2_buf_16
set clock_pad_buffer sg13g2_buf_4
set clock_pad_delay 0.14
set clock_pad_max 12
set clock_balance_rounds 4
# Leaf pads on the first global route: 0.2 ns under the skew limit, for extraction and revision B's loads
set clock_leaf_aim 0.40
set clock_pad_share 0.8
set clock_trunk_ndr_width {Metal4 0.4 Metal5 0.4}
set clock_trunk_ndr_spacing {Metal4 0.42 Metal5 0.42}
