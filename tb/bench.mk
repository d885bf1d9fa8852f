# Testbench build and runs

BENCH_THREADS := 8
BENCH_TOP := tenon_ogw_tb
BENCH_RUNS := workload long mixed punt config backpressure credits reset bist bist_fault bist_stop tap scan_capture
BENCH_PERIOD_NS := 0.943

# Design and model sources, package first; BENCH_DUT and BENCH_MODELS can point at other files
BENCH_DUT ?= $(filter-out rtl/ogw_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS ?= tb/models/ogw_fault_pkg.sv $(filter-out tb/models/ogw_fault_pkg.sv tb/models/asap7_cells.sv,$(wildcard tb/models/*.sv))

# Kit cells that the RTL instantiates (clock gates, hand-placed buffers) come from behavioural models, because the kit's
# gate-level clock gate races the ungated flip-flops on the same edge in some Verilator builds
BENCH_CELLS := tb/models/asap7_cells.sv
BENCH_SOURCES := tb/ogw_tap_driver.sv tb/tenon_ogw_tb.sv
BENCH_FILES := rtl/ogw_pkg.sv $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_DUT) $(BENCH_SOURCES)

# Option window depth in bytes (model/model.mk). The default depth runs on the committed vectors; another depth builds
# its own testbench and runs on vectors that the model generates for it into the build folder.
WINDOW_BYTES ?= 96
ifeq ($(WINDOW_BYTES),96)
BENCH_DIR := build/bench
BENCH_CASES := tests/cases
BENCH_VECTORS :=
else
BENCH_DIR := build/bench-$(WINDOW_BYTES)
BENCH_CASES := $(MODEL_DEPTH_CASES)
BENCH_VECTORS := vectors-depth
endif

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-reset-fault

bench-build: $(BENCH_BINARY)

# Treat the option engine's depth check as an error, which -Wno-fatal would leave a warning
$(BENCH_BINARY): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Werror-USERFATAL -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps \
	  +define+OGW_OPTION_WINDOW_BYTES=$(WINDOW_BYTES) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every run from the project root; a failing run listed in tb/pending does not fail the target
bench: $(BENCH_BINARY) $(BENCH_VECTORS)
	@echo "bench: option window of $(WINDOW_BYTES) bytes, vectors in $(BENCH_CASES)"
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) +cases=$(BENCH_CASES) +verilator+quiet \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^FIGURE //' | paste -sd ',' -); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    printf '%-14s PASS  %6.1f s  %s\n' $$run $$seconds "$$figures"; \
	  else \
	    reason=$$(grep -s "^tenon_ogw:bench:test=$$run " tb/pending | sed 's/^[^ ]* *//'); \
	    printf '%-14s FAIL  %6.1f s  %s\n' $$run $$seconds "$$figures"; \
	    grep -m 1 -E '^ERROR|%Error|%Fatal' $(BENCH_DIR)/$$run.log | cut -c 1-200 | sed 's/^/               /'; \
	    if [ -n "$$reason" ]; then echo "               pending: $$reason"; else failed=$$((failed + 1)); fi; \
	  fi; \
	done; \
	echo "bench: $$(echo "$$(date +%s.%N) - $$total_start" | bc | xargs printf '%.1f') s in all, $$failed unexpected failures"; \
	test $$failed -eq 0

# Show the power-up read check rejecting the tunnel ways' request register held enabled through reset
BENCH_RESET_FAULT := $(BENCH_DIR)-reset-fault
BENCH_RESET_FAULT_RTL := $(BENCH_RESET_FAULT)/ogw_tunnel_lookup.sv

bench-reset-fault: $(BENCH_VECTORS)
	@mkdir -p $(BENCH_RESET_FAULT)
	@sed "s/way_enable <= 4'd0;/way_enable <= 4'hF;/" rtl/ogw_tunnel_lookup.sv > $(BENCH_RESET_FAULT_RTL)
	@if cmp -s rtl/ogw_tunnel_lookup.sv $(BENCH_RESET_FAULT_RTL); then \
	  echo "bench-reset-fault: FAIL, the fault was not applied"; exit 1; fi
	@echo "bench-reset-fault: building with the way requests held enabled in reset"
	@$(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_DIR=$(BENCH_RESET_FAULT) \
	  BENCH_DUT="$(filter-out rtl/ogw_tunnel_lookup.sv,$(BENCH_DUT)) $(BENCH_RESET_FAULT_RTL)" \
	  > $(BENCH_RESET_FAULT)/make.log 2>&1 || { tail -20 $(BENCH_RESET_FAULT)/make.log; exit 1; }
	@$(BENCH_RESET_FAULT)/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD_NS) +cases=$(BENCH_CASES) \
	  +verilator+quiet > $(BENCH_RESET_FAULT)/workload.log 2>&1; \
	if grep -q '^ERROR.*read [0-9]* times in reset after the first clk edge' $(BENCH_RESET_FAULT)/workload.log \
	    && grep -q 'BENCH FAIL' $(BENCH_RESET_FAULT)/workload.log; then \
	  echo "bench-reset-fault: PASS, the bench rejected the way requests held enabled in reset"; \
	  grep -m 1 '^ERROR' $(BENCH_RESET_FAULT)/workload.log; \
	else echo "bench-reset-fault: FAIL, the bench did not report reads in reset"; \
	  grep -v '^- ' $(BENCH_RESET_FAULT)/workload.log | tail -n 3; exit 1; fi
