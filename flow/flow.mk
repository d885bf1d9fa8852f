# Tenon-OGW physical flow stages

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR   := $(FLOW_ROOT)/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Sources: every RTL file, the package first
RTL_FILES ?= $(FLOW_ROOT)/rtl/ogw_pkg.sv $(filter-out %/ogw_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_SDC  ?= $(FLOW_ROOT)/constraints/func.sdc

# Option window depth in bytes, which flow/config.mk gives synthesis as a define
WINDOW_BYTES ?= 96

# Pin the thread count so that runs compare
override NUM_CORES := 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_RESULTS   := $(FLOW_BUILD)/results/asap7/tenon_ogw/base
FLOW_LOGS      := $(FLOW_BUILD)/logs/asap7/tenon_ogw/base
FLOW_STAMPS    := $(FLOW_BUILD)/stamps
FLOW_CHAINS    := $(FLOW_BUILD)/scan_chains.json
FLOW_PLACED_CHAINS := $(FLOW_BUILD)/scan_chains_placed.json
FLOW_LAYOUT    := $(FLOW_BUILD)/tenon_ogw_place.png
PLACED_ODB     := $(FLOW_RESULTS)/3_place.odb

# Final design that the views and the checks on the final design read: the functional ECO's, or FINAL_VARIANT=base
# for the frozen design's
FINAL_VARIANT ?= eco
FINAL_RESULTS := $(FLOW_BUILD)/results/asap7/tenon_ogw/$(FINAL_VARIANT)

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(NUM_CORES) \
	'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	'RTL_FILES=$(RTL_FILES)' \
	FLOW_SDC=$(FLOW_SDC) \
	WINDOW_BYTES=$(WINDOW_BYTES) \
	SCAN_CHAIN_FILE=$(FLOW_PLACED_CHAINS) \
	SCAN_TREE_CHAIN_FILE=$(FLOW_CHAINS) \
	BUMP_FILE_STEM=$(FLOW_BUILD)/bumps

FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Stop on unconstrained endpoints, unmatched constraints, illegal macros and open supplies
FLOW_PLACE_CHECKS = CHECK_DB=$(PLACED_ODB) CHECK_SDC=$(FLOW_SDC) CHECK_STAGE=place $(FLOW_OPENROAD) $(FLOW_DIR)/flow_checks.tcl

# Stage keys: a digest of each stage's input files and settings, chained through the stages
FLOW_TOOL_VERSIONS  := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)
FLOW_STAGE_SETTINGS := $(NUM_CORES) $(DONT_USE_CELLS) $(RTL_FILES) $(FLOW_SDC) $(WINDOW_BYTES) $(FLOORPLAN_CORE_WIDTH) \
	$(FLOW_TOOL_VERSIONS)
flow_digest = $(shell { cat $(1) 2>/dev/null; printf '%s\n' '$(2)'; } | sha256sum | cut -d' ' -f1)

FLOW_SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_SDC) $(FLOW_DIR)/synth_names.tcl
FLOW_FLOORPLAN_INPUTS := $(FLOW_SDC) $(FLOW_DIR)/config.mk $(FLOW_DIR)/stage_settings.tcl $(FLOW_DIR)/floorplan_lib.tcl \
	$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/macros.tcl \
	$(FLOW_DIR)/keepout.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_mesh.tcl $(FLOW_DIR)/pdn_checks.tcl
FLOW_PLACE_INPUTS     := $(FLOW_DIR)/config.mk $(FLOW_DIR)/stage_settings.tcl $(FLOW_DIR)/scan_stitch.tcl \
	$(FLOW_DIR)/strip_density.tcl

# Synthesis sees only the design, source, synthesis and macro sections of the settings; a section starts with a
# comment after a blank line
FLOW_SYNTH_SETTINGS := $(shell awk '/^$$/ {blank = 1; next} /^\# / && blank {keep = /^\# (Design|Sources|Synthesis|Macro views)/} {blank = 0} keep' \
	$(FLOW_DIR)/config.mk)

