# Top clock tree and routing targets

TOP_CTS_INPUTS = build/dog_filter/place.stamp $(TOP_PLACE_INPUTS) \
	flow/dog_filter/htree.tcl flow/dog_filter/clock_balance.tcl flow/dog_filter/wire_rc.tcl \
	flow/dog_filter/tree_rule.tcl
TOP_GRT_INPUTS = build/dog_filter/cts.stamp $(TOP_CTS_INPUTS) flow/dog_filter/route_layers.tcl \
	flow/dog_filter/post_grt.tcl flow/eco/hold_chains.tcl
TOP_ROUTE_INPUTS = build/dog_filter/grt.stamp $(TOP_GRT_INPUTS)
TOP_ECO_REPAIR_INPUTS = build/dog_filter/route.stamp flow/dog_filter/eco_repair.tcl $(TOP_ROUTE_INPUTS)
TOP_ECO_INPUTS = build/dog_filter/eco_repair.stamp flow/eco/eco_route.tcl $(TOP_ECO_REPAIR_INPUTS)
TOP_FINAL_INPUTS = build/dog_filter/eco.stamp flow/dog_filter/final_rc.tcl $(TOP_ECO_INPUTS)

.PHONY: top-cts top-grt top-route top-eco-repair top-eco top-final top-taps

top-cts: top-place
	@$(STAGE) build/dog_filter/cts.stamp --inputs $(TOP_CTS_INPUTS) \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_cts clean_route" \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts"

top-grt: top-cts
	@$(STAGE) build/dog_filter/grt.stamp --inputs $(TOP_GRT_INPUTS) \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_route" \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-grt"

# Detailed route and fill, from the global route. Detailed routing gets the
# route thread count, as at the tile.
top-route: top-grt
	@$(STAGE) build/dog_filter/route.stamp --inputs $(TOP_ROUTE_INPUTS) \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_finish" \
		--run "$(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# ECO on the routed top: slew, load and fanout, setup and hold repaired on
# extracted parasitics, then the whole top routed again from its global
# routes (flow/eco/eco_route.tcl, shared with the tile), written as
# 5_route.odb for the final stage.
TOP_ECO = $(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) run

top-eco-repair: top-route
	@$(STAGE) build/dog_filter/eco_repair.stamp --inputs $(TOP_ECO_REPAIR_INPUTS) \
		--run "$(TOP_ECO) RUN_SCRIPT=flow/dog_filter/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair"

top-eco: top-eco-repair
	@$(STAGE) build/dog_filter/eco.stamp --inputs $(TOP_ECO_INPUTS) \
		--run "$(TOP_ECO) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route"

top-final: top-eco
	@$(STAGE) build/dog_filter/final.stamp --inputs $(TOP_FINAL_INPUTS) \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish" \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-gds"

# Tile tap arrivals at SS and FF on the routed top with its extracted
# parasitics, one corner a session, and the tree's wires by layer and width
TAP_REPORT = $(TOP_ORFS) run RUN_SCRIPT=scripts/tap_report.tcl CORNERS= \
	TAP_DB=$(TOP_RESULTS)/6_final.odb TAP_SPEF=$(TOP_RESULTS)/6_final.spef

top-taps: top-final
	$(TAP_REPORT) TAP_CORNER=WC RUN_LOG_NAME_STEM=tap_report_slow
	$(TAP_REPORT) TAP_CORNER=BC RUN_LOG_NAME_STEM=tap_report_fast

# Bump feed points for sign-off, from the placed top's M8 and M9 straps
TOP_BUMPS = build/dog_filter/bumps.csv
TOP_BUMP_POINTS = build/dog_filter/bump_points.csv

.PHONY: top-bumps top-ir-estimate

top-bumps: top-place
	$(OPENROAD) -python -exit -no_splash scripts/bump_sources.py --odb $(TOP_RESULTS)/3_place.odb \
		--bumps $(TOP_BUMPS) --toml $(TOP_CFG) --points $(TOP_BUMP_POINTS)

# Drop estimate of the top grid on the placed top, for each feed
# The feeds are pins (the M9 block pins), pads (each bump's 16 um pad) and
# points (the sign-off feed points).
IR_FEEDS ?= pads points
IR_ESTIMATE = $(TOP_ORFS) run RUN_SCRIPT=scripts/ir_estimate.tcl CORNERS= IR_DB=$(TOP_RESULTS)/3_place.odb \
	IR_BUMPS=$(TOP_BUMPS) IR_POINTS=$(TOP_BUMP_POINTS) TILE_TYPICAL_LIB=$(TILE_RESULTS)/dog_tile_typical.lib

top-ir-estimate: top-bumps
	$(foreach feed,$(IR_FEEDS),$(IR_ESTIMATE) IR_FEED=$(feed) IR_OUT=build/dog_filter/ir_$(feed) RUN_LOG_NAME_STEM=ir_estimate_$(feed) &&) true
