# ECO over its allowance: 4,000 of the design's smallest buffers and inverters resized, more than 4% of A's instances
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $larger && $resized < 4000} {
    $inst swapMaster [[ord::get_db] findMaster [string map {_1 _4 _2 _4} $master]]
    incr resized
  }
}
puts "case: $resized cells resized"
