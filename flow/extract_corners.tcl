# Extract a database's routed wires into a SPEF for each corner (EXTRACT_ODB, EXTRACT_PREFIX)
# Extraction changes the router's patches in the database, so this session never routes or saves.

source flow/common.tcl
read_liberty_corners
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The rules file has one nominal model. Sign-off scales the nominal extraction's capacitance by corner
# (rc_cap_scale in flow/common.tcl: 1.12 slow, 0.88 fast) and keeps its resistance, and so does this
# extraction. Each adjust_rc scales the extraction as it came, not the previous adjustment.
foreach corner $corner_names {
  set scale $rc_cap_scale($corner)
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}

# Fanout as the stock Liberty counts it, antenna diodes included, for comparison with the ECOs' own count
report_check_types -max_fanout -violators > $::env(EXTRACT_PREFIX)_fanout_stock.rpt
