# Hold chains on global-route parasitics

# The flow's hold repair leaves endpoints whose own setup slack has no room
# for a buffer (the routed top read -7.3 ps at FF from out_ready to
# u_collect.out_last). Chains on an earlier pin of their short path take
# them, before detailed routing.
set block [ord::get_db_block]
estimate_parasitics -global_routing
puts "post grt: before hold chains"
report_worst_slack -max
report_worst_slack -min

# Ready the placer with every cell locked
# The resizer's buffer insertion stopped in the placer (a floating-point
# exception) on the tile's ECO until the placer had run once.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
detailed_placement

# Insert the chains and legalize them alone
source flow/eco/hold_chains.tcl
hold_chains::repair $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) hold_chain
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# Report and write the guides again
estimate_parasitics -global_routing
puts "post grt: after hold chains"
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide

# Wide wires on the H-tree
# The rule made with the tree (htree.tcl) goes on the tree's nets only now,
# after the last global route, so that the detailed router draws them wide.
set wide_nets 0
foreach net [$block getNets] {
    if {[string match htree_* [$net getName]]} {
        assign_ndr -ndr htree_wide -net [$net getName]
        incr wide_nets
    }
}
if {$wide_nets == 0} {
    error "post grt: no H-tree net found for the wide rule"
}
puts "post grt: htree_wide on $wide_nets tree nets"

