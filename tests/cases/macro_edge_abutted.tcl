# Bad floorplan: the SB0 of each coder moved up against the SB1 of the coder above, abutted as in runs up to G6
set sb1_bottom {}
foreach inst [$block getInsts] {
  if {[regexp "^$coder_macro_pattern\$" [$inst getName] -> coder half] && $half == 1} {
    dict set sb1_bottom [expr {$coder + 1}] [[$inst getBBox] yMin]
  }
}
foreach inst [$block getInsts] {
  if {[regexp "^$coder_macro_pattern\$" [$inst getName] -> coder half] && $half == 0 && [dict exists $sb1_bottom $coder]} {
    set height [[$inst getMaster] getHeight]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {[dict get $sb1_bottom $coder] - $height}]
    $inst setPlacementStatus $status
  }
}
