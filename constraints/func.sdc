# lanarkite_ra, functional mode

# Clocks
create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test inputs
# Scan and test mode are off in functional operation, which also selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports pkt_*]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.2 [current_design]
set_max_transition 0.6 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl

# clk: west coefficient stream
set clk_outside [at_mean_arrival clk]
set coef_inputs [get_ports {coef_valid coef_data[*] coef_desc[*] coef_last}]
set_input_delay {*}$clk_outside -max 3.8 $coef_inputs
set_input_delay {*}$clk_outside -min 0.0 $coef_inputs
set_output_delay {*}$clk_outside -max 3.8 [get_ports coef_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports coef_ready]

# clk: east packet stream
set_input_delay {*}$clk_outside -max 4.2 [get_ports pkt_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports pkt_ready]
set pkt_outputs [get_ports {pkt_valid pkt_data[*] pkt_last pkt_header pkt_bytes[*] pkt_restart}]
set_output_delay {*}$clk_outside -max 4.2 $pkt_outputs
set_output_delay {*}$clk_outside -min 0.0 $pkt_outputs

# clk: scan chains 0 to 6
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.8 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 3.8 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

# ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# ring_clk: scan chain 7
set_input_delay {*}$ring_outside -max 3.8 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 3.8 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and ring_rst_n change at any time and reach only the first stage of their reset synchronizer.
# The zero input delay only gives the timer a start point, and the bound below replaces the clock relation.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
# Bound on the asynchronous reset wires to their synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Both crossings are request/acknowledge handshakes through two-flop synchronizers with the data held
# until acknowledged, so each path only needs a bound below one period of clk, the faster clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same handshakes in the other direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held data and synchronizer inputs have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
