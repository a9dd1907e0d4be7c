# Lanarkite-RA, revision A: the specification's limits for the flat block
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # planned size, from the first synthesis of three coders (about 12,400 cells each)

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.2              # data nets; clock nets 0.6 ns in the SDC
max_delay_ns = 8.0             # bound on clk/ring_clk crossings and asynchronous inputs

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.25]

# scan shift: both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.25]

# functional ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_block"   # FIGURE cycles_per_block from the workload run
max = 272

[[goal]]
figure = "die_area_um2"             # outline from the netlist frozen at 54% utilization: 2330 x 1800 um
max = 4194000
