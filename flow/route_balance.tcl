# Clock balance on the first global route
# The tree stage balances its regions on placement estimates, which miss the detours of the nets that
# reach entries beyond a macro wall: in study CK2 one entry's group arrived 0.37 ns earlier on the global
# route than estimated, and clk skew rose from 0.39 to 0.81 ns. Pads are added here where the route shows
# a group early, then ahead of each early leaf buffer, and then ahead of the SRAM clock pins. A session
# of its own, since repair_design and repair_timing stop (EST-0104) in a session where these rounds have
# routed their pads incrementally.

source flow/common.tcl
read_stage 5_1_grt_first
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/clock_balance.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
find_points
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set sram_buffers [[$iterm getInst] getName] $inst
      }
    }
  }
}
balance_clocks global_routing $clock_balance_rounds
# Pads on sibling leaves reroute the net above them, so the leaves are measured again after each round
for {set round 1} {$round <= 3} {incr round} {
  if {[pad_leaves $clock_leaf_aim leaf$round] == 0} {
    break
  }
}
pad_sram_clocks global_routing $sram_buffers sram_route $clock_leaf_aim

global_connect
check_supplies
save_stage 5_1_grt
