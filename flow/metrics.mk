# Project metrics beside sign-off

STA ?= sta
METRICS_THREADS ?= 4
METRICS_OUT = build/metrics
TILE_LOGS = build/dog_tile/logs/asap7/dog_tile/base
TOP_LOGS = build/dog_filter/logs/asap7/dog_filter/base
TILE_SIGNOFF ?= build/signoff/dog_tile
TOP_SIGNOFF ?= build/signoff/dog_filter
ODB_PYTHON = $(OPENROAD) -python -exit -no_splash -threads $(METRICS_THREADS)
STAGE_DATABASES = 3_place.odb 4_cts.odb 5_route.odb 6_final.odb

# The flat scripts read both levels' sign-off runs, from the project's root.
FLAT_ENV = FLAT_TILE_RUN=$(TILE_SIGNOFF) FLAT_TOP_RUN=$(TOP_SIGNOFF) FLAT_OUT=$(METRICS_OUT) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
FLAT_STA = $(STA) -no_splash -exit -threads $(METRICS_THREADS)

.PHONY: metrics metrics-utilization metrics-hold metrics-vt metrics-clock metrics-ir metrics-flat

metrics: metrics-utilization metrics-hold metrics-vt metrics-clock metrics-ir metrics-flat

# Utilization by stage
metrics-utilization:
	$(ODB_PYTHON) scripts/utilization.py --level tile --odb $(addprefix $(TILE_RESULTS)/,$(STAGE_DATABASES))
	$(ODB_PYTHON) scripts/utilization.py --level top --odb $(addprefix $(TOP_RESULTS)/,$(STAGE_DATABASES))

# Hold buffer area
metrics-hold:
	$(ODB_PYTHON) scripts/hold_buffers.py --odb $(TILE_RESULTS)/6_final.odb --log $(wildcard $(TILE_LOGS)/*.log)
	$(ODB_PYTHON) scripts/hold_buffers.py --odb $(TOP_RESULTS)/6_final.odb --log $(wildcard $(TOP_LOGS)/*.log)

# SLVT share of each level's cells
metrics-vt:
	$(ODB_PYTHON) scripts/vt_mix.py --odb $(TILE_RESULTS)/6_final.odb
	$(ODB_PYTHON) scripts/vt_mix.py --odb $(TOP_RESULTS)/6_final.odb

# Insertion delay and skew at SS, where the limits bind, and figures at FF
metrics-clock:
	$(FLAT_ENV) FLAT_LEVEL=tile $(FLAT_STA) scripts/clock_report.tcl
	$(FLAT_ENV) FLAT_LEVEL=top $(FLAT_STA) scripts/clock_report.tcl
	$(FLAT_ENV) FLAT_LEVEL=top FLAT_CORNER=FF $(FLAT_STA) scripts/clock_report.tcl

# IR drop of both levels
metrics-ir:
	$(PYTHON) scripts/ir_levels.py --tile-run $(TILE_SIGNOFF) --top-run $(TOP_SIGNOFF)

# Flat timing, one corner a session
metrics-flat:
	$(FLAT_ENV) FLAT_CORNER=SS $(FLAT_STA) scripts/flat_timing.tcl
	$(FLAT_ENV) FLAT_CORNER=FF $(FLAT_STA) scripts/flat_timing.tcl

# Layout pictures of both routed levels
# openroad finds the objects in each level's final database, which for the top holds the
# tile's abstract as its dog_tile master, and KLayout draws them.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_OUT ?= build/pictures

.PHONY: pictures
pictures:
	mkdir -p $(PICTURE_OUT)
	$(ODB_PYTHON) scripts/layout_query.py --odb $(TILE_RESULTS)/6_final.odb --out $(PICTURE_OUT)/tile_routed.json
	$(PICTURE_PYTHON) scripts/layout_png.py --objects $(PICTURE_OUT)/tile_routed.json --out $(PICTURE_OUT)/tile_routed.png
	$(ODB_PYTHON) scripts/layout_query.py --odb $(TOP_RESULTS)/6_final.odb --out $(PICTURE_OUT)/top_routed.json
	$(PICTURE_PYTHON) scripts/layout_png.py --objects $(PICTURE_OUT)/top_routed.json --out $(PICTURE_OUT)/top_routed.png