FLOW_SYNTH_KEY     := $(call flow_digest,$(FLOW_SYNTH_INPUTS),$(FLOW_STAGE_SETTINGS) $(FLOW_SYNTH_SETTINGS))
FLOW_FLOORPLAN_KEY := $(call flow_digest,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_SYNTH_KEY))
FLOW_PLACE_KEY     := $(call flow_digest,$(FLOW_PLACE_INPUTS),$(FLOW_FLOORPLAN_KEY))

# Run a stage unless its key and database are unchanged: stage, key, database, ORFS targets
define flow_run_stage
mkdir -p $(FLOW_STAMPS); \
if [ -f $(3) ] && [ "$$(cat $(FLOW_STAMPS)/$(1).key 2>/dev/null)" = "$(2)" ]; then \
  echo "$(1): inputs unchanged, keeping $(notdir $(3))"; \
else \
  echo "$(1): running"; \
  rm -f $(FLOW_STAMPS)/$(1).key; \
  flock -n $(FLOW_BUILD)/.lock $(FLOW_ORFS) $(4) || { echo "$(1): failed (or another flow run holds $(FLOW_BUILD)/.lock)"; exit 1; }; \
  echo $(2) > $(FLOW_STAMPS)/$(1).key; \
fi
endef

.PHONY: synth floorplan place check-bumps check-bumps-fault check-floorplan check-floorplan-fault flow-checks layout-image layout-image-routed flow-times \
	flow-inputs

flow-inputs:
	@for file in $(RTL_FILES) $(FLOW_SDC); do \
	  test -f $$file || { echo "missing flow input: $$file"; exit 1; }; \
	done
	@mkdir -p $(FLOW_BUILD)

synth: flow-inputs
	@$(call flow_run_stage,synth,$(FLOW_SYNTH_KEY),$(FLOW_RESULTS)/1_synth.odb,clean_synth synth)
	@CHECK_DB=$(FLOW_RESULTS)/1_synth.odb CHECK_SDC=$(FLOW_SDC) CHECK_STAGE=synth $(FLOW_OPENROAD) $(FLOW_DIR)/flow_checks.tcl

floorplan: synth
	@$(call flow_run_stage,floorplan,$(FLOW_FLOORPLAN_KEY),$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan)

place: floorplan
	@$(call flow_run_stage,place,$(FLOW_PLACE_KEY),$(FLOW_RESULTS)/3_place.odb,do-place)
	@$(FLOW_PLACE_CHECKS)
	@$(MAKE) --no-print-directory check-bumps

# Hold the committed bump feed points to those that the floorplan wrote, because the sign-off's IR check reads the
# committed file
FLOW_BUMPS    := $(FLOW_BUILD)/bumps.toml
SIGNOFF_BUMPS := $(FLOW_ROOT)/signoff/tenon_ogw.bumps.toml
flow_compare_bumps = \
	if ! grep -q '^sources\.VDD' $(FLOW_BUMPS) 2>/dev/null || ! grep -q '^sources\.VSS' $(FLOW_BUMPS); then \
	  echo "check-bumps: FAIL, $(FLOW_BUMPS) holds no feed points for VDD and VSS"; exit 1; fi; \
	if cmp -s <(grep '^sources\.' $(FLOW_BUMPS)) <(grep '^sources\.' $(1)); then \
	  echo "check-bumps: PASS, $(notdir $(1)) holds the floorplan's feed points"; \
	else echo "check-bumps: FAIL, the feed points in $(1) differ from $(FLOW_BUMPS); copy its sources lines over"; \
	  exit 1; fi

check-bumps:
	@$(call flow_compare_bumps,$(SIGNOFF_BUMPS))

# Show check-bumps failing on a copy with one feed point moved
check-bumps-fault:
	@mkdir -p $(FLOW_BUILD)/faults
	@sed '0,/\["M9", \([0-9]*\)\./s//["M9", 1\1./' $(FLOW_BUMPS) > $(FLOW_BUILD)/faults/bumps.toml
	@if ( $(call flow_compare_bumps,$(FLOW_BUILD)/faults/bumps.toml) ); then \
	  echo "check-bumps-fault: FAIL, the check passed a moved feed point"; exit 1; \
	else \
	  echo "check-bumps-fault: PASS, the check rejected the moved feed point"; \
	fi

