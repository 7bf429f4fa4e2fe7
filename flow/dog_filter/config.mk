# Filter top-level flow settings

export DESIGN_NAME = dog_filter
export DESIGN_NICKNAME = dog_filter
export PLATFORM = asap7

# Synthesis
# The tiles come in as their abstract and Liberty views, so the tile RTL is
# left out here and dog_tile stays a black box.
TILE_VIEWS = build/dog_tile/results/asap7/dog_tile/base
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/dog_filter.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_CANONICALIZE_TCL = flow/dog_filter/keep_reset.tcl

# Tile views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/dog_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dog_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# Timing corners for repair
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/dog_tile_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/dog_tile_fast.lib
export LAYER_PARASITICS_FILE = flow/dog_filter/wire_rc.tcl
export DOG_SDC = $(SDC_FILE)

# Floorplan
-include build/dog_filter/floorplan.mk
export TOP_FLOORPLAN = build/dog_filter/floorplan.tcl
export FOOTPRINT_TCL = flow/dog_filter/pins.tcl
export MACRO_PLACEMENT_TCL = flow/dog_filter/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/dog_filter/pdn.tcl
export POST_PDN_TCL = flow/dog_filter/pdn_clean.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# Clock tree
# The H-tree to the tile taps is built by script. The tree builder runs only
# on clk_top, the top's own flops, because without -clk_nets it would buffer
# the H-tree's trunk again. Its clock net repair is left out, because it
# would try to buffer the H-tree's long arms, which are dont_touch. The
# H-tree's buffers are SLVT, as are the tile's tree buffers, to keep flat
# insertion under the specification's 595 ps.
export HTREE_BUFFER = BUFx16f_ASAP7_75t_SL
export HTREE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# The top's flops are balanced to the tiles' late mean flop arrival; this
# adds, in ps, what the estimate at the tree step does not see (figures in
# the clock balance script). 47 ps served the 64 nm tree, whose taps read
# about 21 ps later flat than in the estimate; with the 160 nm rule on the
# estimate (commit 039edd6) they read about 54 ps later, and the top's
# flops sat at 478.9 to 507.7 ps against the tiles' 485.7 to 574.0 ps, so
# the difference, 33 ps, is added.
export TOP_FLOP_LATENCY_ADJUST = 80
export PRE_CTS_TCL = flow/dog_filter/htree.tcl
# CTS_ARGS replaces the flow's cluster settings, so they are given as flags,
# the tile's values. Without them one leaf net of the routed top spanned
# 160 um, and five of its clock pins read up to 139 ps of slew at TT against
# 60 ps. The leaves take the tile's SLVT buffers: on the tile they kept
# every clock pin's slew under 60 ps at SS but one.
export CTS_ARGS = -clk_nets clk_top -sink_clustering_enable -sink_clustering_size 20 \
	-sink_clustering_max_diameter 25 -distance_between_buffers 50 \
	-buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/dog_filter/clock_balance.tcl
# Repair margins
# The top routed on the routed tile's views (before the tile ECO) met timing
# in the flow's own final report, but sign-off read 45 pins over the slew
# limit (0.44 ns against 0.32 at SS), setup -9.9 ps on an input path and
# hold -18.4 ps at FF on 315 tile-to-top endpoints. Repair therefore asks
# for slew and load well inside the limits and for a setup margin. A hold
# margin of 30 ps stopped the tree step: its hold repair stalled at -7.7 ps
# on one scan input (u_ingress.skid_data[110]/SI) and ran into the buffer
# cap (RSZ-0060, 9,156 buffers). At 10 ps, sign-off on the tile of commit
# 30c7024 read -0.025 ps of hold at FF from in_data[40] to
# u_ingress.head_data[40], a path on which the flow had put a hold buffer,
# so the margin is 15 ps.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15

# Routing
# Signals and the clock tree use M1 to M7, M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/dog_filter/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/dog_filter/post_grt.tcl
# post_grt.tcl runs the flow's repair after global routing itself, with a
# limit on wire length, so the flow's own is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
# Longest wire between repeaters, in um. A BUFx3 at the end of 140 um of M3
# beside the spine's bus gave 345 ps of slew at SS; slew grows with the
# square of the length, so 80 um keeps such a wire near 200 ps, inside the
# 320 ps limit with room for the coupling that the estimate does not see.
export MAX_WIRE_LENGTH_UM = 80

# Final report
export PRE_FINAL_REPORT_TCL = flow/dog_filter/final_rc.tcl
