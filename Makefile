# Tenon-OGW build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/tenon_ogw.toml
SIGNOFF_CORES ?= 8

include model/model.mk
include tb/bench.mk
include tests/unit/unit.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help ci ci-steps signoff-function signoff-early signoff

help:
	@echo "make vectors          regenerate tests/cases from the reference model"
	@echo "make model-test       self-check of the reference model"
	@echo "make bench            build the testbench and run every run on the RTL"
	@echo "make unit-option      the option engine's unit bench"
	@echo "make synth | floorplan | place"
	@echo "                      the flow up to that stage, each stage redone when its inputs change"
	@echo "make check-floorplan  hold the placed design to the floorplan and scan targets"
	@echo "make ci               what CI runs"
	@echo "make signoff          the whole flow and the full sign-off"

# Run the function checks of the sign-off command
signoff-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Run the early sign-off on the placed database
signoff-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

# Run every CI step, report each as it ends, and fail if any failed
CI_OWN_CHECKS := xcheck xcheck-fault scan-sim
CI_STEPS := model-test vectors-check signoff-function place check-floorplan check-floorplan-fault signoff-early $(CI_OWN_CHECKS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
