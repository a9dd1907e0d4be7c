# Extract a database's routed wires into a SPEF for each corner (EXTRACT_ODB, EXTRACT_PREFIX)
# Extraction changes the router's patches in the database, so this session never routes or saves.

source flow/common.tcl
read_liberty_corners
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The rules file has one nominal model. Sign-off extracts the slow corner at maximum and the fast one at
# minimum RC, about 11% either side of nominal, so the nominal extraction is scaled by as much. Each
# adjust_rc scales the extraction as it came, not the previous adjustment.
set rc_scale(slow) 1.11
set rc_scale(fast) 0.89
foreach corner $corner_names {
  adjust_rc -res_factor $rc_scale($corner) -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
