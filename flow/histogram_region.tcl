# Histogram group for global placement
# Global placement sees no macro walls, so it spread the histogram update logic from the capture
# registers in the input band, through IB1, down to the predictor. Its nets then leave column W
# through the W/C channel and come back, 1 to 1.5 mm beyond their estimate (run W0). The histogram
# registers and their logic are therefore kept in the input band during global placement, as the
# floorplan intends.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}
set histogram_cells {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match histogram* [$inst getName]] && [sequential $inst]} {
    dict set histogram_cells $inst 1
    lappend pending [$inst findITerm D]
  }
}
if {[dict size $histogram_cells] == 0} {
  error "no histogram register in the netlist"
}
while {[llength $pending]} {
  set pending [lassign $pending iterm]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  # Broadcast nets such as the capture strobe's tree stay outside the group
  if {[$net getITermCount] > 32} {
    continue
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      continue
    }
    set driver [$other getInst]
    if {[dict exists $histogram_cells $driver] || [sequential $driver] || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    dict set histogram_cells $driver 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
}

# Input band between IB1 and IB0, inside their keep-outs
foreach {role name orientation} $macro_roles {
  set macro_box($role) [[$block findInst $name] getBBox]
}
set band_llx [expr {[[$block getCoreArea] xMin]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_lly [[$block getCoreArea] yMin]
set band_lly [expr {[$macro_box(ib1) yMax] + round($macro_halo_y * $dbu)}]
set band_lly [expr {$core_lly + int(ceil(($band_lly - $core_lly) / double($row_height))) * $row_height}]
set band_urx [expr {[$macro_box(ib1) xMax]}]
set band_ury [expr {[$macro_box(ib0) yMin] - round($macro_halo_y * $dbu)}]
set band_ury [expr {$core_lly + int(floor(($band_ury - $core_lly) / double($row_height))) * $row_height}]
set histogram_region [odb::dbRegion_create $block histograms]
$histogram_region setRegionType INCLUSIVE
odb::dbBox_create $histogram_region $band_llx $band_lly $band_urx $band_ury
set histogram_group [odb::dbGroup_create $histogram_region histograms]
dict for {inst dummy} $histogram_cells {
  $histogram_group addInst $inst
}
puts [format "histogram group: %d cells in x %.1f to %.1f, y %.1f to %.1f" [dict size $histogram_cells] \
  [expr {$band_llx / double($dbu)}] [expr {$band_urx / double($dbu)}] [expr {$band_lly / double($dbu)}] [expr {$band_ury / double($dbu)}]]
