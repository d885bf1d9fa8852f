# Tenon-OGW flow settings

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Design
export DESIGN_NAME     = tenon_ogw
export DESIGN_NICKNAME = tenon_ogw
export PLATFORM        = asap7

# Sources, passed in by flow/flow.mk
export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

# Synthesis
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HIER_SEPARATOR   = .

# Macro views, typical only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15

# Derates and layer resistance, applied whenever a stage loads the design
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/stage_settings.tcl

# Floorplan: the plan's core was 244 um wide for its 50,000-cell estimate. The width is set from the measured
# synthesized area (27,022 um2 with macros and scan flops, reported by flow/floorplan.tcl) so that the core less the
# keep-out is filled to 53%, until the outline is frozen with the RTL.
export FLOORPLAN_CORE_WIDTH ?= 279
export FLOORPLAN_ASPECT      = 1.5
export FLOORPLAN_MARGIN      = 2.16
export KEEPOUT_SIZE          = 30
export MACRO_BAND_HEIGHT     = 84
export MACRO_CHANNEL         = 10
export MACRO_HALO            = 1
export MACRO_ROWS_HALO_X     = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y     = $(MACRO_HALO)
export TARGET_UTILIZATION    = 53
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export PRE_TAPCELL_TCL       = $(FLOW_DIR)/keepout.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/pdn_mesh.tcl

# Routing layers: signals M1 to M7, power M8 and M9
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PIN_LAYER_SIDES       = M4
export PIN_LAYER_SOUTH       = M5

# Placement; the flow's metrics reports cost minutes a stage, and flow_checks.tcl reports timing instead
export PLACE_DENSITY          = 0.60
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# Scan
export SCAN_CHAINS  = 16
export SCAN_EXCLUDE = u_tap.* u_reset_synchronizer.* u_scan_mode_synchronizer.*

# Bumps
export BUMP_PITCH = 50
export BUMP_SIZE  = 25
