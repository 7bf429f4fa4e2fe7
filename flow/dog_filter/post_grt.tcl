# Repair after global route

set block [ord::get_db_block]

# Cut long wires
# The routed top of a2a2c0b read 345 ps of slew at SS against 320 on a
# distribution register's D pin, at the end of 140 um of M3 behind a BUFx3
# that the repair had placed for 178 ps on the global-route estimate. Each
# register of the distribution spine is one tile row from the next, and
# that wire ran beside the spine's bus, where extraction read 38% more
# capacitance than the estimate. Wires are therefore cut at
# MAX_WIRE_LENGTH_UM. The cut runs on the placement estimate, because on
# the global-route estimate each new repeater's nets were routed again at
# once, and the first 645 repeaters took 13 minutes.
global_route -start_incremental
estimate_parasitics -placement
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_wire_cut.rpt

# Repair on global-route parasitics
# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR)
# and runs here, after the cut.
estimate_parasitics -global_routing
puts "post grt: before repair"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
puts "post grt: before hold chains"
report_worst_slack -max
report_worst_slack -min

# Hold chains
# The flow's hold repair leaves endpoints whose own setup slack has no room
# for a buffer (the routed top read -7.3 ps at FF from out_ready to
# u_collect.out_last). Chains on an earlier pin of their short path take
# them, before detailed routing.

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
