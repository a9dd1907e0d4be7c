# Extract a stage's routed wires into a SPEF, in a session of its own (EXTRACT_STAGE, EXTRACT_SPEF)
# Extraction changes the router's patches in the database, so the session that extracts never routes or
# saves afterwards.

source flow/common.tcl
read_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