flow-checks:
	@$(FLOW_PLACE_CHECKS)

check-floorplan:
	@CHECK_DB=$(PLACED_ODB) CHECK_CONFIG=$(FLOW_DIR)/config.mk CHECK_CHAINS=$(FLOW_PLACED_CHAINS) \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Show check_floorplan failing on a placed database with a macro moved into the keep-out
check-floorplan-fault:
	@FAULT_INPUT=$(PLACED_ODB) FAULT_OUTPUT=$(FLOW_BUILD)/faults/macro_in_keepout.odb \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/tests/faults/macro_in_keepout.tcl
	@if CHECK_DB=$(FLOW_BUILD)/faults/macro_in_keepout.odb CHECK_CONFIG=$(FLOW_DIR)/config.mk CHECK_CHAINS=$(FLOW_PLACED_CHAINS) \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: FAIL, the check passed a macro in the keep-out"; exit 1; \
	else \
	  echo "check-floorplan-fault: PASS, the check rejected the macro in the keep-out"; \
	fi

# Show the scan mode check of flow/scan_mode.tcl passing on the tree's database and failing with scan mode held on its
# buffer
scan-mode-fault:
	@FAULT_INPUT=$(FLOW_RESULTS)/4_cts.odb FAULT_SDC=$(FLOW_RESULTS)/4_cts.sdc \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/tests/faults/scan_mode_gate_held.tcl 2>&1 | grep -E '^(scan mode|scan-mode-fault)'; \
	  test $${PIPESTATUS[0]} -eq 0

# Draw the placed layout, or another stage's with LAYOUT_DB and LAYOUT_IMAGE
LAYOUT_DB    ?= $(PLACED_ODB)
LAYOUT_IMAGE ?= $(FLOW_LAYOUT)

layout-image:
	@IMAGE_DB=$(LAYOUT_DB) IMAGE_SHAPES=$(LAYOUT_IMAGE:.png=.shapes) $(FLOW_OPENROAD) $(FLOW_DIR)/layout_image.tcl
	@IMAGE_SHAPES=$(LAYOUT_IMAGE:.png=.shapes) IMAGE_FILE=$(LAYOUT_IMAGE) $(PYTHON_EXE) $(FLOW_DIR)/layout_image.py

# Draw the routed layout from the final GDS: M4 to M7 and the M9 straps over the cell outlines
layout-image-routed:
	@IMAGE_GDS=$(FLOW_RESULTS)/6_final.gds IMAGE_FILE=$(FLOW_BUILD)/tenon_ogw_route.png $(PYTHON_EXE) $(FLOW_DIR)/layout_routed.py

# Print each step's run time and peak memory
flow-times:
	@grep -H "Elapsed time" $(FLOW_LOGS)/*.log | sed -e 's|.*/||' -e 's/:Elapsed time:/ /'

# Stages from the clock tree on

# Thread count from the clock tree on, pinned like NUM_CORES and part of the keys; a run that shares the machine may
# give fewer
ROUTE_CORES ?= $(NUM_CORES)

# Thread count of the detailed router, which runs alone on the machine; its memory is set by the workers that it
# holds between batches, not by its threads (runs/route-13.rst)
DRT_CORES ?= 14

FLOW_CTS_INPUTS   := $(FLOW_SDC) $(FLOW_DIR)/config.mk $(FLOW_DIR)/stage_settings.tcl $(FLOW_DIR)/clock_tree.tcl \
	$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/scan_mode.tcl
FLOW_GRT_INPUTS   := $(FLOW_DIR)/config.mk $(FLOW_DIR)/stage_settings.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/scan_mode.tcl
FLOW_ROUTE_INPUTS := $(FLOW_DIR)/config.mk $(FLOW_DIR)/stage_settings.tcl $(FLOW_DIR)/route_snapshot.tcl
FLOW_ECO_INPUTS   := $(FLOW_DIR)/config.mk $(FLOW_DIR)/stage_settings.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_apply.tcl \
	$(FLOW_DIR)/swap_list.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/scan_mode.tcl
FLOW_FINAL_INPUTS := $(FLOW_DIR)/config.mk $(FLOW_DIR)/stage_settings.tcl $(FLOW_DIR)/def_wire_ends.py

