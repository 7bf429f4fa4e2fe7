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
