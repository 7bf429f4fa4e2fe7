# Hand-off views of both levels

HANDOFF = build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_TIME = /usr/bin/time -f '%e s, peak %M kB'
HANDOFF_VIEWS = $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl
handoff_suffix = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# One session of the view script: level, database, step, corner, output file, other settings
handoff_run = HANDOFF_STEP=$(3) HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_CORNER=$(4) \
	HANDOFF_SPEF=build/signoff/$(1)/parasitics/$(4).spef HANDOFF_OUT=$(HANDOFF)/$(1)/$(5) \
	HANDOFF_LOGS=$(HANDOFF)/$(1)/logs PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(6) \
	$(HANDOFF_TIME) $(HANDOFF_VIEWS) 2>&1 | tee $(HANDOFF)/$(1)/logs/$(5).log

# Check the sign-off run belongs to the routed database
# The views take the sign-off parasitics, which are extracted from the
# sign-off run's own copy of the database, so that copy must equal the
# flow's final database.
handoff_inputs = mkdir -p $(HANDOFF)/$(1)/logs; \
	for corner in $(HANDOFF_CORNERS); do \
		test -f build/signoff/$(1)/parasitics/$$corner.spef || \
		{ echo "handoff: FAIL build/signoff/$(1)/parasitics/$$corner.spef is missing, run the sign-off of $(1) first"; exit 1; }; \
	done; \
	test -f $(2)/6_final.odb || { echo "handoff: FAIL $(2)/6_final.odb is missing"; exit 1; }; \
	cmp -s $(2)/6_final.odb build/signoff/$(1)/layout/final.odb || \
	{ echo "handoff: FAIL the sign-off run of $(1) was made from another database than $(2)/6_final.odb, run its sign-off again"; exit 1; }

handoff_files = $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.v \
	$(foreach corner,$(HANDOFF_CORNERS),build/signoff/$(1)/parasitics/$(corner).spef) \
	scripts/handoff_views.tcl constraints/$(1).sdc /opt/signoff/sdc.tcl

# Copy the layout, netlist and parasitics, then write the abstract, a
# Liberty view a corner and the constraints of each mode
handoff_level = \
	--run "cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds" \
	--run "cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v" \
	$(foreach corner,$(HANDOFF_CORNERS),--run "cp build/signoff/$(1)/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef") \
	--run "$(call handoff_run,$(1),$(2)/6_final.odb,abstract,SS,$(1).lef)" \
	$(foreach corner,$(HANDOFF_CORNERS),--run "$(call handoff_run,$(1),$(2)/6_final.odb,liberty,$(corner),$(1)_$(call handoff_suffix,$(corner)).lib,$(call $(3),$(corner)))") \
	$(foreach mode,$(HANDOFF_MODES),--run "$(call handoff_run,$(1),$(2)/6_final.odb,sdc,SS,$(1)_$(mode).sdc,$(call $(3),SS) HANDOFF_MODE=$(mode))")

# The top reads the tiles through the tile's own view of each corner.
handoff_tile_settings =
handoff_top_settings = HANDOFF_TILE_LIB=$(HANDOFF)/dog_tile/dog_tile_$(call handoff_suffix,$(1)).lib

.PHONY: handoff handoff-tile handoff-top

handoff: handoff-tile handoff-top

handoff-tile:
	@$(call handoff_inputs,dog_tile,$(TILE_RESULTS))
	@$(STAGE) $(HANDOFF)/dog_tile.stamp --inputs $(call handoff_files,dog_tile,$(TILE_RESULTS)) \
		$(call handoff_level,dog_tile,$(TILE_RESULTS),handoff_tile_settings)

handoff-top: handoff-tile
	@$(call handoff_inputs,dog_filter,$(TOP_RESULTS))
	@$(STAGE) $(HANDOFF)/dog_filter.stamp --inputs $(call handoff_files,dog_filter,$(TOP_RESULTS)) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dog_tile/dog_tile_$(call handoff_suffix,$(corner)).lib) \
		$(call handoff_level,dog_filter,$(TOP_RESULTS),handoff_top_settings)

# Hand-off views against flat timing, one corner at a time
# The check reads the views that build/handoff holds, so run make handoff
# first. Each corner runs the flat session first, then the tile views and
# the top's view, which compare with it. Every session runs even when an
# earlier one fails, and the target fails at the end if any did.
HANDOFF_CHECK = build/handoff_check
HANDOFF_CHECK_CORNERS = SS FF
VIEW_CHECK = $(FLAT_ENV) VIEW_HANDOFF=$(HANDOFF) VIEW_OUT=$(HANDOFF_CHECK) $(HANDOFF_TIME) $(FLAT_STA) scripts/view_check.tcl

.PHONY: handoff-check

handoff-check:
	@mkdir -p $(HANDOFF_CHECK); \
	status=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
		rm -f $(HANDOFF_CHECK)/*_$$corner.tsv $(HANDOFF_CHECK)/*_$$corner.result; \
		for side in flat tiles top; do \
			set -o pipefail; \
			VIEW_CORNER=$$corner VIEW_SIDE=$$side $(VIEW_CHECK) 2>&1 | tee $(HANDOFF_CHECK)/$${side}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status
