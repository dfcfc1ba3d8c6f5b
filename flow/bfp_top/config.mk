# ORFS configuration of the top level

BFP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(BFP_ROOT)/flow/bfp_top
export COMMON_FLOW_DIR = $(BFP_ROOT)/flow/common

export DESIGN_NAME = bfp_top
export DESIGN_NICKNAME = bfp_top
export PLATFORM = asap7

# Sources
# The lanes and the PLL are black boxes, read from their Liberty.
# The ECO stage synthesizes a patched copy of the RTL (TOP_RTL_DIR) with these same settings.
TOP_RTL_DIR ?= $(BFP_ROOT)/rtl
export VERILOG_FILES = $(TOP_RTL_DIR)/bfp_pkg.sv \
                       $(TOP_RTL_DIR)/bfp_sync.sv \
                       $(TOP_RTL_DIR)/bfp_clock_gate.sv \
                       $(sort $(wildcard $(TOP_RTL_DIR)/bfp_top*.sv))
TOP_SDC ?= $(BFP_ROOT)/constraints/bfp_top_func.sdc
export SDC_FILE = $(TOP_SDC)
export TOP_SDC

# Synthesis, as for the lane
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# Lane and PLL views
LANE_VIEW_DIR ?= $(BFP_ROOT)/build/bfp_lane/views
PLL_VIEW_DIR ?= $(BFP_ROOT)/views
export ADDITIONAL_LEFS = $(LANE_VIEW_DIR)/bfp_lane.lef $(PLL_VIEW_DIR)/bfp_pll.lef
export ADDITIONAL_LIBS = $(LANE_VIEW_DIR)/bfp_lane_ss.lib $(PLL_VIEW_DIR)/bfp_pll_ss.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEW_DIR)/bfp_lane_ss.lib $(PLL_VIEW_DIR)/bfp_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEW_DIR)/bfp_lane_ff.lib $(PLL_VIEW_DIR)/bfp_pll_ff.lib

# Floorplan
TOP_PLAN_DIR ?= $(WORK_HOME)/plan
export TOP_PLAN_DIR
export MID_CHANNEL = 12.0
export WEST_STRIP = 8.0
export PLL_HALO = 5.0
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_PLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/post_macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Power grid: width, spacing, pitch and offset of each strap pair
export TOP_M5_STRAPS = 0.12 0.072 5.4 0.300
export TOP_M6_STRAPS = 0.288 0.096 5.4 0.513
export TOP_M7_STRAPS = 0.544 0.256 10.8 2.0
export TOP_M8_STRAPS = 1.6 1.6 21.6 4.0
export TOP_M9_STRAPS = 1.6 1.6 21.6 4.0
export PLL_M8_STRAPS = 1.6 1.6 8.0 2.0
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
# Global placement without the routability mode. Its congestion estimate stays above target
# (1.10 to 1.37) from the bus wires between the fixed pins and the fenced stations, which
# spreading cells cannot change: at 1aa1222 it inflated and reverted without end and then
# stopped on divergence (GPL-0307). Without it the same placement converged at iteration 390.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl
export SCAN_CHAIN_LIMIT = 1500
export SCAN_SYNC_FIRST_STAGE = *first_stage*
# scan_out ports get this buffer when the chain is stitched (flow/common/scan.tcl)
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Repair
# Setup and slew on the routed top read worse than the global-route estimate: the east lane
# port paths went from +0.11 ps at global route to -48.96 ps on the extracted parasitics, and 11
# long nets reached 420 ps of slew against 320 (runs/bfp_top_route_2.rst, runs/bfp_top_signoff_1.rst).
# Repair aims past the limits by those margins.
export SETUP_SLACK_MARGIN = 50
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree to GDS
export TOP_FLOW_DIR = $(TOP_FLOW)
include $(TOP_FLOW)/backend.mk
