# Hold chains on global-route parasitics

# The flow's hold repair leaves endpoints whose own setup slack has no room
# for a buffer (the routed top read -7.3 ps at FF from out_ready to
# u_collect.out_last). Chains on an earlier pin of their short path take
# them, before detailed routing.
set block [ord::get_db_block]
source [file join [file dirname [info script]] tree_rule.tcl]

# Repair on global-route parasitics with the tree's wide rule on
# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# since it would time the tree at the default width: the taps about 85 ps
# late against the top's flops. The same steps run here with the rule on
# for each estimate and off for each global route (tree_rule.tcl).
proc ::post_grt_estimate {} {
    tree_rule_on
    estimate_parasitics -global_routing
}
post_grt_estimate
puts "post grt: before repair"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design_helper
detailed_placement
tree_rule_off
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
post_grt_estimate
global_route -start_incremental
repair_timing_helper
detailed_placement
tree_rule_off
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
post_grt_estimate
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
tree_rule_off
global_route -end_incremental -allow_congestion

# Report and write the guides again
# The rule stays on in the written database, for the detailed router.
post_grt_estimate
puts "post grt: after hold chains"
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