FLOW_CTS_KEY   := $(call flow_digest,$(FLOW_CTS_INPUTS),$(FLOW_PLACE_KEY) $(ROUTE_CORES))
FLOW_GRT_KEY   := $(call flow_digest,$(FLOW_GRT_INPUTS),$(FLOW_CTS_KEY))
FLOW_ROUTE_KEY := $(call flow_digest,$(FLOW_ROUTE_INPUTS),$(FLOW_GRT_KEY) $(DRT_CORES))
FLOW_ECO_KEY   := $(call flow_digest,$(FLOW_ECO_INPUTS),$(FLOW_ROUTE_KEY))
FLOW_FINAL_KEY := $(call flow_digest,$(FLOW_FINAL_INPUTS),$(FLOW_ECO_KEY))

.PHONY: cts grt route route-resume eco final

cts: place
	@$(call flow_run_stage,cts,$(FLOW_CTS_KEY),$(FLOW_RESULTS)/4_cts.odb,NUM_CORES=$(ROUTE_CORES) do-cts)

grt: cts
	@$(call flow_run_stage,grt,$(FLOW_GRT_KEY),$(FLOW_RESULTS)/5_1_grt.odb,NUM_CORES=$(ROUTE_CORES) do-5_1_grt)

# Route in detail and add the filler cells on the global routes that grt saved, and keep the routed database apart
# for the repair that follows. The router saves its database after each iteration (flow/route_snapshot.tcl).
route: grt
	@$(call flow_run_stage,route,$(FLOW_ROUTE_KEY),$(FLOW_RESULTS)/5_route_unrepaired.odb,NUM_CORES=$(DRT_CORES) \
	  PRE_DETAIL_ROUTE_TCL=$(FLOW_DIR)/route_snapshot.tcl do-5_2_route && \
	  $(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_unrepaired.odb)

# Continue a detailed route that stopped, from the newest database that the router saved, to the end of the router's
# schedule (flow/route_resume.tcl), and finish the route stage as above
FLOW_SNAPSHOTS := $(FLOW_RESULTS)/route_snapshots
route-resume:
	@snapshot=$$(ls -t $(FLOW_SNAPSHOTS)/drt_iter*.odb 2>/dev/null | head -1); \
	if [ -z "$$snapshot" ]; then echo "route-resume: no saved route in $(FLOW_SNAPSHOTS)"; exit 1; fi; \
	echo "route-resume: continuing from $$snapshot"; \
	cp $$snapshot $(FLOW_RESULTS)/5_2_route_saved.odb && \
	flock -n $(FLOW_BUILD)/.lock $(FLOW_ORFS) NUM_CORES=$(DRT_CORES) \
	  run RUN_SCRIPT=$(FLOW_DIR)/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume && \
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc && \
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_unrepaired.odb && \
	echo $(FLOW_ROUTE_KEY) > $(FLOW_STAMPS)/route.key

# Repair the last setup misses on the extracted routed design by threshold voltage swaps, and apply them to the routed
# database in a second session, which writes 5_route.odb for the final stage
eco: route
	@$(call flow_run_stage,eco,$(FLOW_ECO_KEY),$(FLOW_RESULTS)/5_route.odb,NUM_CORES=$(ROUTE_CORES) \
	  run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  $(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply)

# Run the final report, with extraction, and write the GDS
# The wire ends of the DEF are folded before the merge (flow/def_wire_ends.py), and the stage fails if KLayout still
# joins a path, since the GDS would then differ from the database.
final: eco
	@$(call flow_run_stage,final,$(FLOW_FINAL_KEY),$(FLOW_RESULTS)/6_final.gds,NUM_CORES=$(ROUTE_CORES) \
	  do-final && $(PYTHON_EXE) $(FLOW_DIR)/def_wire_ends.py $(FLOW_RESULTS)/6_final.def && \
	  $(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-gds && \
	  { ! grep 'Joining path' $(FLOW_LOGS)/6_1_merge.log || { echo "final: KLayout joined the paths above"; false; }; })

# Hand-off views
include $(FLOW_DIR)/views.mk
