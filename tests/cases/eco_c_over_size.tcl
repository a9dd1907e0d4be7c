# ECO over revision C's size: buffers of 2.1% of the design's instances, fill aside, added beside it
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr count
  }
}
set count [expr {int(ceil(0.021 * $count))}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer_master case_eco_buffer_$index
}
puts "case: $count buffers added"
