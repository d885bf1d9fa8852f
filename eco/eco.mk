# Functional ECO

# The RTL and flow scripts of the frozen design stay as they are, so that the base flow rebuilds its routed database.
# The ECO applies its RTL and bench changes (eco/*.patch) to a copy in build/eco/source, resynthesizes the copy's RTL
# into flow variant eco, edits the base run's detailed route by eco/functional_eco.tcl, routes the nets that it
# touched, runs the routed repair and the final stage anew, and writes the final database and GDS of variant eco.
ECO_DIR       := $(FLOW_ROOT)/eco
ECO_SOURCE    := $(FLOW_ROOT)/build/eco/source
ECO_PATCHES   := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_RTL_FILES := $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_VARIANT   := eco
ECO_RESULTS   := $(FLOW_BUILD)/results/asap7/tenon_ogw/$(ECO_VARIANT)
ECO_LOGS      := $(FLOW_BUILD)/logs/asap7/tenon_ogw/$(ECO_VARIANT)
ECO_ORFS       = $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) 'RTL_FILES=$(ECO_RTL_FILES)'

# Stage key: the frozen RTL, the patches, the ECO and repair scripts and the base route
ECO_INPUTS    := $(RTL_FILES) $(ECO_DIR)/rtl.patch $(ECO_DIR)/functional_eco.tcl $(FLOW_ROOT)/scripts/register_cone.py \
	$(FLOW_ECO_INPUTS) $(FLOW_FINAL_INPUTS)
ECO_KEY       := $(call flow_digest,$(ECO_INPUTS),$(FLOW_ROUTE_KEY) $(DRT_CORES) $(ROUTE_CORES))

.PHONY: eco-source eco-bench eco-bench-before functional-eco functional-eco-check functional-eco-check-fault

# Copy the RTL and bench and apply the patches
# Only files whose content changed are rewritten, so that the bench and the stage keys see no change otherwise.
eco-source:
	@rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	@cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(ECO_SOURCE).new < $$patch || { echo "eco-source: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCE).new && find . -name '*.orig' -delete && for file in $$(find . -type f); do \
	  if ! cmp -s $$file $(ECO_SOURCE)/$$file; then mkdir -p $$(dirname $(ECO_SOURCE)/$$file); cp $$file $(ECO_SOURCE)/$$file; fi; \
	done
	@rm -rf $(ECO_SOURCE).new

# Run the patched bench on the patched RTL
ECO_BENCH_SOURCES := 'BENCH_SOURCES=build/eco/source/tb/ogw_tap_driver.sv build/eco/source/tb/tenon_ogw_tb.sv'

eco-bench: eco-source
	@$(MAKE) --no-print-directory bench BENCH_DIR=build/eco/bench $(ECO_BENCH_SOURCES) \
	  'BENCH_DUT=$(filter-out %/ogw_pkg.sv,$(patsubst $(FLOW_ROOT)/%,%,$(ECO_RTL_FILES)))'

# Run the patched bench on the frozen RTL, where the BIST stop and restart trials of run bist_stop must fail
eco-bench-before: eco-source
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=build/eco/bench-before $(ECO_BENCH_SOURCES)
	@echo "eco-bench-before: running bist_stop on the frozen RTL"
	@build/eco/bench-before/obj/V$(BENCH_TOP) +test=bist_stop +period_ns=$(BENCH_PERIOD_NS) +cases=tests/cases \
	  +verilator+quiet > build/eco/bench-before/bist_stop.log 2>&1; \
	grep -E '^\[bist_(stop|restart)\] trial [0-9]+: [1-9][0-9]* errors' build/eco/bench-before/bist_stop.log; \
	verdict=$$(grep -o 'BENCH FAIL.*' build/eco/bench-before/bist_stop.log | tail -n 1); \
	if [ -z "$$verdict" ]; then \
	  echo "eco-bench-before: FAIL, bist_stop did not fail on the frozen RTL"; exit 1; \
	fi; \
	echo "eco-bench-before: PASS, bist_stop on the frozen RTL ends with $$verdict"

# Resynthesize, edit, check, route, repair and finish
# The new logic is compared with the resynthesized RTL's before the route, since the route takes over an hour.
functional-eco: route eco-source
	@mkdir -p $(FLOW_STAMPS) $(ECO_RESULTS)
	@if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(FLOW_STAMPS)/functional-eco.key 2>/dev/null)" = "$(ECO_KEY)" ]; then \
	  echo "functional-eco: inputs unchanged, keeping 6_final.gds"; \
	else \
	  rm -f $(FLOW_STAMPS)/functional-eco.key; \
	  flock -n $(FLOW_BUILD)/.lock $(MAKE) --no-print-directory functional-eco-run || \
	    { echo "functional-eco: failed (or another flow run holds $(FLOW_BUILD)/.lock)"; exit 1; }; \
	  echo $(ECO_KEY) > $(FLOW_STAMPS)/functional-eco.key; \
	fi

