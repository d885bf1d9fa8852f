# Unit benches

UNIT_DIR := build/unit
UNIT_THREADS := 4

# Option engine: its units, the SRAM wrappers with their collars and macro models, and the kit's clock gate
UNIT_OPTION_RTL := rtl/ogw_pkg.sv rtl/ogw_option_queue.sv rtl/ogw_carry_save_reduce.sv rtl/ogw_window.sv \
  rtl/ogw_walker.sv rtl/ogw_class_lookup.sv rtl/ogw_rewriter.sv rtl/ogw_option_engine.sv \
  rtl/ogw_sram_256x64.sv rtl/ogw_sram_256x128.sv rtl/ogw_bist_collar.sv rtl/ogw_clock_gate.sv
UNIT_OPTION_MODELS := tb/models/ogw_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
UNIT_OPTION_FILES := $(UNIT_OPTION_MODELS) $(UNIT_OPTION_RTL) tests/unit/ogw_option_engine_tb.sv
UNIT_OPTION_BINARY := $(UNIT_DIR)/option/Vogw_option_engine_tb

.PHONY: unit-option

$(UNIT_OPTION_BINARY): $(UNIT_OPTION_FILES) tests/unit/unit.mk
	@mkdir -p $(UNIT_DIR)/option
	verilator --binary --timing -j $(UNIT_THREADS) --build-jobs $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps +define+OGW_OPTION_WINDOW_BYTES=128 \
	  --top-module ogw_option_engine_tb \
	  -Mdir $(UNIT_DIR)/option $(UNIT_OPTION_FILES) > $(UNIT_DIR)/option/build.log 2>&1 \
	  || { tail -40 $(UNIT_DIR)/option/build.log; exit 1; }

# Every strip mask of eight options, back-to-back rewrites with inserts, then random traffic
# The unit bench checks a window of 32 words, so it builds the option engine at 128 bytes whatever the design's depth.
unit-option: $(UNIT_OPTION_BINARY)
	$(UNIT_OPTION_BINARY) | tee $(UNIT_DIR)/option/run.log
	@test "$$(grep -v '^- ' $(UNIT_DIR)/option/run.log | tail -n 1)" = "BENCH PASS"
