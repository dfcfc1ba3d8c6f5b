# ORFS configuration of the probe lane

BFP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_FLOW = $(BFP_ROOT)/flow/bfp_lane
export COMMON_FLOW_DIR = $(BFP_ROOT)/flow/common

export DESIGN_NAME = bfp_lane
export DESIGN_NICKNAME = bfp_lane
export PLATFORM = asap7

# Sources
LANE_RTL_DIR ?= $(BFP_ROOT)/rtl
export VERILOG_FILES = $(BFP_ROOT)/rtl/bfp_pkg.sv \
                       $(BFP_ROOT)/rtl/bfp_h3_pkg.sv \
                       $(LANE_RTL_DIR)/bfp_sync.sv \
                       $(LANE_RTL_DIR)/bfp_clock_gate.sv \
                       $(LANE_RTL_DIR)/bfp_bank_ram.sv \
                       $(sort $(wildcard $(LANE_RTL_DIR)/bfp_lane*.sv))
LANE_SDC ?= $(BFP_ROOT)/constraints/bfp_lane_func.sdc
export SDC_FILE = $(LANE_SDC)

# Synthesis
# The stock adder map and an RVT-first library set leave the slow corner well short of the
# clock, so we map without it and with LVT first, which also gives the flops.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export SYNTH_CANONICALIZE_TCL = $(LANE_FLOW)/canonicalize.tcl

# SRAM views
SRAM_NAME = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib

# The SRAM has only a typical view, so the same file serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
LANE_PLAN_DIR ?= $(WORK_HOME)/plan
export LANE_PLAN_DIR
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_PLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export LANE_M5_STRAPS = 0.12 0.072 5.4 0.300
export LANE_M6_STRAPS = 0.288 0.096 5.4 0.513

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1500
export SCAN_SYNC_FIRST_STAGE = *first_stage*
# scan_out ports get this buffer when the chain is stitched (flow/common/scan.tcl)
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R


# Repair
# A lane build whose repair aimed at the limits themselves left a 106-pin net at 326 ps of slew
# at FF after extraction, against 320 (runs/rtl_proof_points.rst). Repair aims past the slew and
# capacitance limits by these margins. With the spare cells beside the configuration queue, a
# 20% slew margin left its 130-pin select net at 330 ps at FF.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Clock tree to GDS
include $(LANE_FLOW)/backend.mk
