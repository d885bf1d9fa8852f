# Tenon-OGW build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/tenon_ogw.toml
ECO_CONFIG := signoff/tenon_ogw_eco.toml
SIGNOFF_CORES ?= 8

include model/model.mk
include tb/bench.mk
include tests/unit/unit.mk
include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include scripts/route_checks.mk
include scripts/views_checks.mk

.PHONY: help ci signoff-function signoff-eco-function signoff-early signoff-early-placed signoff signoff-full \
	signoff-record signoff-summary-test xcheck-final scan-sim-final

help:
	@echo "make vectors          regenerate tests/cases from the reference model"
	@echo "make model-test       self-check of the reference model"
	@echo "make bench            build the testbench and run every run on the RTL"
	@echo "make bench-reset-fault"
	@echo "                      show the power-up reset check rejecting macro requests held enabled in reset"
	@echo "make bench-reset-clear-fault"
	@echo "                      show it rejecting the table clear left active in reset"
	@echo "make bench-write-fault | bench-core-reset-fault"
	@echo "                      show the bench rejecting a stray class way write and a macro request held into a core reset"
	@echo "make unit-option      the option engine's unit bench"
	@echo "make unit-header-buffer"
	@echo "                      the header buffer's unit bench; unit-header-buffer-fault shows it failing"
	@echo "make synth | floorplan | place"
	@echo "                      the flow up to that stage, each stage redone when its inputs change"
	@echo "make check-bumps      hold signoff/tenon_ogw.bumps.toml to the feed points that the floorplan wrote"
	@echo "make check-floorplan  hold the placed design to the floorplan and scan targets"
	@echo "make cts | grt | route | eco | final"
	@echo "                      the flow on to GDS, with the routed repair as its own stage"
	@echo "make route-resume     go on with a stopped detailed route from the last iteration that the router saved"
	@echo "make functional-eco   the functional ECO on the base run's detailed route, to its own GDS (flow variant eco)"
	@echo "make eco-bench        the bench with the ECO's patches; eco-bench-before shows its BIST trials failing on the frozen RTL"
	@echo "make views            the hand-off views of the ECO's final design in build/views"
	@echo "make views-check      read each view in a session of its own; views-check-fault shows each check failing"
	@echo "make check-route      hold the routed design to the floorplan, scan, cell mix, wiring and clock targets"
	@echo "make scan-mode-fault  show the flow's scan mode check rejecting scan mode held on its buffer"
	@echo "make scan-sim-final   shift all sixteen chains of the final netlist; scan-sim-fault-final shows the check failing"
	@echo "make bist-sim         March C- through the TAP on the final netlist, clean and with a stuck-at bit per macro;"
	@echo "                      bist-sim-fault shows the check failing"
	@echo "make unit-cells       the cell count of each unit, hierarchy kept"
	@echo "make ci               what CI runs"
	@echo "make signoff          the whole flow, the functional ECO and the release sign-off of its final design"
	@echo "make signoff-record   a full sign-off run that writes its figures to runs/signoff.csv"

# Run the function checks of the sign-off command
signoff-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Run the lock, design and bench checks on the ECO's patched copy of the RTL and bench
signoff-eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco-function

# Run the early sign-off on the placed database
SIGNOFF_EARLY = signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

signoff-early: place
	$(SIGNOFF_EARLY)

# Run it on the placed database as it is, as CI does after its own placement step
signoff-early-placed:
	$(SIGNOFF_EARLY)

# Run every CI step, report each as it ends, and fail if any failed
# After the model's checks and the lock, design and bench checks of the ECO's patched copy, the sign-off function
# checks of the frozen design (6 threads) run beside the flow through placement
# (8 threads), and then the checks on the placed database run side by side, the early sign-off on 12 threads. Each
# step of a group writes a log of its own, which is printed when the group has ended. The early sign-off runs without
# the placement prerequisite, whose grid and timing checks the placement step has already run.
CI_FIRST  := model-test vectors-check signoff-summary-test signoff-eco-function
CI_SECOND := signoff-function place
CI_THIRD  := check-bumps-fault check-floorplan check-floorplan-fault signoff-early-placed
CI_SECOND_CORES := 6
CI_THIRD_CORES  := 12

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	note() { if [ $$2 -eq 0 ]; then passed=$$((passed + 1)); echo "=== ci: $$1 passed"; \
	  else failed=$$((failed + 1)); echo "=== ci: $$1 FAILED"; fi; }; \
	together() { \
	  cores=$$1; shift; \
	  for step in "$$@"; do \
	    echo "=== ci: $$step started, log build/ci/$$step.log"; \
	    $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$$cores > build/ci/$$step.log 2>&1 & \
	    eval "pid_$${step//-/_}=$$!"; \
	  done; \
	  for step in "$$@"; do \
	    eval "pid=\$$pid_$${step//-/_}"; wait $$pid; status=$$?; \
	    echo "=== ci: $$step, last 200 lines of build/ci/$$step.log"; tail -n 200 build/ci/$$step.log; \
	    note $$step $$status; \
	  done; \
	}; \
	start=$$(date +%s); \
	for step in $(CI_FIRST); do \
	  echo "=== ci: $$step"; $(MAKE) --no-print-directory $$step; note $$step $$?; \
	done; \
	together $(CI_SECOND_CORES) $(CI_SECOND); \
	together $(CI_THIRD_CORES) $(CI_THIRD); \
	echo "ci: $$passed passed, $$failed failed in $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$failed -eq 0