.PHONY: functional-eco-run
functional-eco-run:
	@echo "functional-eco: resynthesizing the patched RTL into variant $(ECO_VARIANT)"
	@$(ECO_ORFS) clean_synth synth
	@$(MAKE) --no-print-directory functional-eco-check
	@cp $(FLOW_RESULTS)/5_route_unrepaired.odb $(ECO_RESULTS)/5_route_base.odb
	@cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_base.sdc
	@echo "functional-eco: editing and routing the base run's routed database"
	@$(ECO_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(ECO_DIR)/functional_eco.tcl RUN_LOG_NAME_STEM=5_6_functional_eco
	@echo "functional-eco: routed repair"
	@$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	@echo "functional-eco: final report and GDS"
	@$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) do-final
	@$(PYTHON_EXE) $(FLOW_DIR)/def_wire_ends.py $(ECO_RESULTS)/6_final.def
	@$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) do-gds
	@! grep 'Joining path' $(ECO_LOGS)/6_1_merge.log || { echo "functional-eco: KLayout joined the paths above"; false; }

# Check the new logic before routing
# Edit a copy of the base run's route without routing it, and compare the hold register's next state with the
# resynthesized RTL's for every value of the registers that it reads. The fault case compares the base run's final
# netlist, which has the logic before the change.
ECO_EDIT_RESULTS := $(FLOW_BUILD)/results/asap7/tenon_ogw/eco-edit
ECO_CONE_CHECK    = $(PYTHON_EXE) $(FLOW_ROOT)/scripts/register_cone.py $(ECO_RESULTS)/1_2_yosys.v

functional-eco-check:
	@test -f $(ECO_RESULTS)/1_2_yosys.v || { echo "functional-eco-check: no resynthesized netlist, run make functional-eco"; exit 1; }
	@mkdir -p $(ECO_EDIT_RESULTS)
	@cp $(FLOW_RESULTS)/5_route_unrepaired.odb $(ECO_EDIT_RESULTS)/5_route_base.odb
	@cp $(FLOW_RESULTS)/5_route.sdc $(ECO_EDIT_RESULTS)/5_route_base.sdc
	@echo "functional-eco-check: editing a copy of the base route"
	@set -o pipefail; ECO_EDIT_ONLY=1 $(FLOW_ORFS) FLOW_VARIANT=eco-edit NUM_CORES=4 \
	  run RUN_SCRIPT=$(ECO_DIR)/functional_eco.tcl RUN_LOG_NAME_STEM=5_6_functional_eco_edit | grep 'functional eco'
	@$(ECO_CONE_CHECK) $(ECO_EDIT_RESULTS)/5_6_eco_edit.v 'u_bist_controller.bist_hold_input$$'

functional-eco-check-fault:
	@if $(ECO_CONE_CHECK) $(FLOW_RESULTS)/6_final.v 'u_bist_controller.bist_hold_input$$'; then \
	  echo "functional-eco-check-fault: FAIL, the check passed the logic before the change"; exit 1; \
	else \
	  echo "functional-eco-check-fault: PASS, the check rejected the logic before the change"; \
	fi
