# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLOW_CORES ?= 4
ROUTE_CORES ?= 8

# Cells kept out of the netlist
# The platform's list is repeated here because it overwrites one from the
# design's config. DFFHQx4 has no scan twin, so plain flops map to DFFHQN,
# which the scan swap replaces by SDFH. Synthesis maps to LVT alone, so SLVT
# enters only through timing repair and stays a minority.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
FLOW_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES)
STAGE = $(PYTHON) flow/stage.py

# Later stages call the flow's do- targets, which skip its date checks. The
# stamps below decide what is stale, and a date check on the RTL would
# otherwise resynthesize inside a later stage with that stage's cell list.

TILE_ORFS = $(ORFS) DESIGN_CONFIG=flow/dog_tile/config.mk WORK_HOME=build/dog_tile
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/dog_filter/config.mk WORK_HOME=build/dog_filter

TILE_RESULTS = build/dog_tile/results/asap7/dog_tile/base
TILE_REPORTS = build/dog_tile/reports/asap7/dog_tile/base
TOP_RESULTS = build/dog_filter/results/asap7/dog_filter/base
TOP_REPORTS = build/dog_filter/reports/asap7/dog_filter/base

COMMON_HOOKS = $(sort $(wildcard flow/common/*.tcl))

# Tile inputs by stage
# Each stage lists the hooks that it runs, so that a change to a later hook
# reruns only the stages from its own on.
TILE_SYNTH_INPUTS = $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv)) \
	constraints/dog_tile.sdc flow/dog_tile/config.mk
TILE_PLACE_INPUTS = build/dog_tile/synth.stamp $(sort $(wildcard flow/dog_tile/*.tcl)) \
	flow/tile_floorplan.py flow/common/wire_rc.tcl flow/common/scan_swap.tcl \
	flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl $(TILE_SYNTH_INPUTS)
TILE_CTS_INPUTS = build/dog_tile/place.stamp flow/common/sram_clock_detach.tcl \
	flow/common/post_cts.tcl $(TILE_PLACE_INPUTS)
TILE_GRT_INPUTS = build/dog_tile/cts.stamp flow/common/post_grt.tcl $(TILE_CTS_INPUTS)
TILE_ROUTE_INPUTS = build/dog_tile/grt.stamp $(TILE_GRT_INPUTS)
TILE_ECO_REPAIR_INPUTS = build/dog_tile/route.stamp flow/eco/eco_repair.tcl flow/eco/hold_chains.tcl \
	$(TILE_ROUTE_INPUTS)
TILE_ECO_INPUTS = build/dog_tile/eco_repair.stamp flow/eco/eco_route.tcl $(TILE_ECO_REPAIR_INPUTS)
TILE_FINAL_INPUTS = build/dog_tile/eco.stamp $(TILE_ECO_INPUTS)
# The views come from the routed tile. CI takes them from the placed tile
# (TILE_VIEW_SOURCE=3_place), and early top work from the tile's clock tree
# (4_cts), since the placed tile has no tree behind its clock pin.
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_STAGE = $(or $(if $(filter 3_place,$(TILE_VIEW_SOURCE)),place),$(if $(filter 4_cts,$(TILE_VIEW_SOURCE)),cts),final)
TILE_VIEW_INPUTS = build/dog_tile/$(TILE_VIEW_STAGE).stamp scripts/tile_clock_mean.tcl $(TILE_PLACE_INPUTS)

# Top inputs by stage
TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) build/dog_tile/views.stamp \
	constraints/dog_filter.sdc flow/dog_filter/config.mk flow/dog_filter/keep_reset.tcl $(COMMON_HOOKS)
TOP_PLACE_INPUTS = build/dog_filter/synth.stamp flow/dog_filter/pins.tcl flow/dog_filter/macros.tcl \
	flow/dog_filter/pdn.tcl flow/dog_filter/pdn_clean.tcl flow/top_floorplan.py $(TOP_SYNTH_INPUTS)

.PHONY: tile-synth tile-place tile-cts tile-grt tile-route tile-eco-repair tile-eco tile-final tile-views top-synth top-place \
	top-floorplan

tile-synth:
	@$(STAGE) build/dog_tile/synth.stamp --inputs $(TILE_SYNTH_INPUTS) \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth" \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth"

tile-place: tile-synth
	@$(STAGE) build/dog_tile/place.stamp --inputs $(TILE_PLACE_INPUTS) \
		--run "$(PYTHON) flow/tile_floorplan.py --synth-stat $(TILE_REPORTS)/synth_stat.txt --netlist $(TILE_RESULTS)/1_2_yosys.v --out build/dog_tile" \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_floorplan clean_place" \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan do-place"

# Build the tile's tree of SLVT buffers. An LVT tree put the latest flop
# about 350 ps behind the clock pin, which with the top's H-tree left 642 ps
# of insertion against the 595 ps limit.
TILE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

tile-cts: tile-place
	@$(STAGE) build/dog_tile/cts.stamp --inputs $(TILE_CTS_INPUTS) \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_cts clean_route" \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_BUF_LIST='$(TILE_CLOCK_BUFFERS)' do-cts"

tile-grt: tile-cts
	@$(STAGE) build/dog_tile/grt.stamp --inputs $(TILE_GRT_INPUTS) \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_route" \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-grt"

# Detailed routing takes most of the tile's run time, so it gets more threads.
tile-route: tile-grt
	@$(STAGE) build/dog_tile/route.stamp --inputs $(TILE_ROUTE_INPUTS) \
		--run "$(TILE_ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# ECO on the routed tile: clock pins of far-off port registers and of slow
# clock pins move to nearby leaves, bare input ports get a buffer, and setup
# and hold are repaired on extracted parasitics. The ECO reads the routed
# database before the flow's copy (5_3_fillcell.odb) and writes 5_route.odb,
# so that it can run again without a new route.
# The ECO's route takes every signal wire off and routes the tile again, so
# a path's slack moves between the ECO's own extraction and sign-off's: on
# the tile of e310001 the worst setup endpoint read +10.1 ps in the ECO
# against a 10 ps margin and -2.0 ps in sign-off at SS. The tile's setup
# margin covers twice that move. The top's ECO (flow/top.mk) keeps 10 ps.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 12
TILE_ECO_SETUP_MARGIN ?= 25
# The setup slack that a hold chain leaves at its pin, at 30 ps a buffer
# (BUFx2 reads 21 to 25 ps at SS with one buffer as its load). Held at the
# tile's setup margin of 25 ps, the chains on the tile of e310001 stopped
# short and left hold at +2.6 ps against the 12 ps margin.
TILE_ECO_HOLD_ROOM ?= 10
TILE_ECO = $(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ROOM=$(TILE_ECO_HOLD_ROOM) run

tile-eco-repair: tile-route
	@$(STAGE) build/dog_tile/eco_repair.stamp --inputs $(TILE_ECO_REPAIR_INPUTS) \
		--run "$(TILE_ECO) RUN_SCRIPT=flow/eco/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair"

tile-eco: tile-eco-repair
	@$(STAGE) build/dog_tile/eco.stamp --inputs $(TILE_ECO_INPUTS) \
		--run "$(TILE_ECO) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route"

tile-final: tile-eco
	@$(STAGE) build/dog_tile/final.stamp --inputs $(TILE_FINAL_INPUTS) \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish" \
		--run "$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-gds"

# Each corner's Liberty view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output. Each view
# gets a library name of its own, so that the top can load two corners.
TILE_ABSTRACT = $(TILE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ABSTRACT_SOURCE=$(TILE_VIEW_SOURCE) CORNERS=
TILE_VIEW = sed '1s/^library (dog_tile)/library (dog_tile_$(1))/' $(TILE_RESULTS)/dog_tile_typ.lib > $(TILE_RESULTS)/dog_tile_$(1).lib

# The routed tile's mean clock arrival goes beside the views, for the top's
# clock balance. Views from an earlier stage come without it.
TILE_CLOCK_MEAN = $(TILE_RESULTS)/dog_tile_clock_mean.txt
TILE_CLOCK_MEAN_RUN = $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(TILE_ORFS) CORNERS= run \
	RUN_SCRIPT=scripts/tile_clock_mean.tcl RUN_LOG_NAME_STEM=tile_clock_mean \
	CLOCK_MEAN_DB=$(TILE_RESULTS)/6_final.odb CLOCK_MEAN_SPEF=$(TILE_RESULTS)/6_final.spef \
	CLOCK_MEAN_OUT=$(TILE_CLOCK_MEAN),true)

tile-views: tile-$(TILE_VIEW_STAGE)
	@$(STAGE) build/dog_tile/views.stamp --inputs $(TILE_VIEW_INPUTS) \
		--run "rm -f $(TILE_CLOCK_MEAN)" \
		--run "$(TILE_CLOCK_MEAN_RUN)" \
		--run "$(TILE_ABSTRACT) CORNER=WC do-generate_abstract" \
		--run "$(call TILE_VIEW,slow)" \
		--run "$(TILE_ABSTRACT) CORNER=BC do-generate_abstract" \
		--run "$(call TILE_VIEW,fast)" \
		--run "$(TILE_ABSTRACT) CORNER=TC do-generate_abstract" \
		--run "$(call TILE_VIEW,typical)"

top-synth: tile-views
	@$(STAGE) build/dog_filter/synth.stamp --inputs $(TOP_SYNTH_INPUTS) \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth" \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth"

top-place: top-synth
	@$(STAGE) build/dog_filter/place.stamp --inputs $(TOP_PLACE_INPUTS) \
		--run "$(PYTHON) flow/top_floorplan.py --tile-lef $(TILE_RESULTS)/dog_tile.lef --netlist $(TOP_RESULTS)/1_2_yosys.v --out build/dog_filter" \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_floorplan clean_place" \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan do-place"

# Top floorplan alone, for CI
# It runs top-place's floorplan steps up to the tap cells under a stamp of
# its own, so that top-place and every later stage keep their inputs and
# commands. The power grid is left out because it takes 2.5 of the floorplan's
# 3.4 minutes. The plan files are shared with top-place, and top-bumps reads
# bumps.csv after placement, so a plan that differs from the build's drops
# top-place's stamp, and top-place then runs again.
TOP_FLOORPLAN_INPUTS = build/dog_filter/synth.stamp flow/dog_filter/pins.tcl flow/dog_filter/macros.tcl \
	flow/top_floorplan.py $(TOP_SYNTH_INPUTS)
TOP_PLAN_DRAFT = build/dog_filter/plan_draft

top-floorplan: top-synth
	@$(STAGE) build/dog_filter/floorplan.stamp --inputs $(TOP_FLOORPLAN_INPUTS) \
		--run "$(PYTHON) flow/top_floorplan.py --tile-lef $(TILE_RESULTS)/dog_tile.lef --netlist $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_PLAN_DRAFT)" \
		--run "for file in floorplan.mk floorplan.tcl bumps.csv; do cmp -s $(TOP_PLAN_DRAFT)/\$$file build/dog_filter/\$$file || rm -f build/dog_filter/place.stamp; done" \
		--run "cp $(TOP_PLAN_DRAFT)/floorplan.mk $(TOP_PLAN_DRAFT)/floorplan.tcl $(TOP_PLAN_DRAFT)/bumps.csv build/dog_filter/" \
		--run "$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell"

# Floorplan and scan checks on the placed databases
.PHONY: tile-check top-check

tile-check: tile-place
	openroad -python -exit scripts/check_floorplan.py --level tile \
		--odb $(TILE_RESULTS)/3_place.odb --config flow/dog_tile/config.mk

top-check: top-place
	openroad -python -exit scripts/check_floorplan.py --level top \
		--odb $(TOP_RESULTS)/3_place.odb --config flow/dog_filter/config.mk

include flow/top.mk
