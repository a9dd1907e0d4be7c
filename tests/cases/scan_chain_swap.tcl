# Bad scan input: the scan inputs of one flop in chain 1 and one in chain 5 exchanged
set first [[$block findInst [lindex [dict get $chain_flops 1] 400]] findITerm SCD]
set second [[$block findInst [lindex [dict get $chain_flops 5] 900]] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
