# Power grid: Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps with the block pins

source flow/common.tcl
read_stage 2_2_scan

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset [expr {$topmetal1_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Horizontal Metal5 straps cross each macro's upright Metal4 pins and reach the TopMetal1 straps above.
# Their pitch is below the 38 um height of the VDD! pins, so every pin gets a strap of its net.
# Core-wide Metal5 straps are left out, because pdngen then fails to repair the Metal1 channels.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset [expr {$metal5_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
