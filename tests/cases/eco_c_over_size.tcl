# ECO over revision C's size: buffers of 2.1% of the design's instances added beside it
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set count [expr {int(ceil(0.021 * [llength [$block getInsts]]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer_master case_eco_buffer_$index
}
puts "case: $count buffers added"
