# Repair on global-route parasitics

# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR).
# Routed nets here are two to four times longer than placement's estimate,
# and most of the loss sits in weak drivers that were sized for the short
# wires. Repair therefore first asks for slews and loads well inside the
# library's limits, which resizes and buffers those drivers, and then repairs
# setup and hold on what is left.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "post grt: before repair"
report_wns
report_tns
report_worst_slack -min

# Drop the clock tree's non-default rules
# With them in place, incremental routing during setup repair stopped with
# GRT-0228 (an edge usage of 65535) on the tile.
set rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "post grt: non-default rules taken off $rules nets"

# Repair slew and load with margins
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "post grt: after design repair"
report_wns
report_tns
report_worst_slack -min

# Repair setup, then hold
# Hold repair took the tile from -9.5 ns to -0.73 ns of hold TNS in its
# first 900 iterations, then added 200 buffers in the next 300 without
# gain, so it is cut off at 1,000. The routed block's hold ECO takes the rest.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations 3000 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 1000 -verbose
detailed_placement
global_route -end_incremental -allow_congestion

# Route the whole block again
# The incremental route after repair ended with GRT-0116 (congestion) on the
# tile, where a full route of the same placement has no overflow.
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

# Report and write the guides again
estimate_parasitics -global_routing
puts "post grt: after repair"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
