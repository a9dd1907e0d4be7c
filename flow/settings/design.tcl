# Design and kit

set design_top lanarkite_ra
set num_coders 3

# The flow reads every RTL file unless RTL_FILES names a list
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [lsort [glob -directory rtl *.sv]]
}
if {[info exists ::env(NUM_CODERS)] && $::env(NUM_CODERS) ne ""} {
  set num_coders $::env(NUM_CODERS)
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach master $sram_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
}

# Liberty by corner
set corner_names {slow fast}
set corner_suffix(slow) {stdcell slow_1p08V_125C sram slow_1p08V_125C}
set corner_suffix(fast) {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
set corner_suffix(typ) {stdcell typ_1p20V_25C sram typ_1p20V_25C}
foreach corner {slow fast typ} {
  set liberty($corner) [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix($corner) stdcell].lib]
  foreach master $sram_masters {
    lappend liberty($corner) $sram_dir/lib/${master}_[dict get $corner_suffix($corner) sram].lib
  }
}

set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds {}
foreach master $sram_masters {
  lappend macro_gds $sram_dir/gds/$master.gds
}

# Cells kept out of synthesis and repair
# The scan-enabled clock gate is instantiated by hand only
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

set thread_count 8
