# lanarkite_ra, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test inputs
# Test mode holds the reset synchronizers in bypass for the whole test, and scan_en stays free so that
# both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports pkt_*]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.2 [current_design]
set_max_transition 0.6 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl

# clk: south test ports and scan chains 0 to 6
set clk_outside [at_mean_arrival clk]
set clk_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

# clk: west coefficient stream
set coef_inputs [get_ports {coef_valid coef_data[*] coef_desc[*] coef_last}]
set_input_delay {*}$clk_outside -max 10.0 $coef_inputs
set_input_delay {*}$clk_outside -min 0.0 $coef_inputs
set_output_delay {*}$clk_outside -max 10.0 [get_ports coef_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports coef_ready]

# clk: east packet stream
set_input_delay {*}$clk_outside -max 10.0 [get_ports pkt_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports pkt_ready]
set pkt_outputs [get_ports {pkt_valid pkt_data[*] pkt_last pkt_header pkt_bytes[*] pkt_restart}]
set_output_delay {*}$clk_outside -max 10.0 $pkt_outputs
set_output_delay {*}$clk_outside -min 0.0 $pkt_outputs

# ring_clk: south test ports and scan chain 7
set ring_outside [at_mean_arrival ring_clk]
set ring_test_inputs [get_ports {ring_rst_n scan_in[7]}]
set_input_delay {*}$ring_outside -max 10.0 $ring_test_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_test_inputs
set_input_delay {*}$ring_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Crossings between clk and ring_clk
# Both crossings are request/acknowledge handshakes through two-flop synchronizers with the data held
# until acknowledged, so each path only needs a bound below one period of clk, the faster clock.
# The bounds name the registers of each clock, not the clocks: scan_en and rst_n are test inputs timed
# against both shift clocks, which the tester runs from one 25 MHz source, so their paths into either
# domain keep the ordinary 40 ns shift relation and their hold checks. Bounded by clock, scan_en's
# 10 ns budget alone broke the 8 ns crossing bound at 11,737 scan flops (run G6).
set clk_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from $clk_registers -to $ring_registers
# Same handshakes in the other direction.
set_max_delay 8.0 -ignore_clock_latency -from $ring_registers -to $clk_registers
# Held data and synchronizer inputs have no hold relation between the asynchronous clocks.
set_false_path -hold -from $clk_registers -to $ring_registers
# Same in the other direction.
set_false_path -hold -from $ring_registers -to $clk_registers
