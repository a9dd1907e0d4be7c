# Bad scan input: chain 3 cut at its 801st flop, whose scan input is left open
set flop [$block findInst [lindex [dict get $chain_flops 3] 800]]
[$flop findITerm SCD] disconnect
