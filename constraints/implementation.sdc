# lanarkite_ra, implementation constraints with scan enable free

source constraints/func.sdc

# Test inputs
# The flow repairs shift paths at the functional period, so scan_en is left free here and timed from clk
# like the other south inputs. test_mode keeps func.sdc's case analysis: it is a constant in both sign-off
# modes (0 in func, 1 in shift), so no path starts at it, and the shift-mode hold stage sees its value 1.
unset_case_analysis [get_ports scan_en]
set test_inputs [get_ports scan_en]
set_input_delay {*}$clk_outside -max 3.8 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_input_delay {*}$ring_outside -max 3.8 -add_delay $test_inputs
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_inputs
# Each domain takes the test inputs on its own shift clock, so the clk timing of these inputs does not
# apply to ring_clk flops.
set_false_path -from [get_clocks clk] -through $test_inputs -to [get_clocks ring_clk]
# Nor the ring_clk timing to clk flops.
set_false_path -from [get_clocks ring_clk] -through $test_inputs -to [get_clocks clk]
