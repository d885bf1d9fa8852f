# Tenon-OGW flow settings

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Design
export DESIGN_NAME     = tenon_ogw
export DESIGN_NICKNAME = tenon_ogw
export PLATFORM        = asap7

# Sources, passed in by flow/flow.mk, and the option window depth in bytes
export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export WINDOW_BYTES      ?= 96
export VERILOG_DEFINES    = -D OGW_OPTION_WINDOW_BYTES=$(WINDOW_BYTES)

# Synthesis, mapped with the area script. The registered scan bypass (576 flip-flops) took the placed design to
# 54.6% of the core less the keep-out, past the 53 +-1% target of the frozen outline. The area script maps the same
# netlist into 293 um2 less logic (2.2% of the cells), with the same worst slack before placement, and the clock tree
# stage repairs timing.
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HIER_SEPARATOR   = .
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

export ABC_AREA               = 1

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

# Floorplan: the outline is frozen with the RTL at a 272.16 um core width, which fills the core less the keep-out to
# 53% with the measured synthesized area (macros and scan flops included). With auto, flow/floorplan.tcl sizes the
# core from each synthesis instead.
export FLOORPLAN_CORE_WIDTH ?= 272.16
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
# Each cell is padded by one site on either side, in global and in detailed placement, so that neighbours leave room
# for the router's M2 reach to their pins; M2 end-of-line faults next to pins were the largest class inside the
# router's workers on route-11. The padding adds about 20% to the cells' width (9.8 sites on average), which takes
# the cells from 47% to 56% of the core outside the macros and the keep-out, so the density target rises to 0.65.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY          = 0.65
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# Placement density in the 40 um strip under the north macro band, capped at 75% by a soft blockage
# (flow/strip_density.tcl)
export MACRO_STRIP_HEIGHT    = 40
export MACRO_STRIP_DENSITY   = 75
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/strip_density.tcl

# Clock tree: BUFx12 in LVT, the flops' own flavor, at every level, with the tree's inner wires estimated on M5
# (flow/clock_tree.tcl). One strong buffer keeps the delay per level even. The leaf nets route on M2 to M4 like
# signal nets, so flow/clock_tree.tcl caps a gated leaf at 7 sinks to keep its slew under the 60 ps limit. The macros'
# clock pins join the register tree afterwards, and flow/cts.tcl then reads the constraints again and repairs timing.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# Global routing: flow/route.tcl sets the layer adjustments, and stops the flow ahead of detailed routing while any
# overflow remains. The router is allowed to finish with congestion so that the stage can draw the congestion map.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Scan
export SCAN_CHAINS  = 16
export SCAN_EXCLUDE = u_tap.* u_reset_synchronizer.* u_scan_mode_synchronizer.*

# Bumps
export BUMP_PITCH = 50
export BUMP_SIZE  = 25
