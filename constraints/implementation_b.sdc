# lanarkite_ra revision B, implementation constraints with the test inputs free

source constraints/implementation.sdc

# Revision B targets
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
set_max_transition 0.6 -clock_path [all_clocks]