# Build the base run to GDS, the functional ECO on its detailed route and the ECO's hand-off views, then run the full
# sign-off of the ECO's final design and, beside it, the own checks on that design
# Each own check runs even when one before it failed, so that one run shows every miss. The sign-off takes hours and
# uses SIGNOFF_CORES threads; the own checks run one at a time on the remaining cores, and its log is printed at the end.
SIGNOFF_OWN_STEPS := functional-eco-check-fault eco-bench-before check-route check-route-fault scan-mode-fault \
	xcheck-final xcheck-fault scan-sim-final scan-sim-fault-final bist-sim bist-sim-fault views-check views-check-fault \
	bench-reset-fault bench-reset-clear-fault bench-write-fault bench-core-reset-fault

signoff: final functional-eco views
	@mkdir -p build/signoff; passed=0; failed=0; missed=; \
	echo "=== signoff: signoff-full started, log build/signoff/full.log"; \
	$(MAKE) --no-print-directory signoff-full > build/signoff/full.log 2>&1 & full=$$!; \
	for step in $(SIGNOFF_OWN_STEPS); do \
	  case $$step in \
	    *-fault|eco-bench-before) echo "=== signoff: $$step, a fault case: it passes when its check reports FAIL";; \
	    *) echo "=== signoff: $$step";; \
	  esac; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== signoff: $$step passed"; \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; echo "=== signoff: $$step FAILED"; fi; \
	done; \
	wait $$full; status=$$?; \
	echo "=== signoff: signoff-full, last 80 lines of build/signoff/full.log"; tail -n 80 build/signoff/full.log; \
	if [ $$status -eq 0 ]; then passed=$$((passed + 1)); echo "=== signoff: signoff-full passed"; \
	else failed=$$((failed + 1)); missed="$$missed signoff-full"; echo "=== signoff: signoff-full FAILED"; fi; \
	echo "signoff: $$passed passed, $$failed failed$${missed:+:$$missed}"; \
	test $$failed -eq 0

# Run every check of the sign-off command on the ECO's final design with the release bars, under which an open item
# fails and the figures are compared with the record, then list what did not pass
signoff-full:
	@signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/full; status=$$?; \
	python3 scripts/signoff_summary.py build/signoff/full/report.json; \
	exit $$status

# Write the figures of a full run on the ECO's final design to runs/signoff.csv. The command refuses to record in a
# release run, so record in a run of its own after a change that moves the figures, and commit the file.
signoff-record:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/record

# Show the summary listing an open item with its figure, in the report of a sign-off run of the size check, and
# failing on a report without a verdict
signoff-summary-test:
	@mkdir -p build/signoff
	@echo "signoff-summary-test: a report with size open"
	@if python3 scripts/signoff_summary.py tests/fixtures/signoff/report_size_open.json > build/signoff/summary-test.log; \
	then echo "signoff-summary-test: FAIL, the summary passed an open report"; exit 1; fi
	@cat build/signoff/summary-test.log
	@grep -q '^signoff summary:   cells fail: 91657 cells (at most 75000).*(on the open list)$$' build/signoff/summary-test.log || \
	  { echo "signoff-summary-test: FAIL, the open item and its figure are not listed"; exit 1; }
	@echo "signoff-summary-test: a report without a verdict"
	@if python3 scripts/signoff_summary.py tests/cases/signoff/report_broken.json; \
	then echo "signoff-summary-test: FAIL, the summary passed a report without a verdict"; exit 1; fi
	@echo "signoff-summary-test: PASS, open item listed with its figure, broken report rejected"

xcheck-final:
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(abspath $(FINAL_RESULTS))/6_final.v

scan-sim-final:
	@$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(abspath $(FINAL_RESULTS))/6_final.odb

# Read the final database, since the chain file follows the reorder after the tree and no longer matches the placement
scan-sim-fault-final:
	@$(MAKE) --no-print-directory scan-sim-fault SCAN_ODB=$(abspath $(FINAL_RESULTS))/6_final.odb
