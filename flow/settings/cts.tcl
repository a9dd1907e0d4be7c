# Clock tree

set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# Clock nets route on Metal4 and Metal5, and the tree is built for that wire
set clock_wire_layer Metal4

# SRAM clock pins
set sram_clock_buffer sg13g2_buf_8
set sram_clock_pin_slew 0.5

# Targets
set max_insertion_delay 3.0
set max_skew 0.6
