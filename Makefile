# Dynamic occupancy grid filter

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
OPENROAD ?= openroad

TILE_CFG = signoff/dog_tile.toml
TOP_CFG = signoff/dog_filter.toml
RUNS = build/signoff_runs

.PHONY: help cases model-check lock function early floorplan-check top-floorplan-check top-routed-check \
	tile-routed-check ci

help:
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make model-check      reference model self-checks"
	@echo "make model            Murphi models of the link and bank unit (outside CI)"
	@echo "make function         sign-off lock, design, bench, mutants and coverage"
	@echo "make tile-place       tile flow through placement"
	@echo "make tile-grt         tile global route"
	@echo "make top-place        top flow through placement"
	@echo "make top-floorplan-check top floorplan stage alone against the floorplan targets (CI)"
	@echo "make top-routed-check floorplan, keep-out and scan targets on the routed top (in make signoff)"
	@echo "make tile-routed-check floorplan and scan targets on the routed tile (in make signoff)"
	@echo "make top-bumps        bump feed points of the top for sign-off"
	@echo "make top-ir-estimate  drop estimate of the top grid on the placed top"
	@echo "make early            early sign-off of both levels"
	@echo "make scan-check       shift every scan chain of both levels"
	@echo "make gate-frame       frames on the routed netlists from random and targeted scan states (outside CI)"
	@echo "make four-state-check reset from unknown state, control outputs known"
	@echo "make metrics          utilization, hold buffers, clock, IR and flat timing"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels (handoff-check times them against flat)"
	@echo "make signoff          both levels to GDS, sign-off and the project's checks (hours)"
	@echo "make release          sign-off with the release bars on both levels, after make signoff"
	@echo "make ci               what CI runs"

include flow/flow.mk
include flow/checks.mk
include flow/metrics.mk
include flow/handoff.mk
include murphi/model.mk

# Reference model
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

# Sign-off function checks
lock:
	$(SIGNOFF) lock

function: lock
	$(SIGNOFF) run $(TILE_CFG) --only lock,design -j $(SIGNOFF_CORES) --out $(RUNS)/tile_design
	$(SIGNOFF) run $(TOP_CFG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(RUNS)/top_function

# Floorplan and scan targets of the placed tile
floorplan-check: tile-place
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb $(OPENROAD) -exit -no_splash -threads 4 flow/common/check_placed.tcl
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level tile \
		--odb $(TILE_RESULTS)/3_place.odb --config flow/dog_tile/config.mk

# Floorplan targets of the top, on its floorplan and on the routed top
# The floorplan has no placed cells, chains or power grid yet, so its check
# leaves those out. The routed check also fails when the database holds no
# routing or no grid.
TOP_FLOORPLAN_CHECK = $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --level top \
	--config flow/dog_filter/config.mk

top-floorplan-check: top-floorplan
	$(TOP_FLOORPLAN_CHECK) --stage floorplan --odb $(TOP_RESULTS)/2_3_floorplan_tapcell.odb

top-routed-check: top-final
	$(TOP_FLOORPLAN_CHECK) --stage route --odb $(TOP_RESULTS)/6_final.odb

tile-routed-check: tile-final
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --level tile --stage route \
		--odb $(TILE_RESULTS)/6_final.odb --config flow/dog_tile/config.mk

# Early sign-off: the tile on its placed database, the top on its netlist
early: tile-place top-synth
	$(SIGNOFF) run $(TILE_CFG) --early $(TILE_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(RUNS)/tile_early
	$(SIGNOFF) run $(TOP_CFG) --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(RUNS)/top_early

# Gate-level frames on the routed levels, each seed from random scan states
.PHONY: gate-frame
gate-frame: top-final
	$(PYTHON) scripts/gate_frame.py

# Every level from a clean checkout to GDS, then sign-off, the hand-off views
# from its parasitics, and the project's own checks. The tile's sign-off and
# views run beside the top's flow, and the scan and four-state checks beside
# the top's sign-off, each into a log of its own that is printed when it ends;
# the side job is the first that the kernel stops if memory runs out. Each
# step runs even when an earlier one fails, and the target fails at the end
# if any did. SIGNOFF_FLAGS passes --record to both runs, which renews
# runs/signoff.csv. A release is a run of its own after that (make release),
# because sign-off compares a release's figures with the record and will not
# write both in one run.
SIGNOFF_FLAGS ?=
SIDE_JOB = echo 1000 > /proc/self/oom_score_adj 2>/dev/null || true
.PHONY: signoff release
signoff:
	mkdir -p $(RUNS); status=0; \
	$(MAKE) tile-views || status=1; \
	( $(SIDE_JOB); $(SIGNOFF) run $(TILE_CFG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); rc=$$?; \
	  $(MAKE) handoff-tile && exit $$rc ) > $(RUNS)/tile_signoff.log 2>&1 & tile=$$!; \
	$(MAKE) top-final top-bumps || status=1; \
	wait $$tile || status=1; cat $(RUNS)/tile_signoff.log; \
	( $(SIDE_JOB); $(MAKE) -k scan-check four-state-check ) > $(RUNS)/scan_checks.log 2>&1 & scan=$$!; \
	$(SIGNOFF) run $(TOP_CFG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$scan || status=1; cat $(RUNS)/scan_checks.log; \
	$(MAKE) handoff-top || status=1; \
	$(MAKE) -k top-taps tile-routed-check top-routed-check metrics handoff-check || status=1; \
	exit $$status

# The release bars on both levels, on what make signoff built and recorded
release:
	status=0; \
	$(SIGNOFF) run $(TILE_CFG) --release -j $(SIGNOFF_CORES) --out $(RUNS)/tile_release || status=1; \
	$(SIGNOFF) run $(TOP_CFG) --release -j $(SIGNOFF_CORES) --out $(RUNS)/top_release || status=1; \
	exit $$status

# The RTL checks (the mutant check alone takes about 11 minutes) run beside
# the flow's part, into a log that is printed once both have ended. Each
# part stops at its first failure, and the target fails if either did.
ci:
	mkdir -p $(RUNS); \
	( $(MAKE) model-check function four-state-check ) > $(RUNS)/ci_rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) floorplan-check && $(MAKE) early TILE_VIEW_SOURCE=3_place && \
		$(MAKE) top-floorplan-check TILE_VIEW_SOURCE=3_place; flow=$$?; \
	wait $$rtl; rtl=$$?; cat $(RUNS)/ci_rtl.log; \
	echo "ci: RTL checks exit $$rtl, flow checks exit $$flow"; \
	test $$rtl -eq 0 -a $$flow -eq 0
	@echo "ci: done"
