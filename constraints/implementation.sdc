# lanarkite_ra, implementation constraints with scan enable free

source constraints/func.sdc

# Test inputs
# The flow repairs shift paths at the functional period, so scan_en is left free here and timed from clk.
# test_mode keeps func.sdc's case analysis: it is a constant in both sign-off modes (0 in func, 1 in
# shift), so no path starts at it, and the shift-mode hold stage sees its value 1.
# scan_en is timed only in shift mode, with 30 ns from the port (10 ns input delay at 25 MHz). Its max
# input delay here is 0 rather than the south inputs' 3.8 ns: with 3.8 ns its tree to 12,000 scan enables
# missed by up to 1.5 ns at placement (G12, R3), a limit that no sign-off mode sets.
unset_case_analysis [get_ports scan_en]
set test_inputs [get_ports scan_en]
set_input_delay {*}$clk_outside -max 0.0 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_input_delay {*}$ring_outside -max 0.0 -add_delay $test_inputs
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_inputs
# Each domain takes the test inputs on its own shift clock, so the clk timing of these inputs does not
# apply to ring_clk flops.
set_false_path -from [get_clocks clk] -through $test_inputs -to [get_clocks ring_clk]
# Nor the ring_clk timing to clk flops.
set_false_path -from [get_clocks ring_clk] -through $test_inputs -to [get_clocks clk]
