# Top level flow, lane views to GDS

TOP_CONFIG = flow/bfp_top/config.mk
TOP_WORK ?= build/bfp_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/bfp_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/bfp_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/bfp_top/base
TOP_STAMPS = $(TOP_WORK)/stamps

TOP_SDC ?= constraints/bfp_top_func.sdc
TOP_SDC_FILES = $(TOP_SDC) constraints/bfp_common.tcl constraints/bfp_top_forward.tcl \
	constraints/bfp_top_async.tcl
TOP_RTL = rtl/bfp_pkg.sv rtl/bfp_sync.sv rtl/bfp_clock_gate.sv $(sort $(wildcard rtl/bfp_top*.sv))

# Synthesis and placement take the views of the placed lane (make top-lane-views); the clock
# tree and everything after it take the routed lane's (build/bfp_lane/views, make lane-views,
# flow/bfp_top/back.mk). The PLL's views are committed under views/. The choice does not look at
# what build/ holds, so a clean checkout builds the same way as an incremental one.
LANE_PLACED = build/bfp_lane/results/asap7/bfp_lane/base/3_place.odb
LANE_PLACED_VIEWS = build/bfp_lane/views_placed
LANE_VIEW_SDC ?= constraints/bfp_lane_func.sdc
TOP_LANE_VIEWS ?= $(LANE_PLACED_VIEWS)
TOP_PLL_VIEWS ?= views
TOP_VIEWS = $(TOP_LANE_VIEWS)/bfp_lane.lef $(TOP_LANE_VIEWS)/bfp_lane_ss.lib \
	$(TOP_LANE_VIEWS)/bfp_lane_ff.lib $(TOP_PLL_VIEWS)/bfp_pll.lef $(TOP_PLL_VIEWS)/bfp_pll_ss.lib \
	$(TOP_PLL_VIEWS)/bfp_pll_ff.lib

# DFFLQx4 has no scan twin either, and the top has falling-edge flops.
TOP_DONT_USE = $(ORFS_DONT_USE) DFFLQx4_ASAP7_75t_*

top_make = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BFP_ROOT)/$(TOP_CONFIG) WORK_HOME=$(BFP_ROOT)/$(TOP_WORK) \
	NUM_CORES=$(ORFS_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_SDC=$(BFP_ROOT)/$(TOP_SDC) \
	LANE_VIEW_DIR=$(BFP_ROOT)/$(TOP_LANE_VIEWS) PLL_VIEW_DIR=$(BFP_ROOT)/$(TOP_PLL_VIEWS) $(1)

TOP_SETTINGS = orfs=$(FLOW_HOME) cores=$(ORFS_CORES) dont_use='$(TOP_DONT_USE)' \
	lane_views=$(TOP_LANE_VIEWS) pll_views=$(TOP_PLL_VIEWS)
TOP_SHARED = flow/common/orfs.mk flow/bfp_top/top.mk $(TOP_CONFIG)

.PHONY: top-lane-views top-synth top-counts top-plan top-floorplan top-place top-timing \
	top-checks top-image

# Placed lane views, one corner a session
top-lane-views:
	$(call stage,$(TOP_STAMPS)/lane_views,$(LANE_PLACED) $(LANE_VIEW_SDC) constraints/bfp_common.tcl \
	  flow/bfp_top/lane_views.tcl flow/common/lane_abstract.tcl flow/common/orfs.mk flow/bfp_top/top.mk,,\
	  $(LANE_PLACED_VIEWS)/bfp_lane.lef $(LANE_PLACED_VIEWS)/bfp_lane_ss.lib \
	  $(LANE_PLACED_VIEWS)/bfp_lane_tt.lib $(LANE_PLACED_VIEWS)/bfp_lane_ff.lib,\
	  rm -f $(LANE_PLACED_VIEWS)/bfp_lane* && \
	  for corner in SS TT FF; do \
	    $(call top_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_top/lane_views.tcl \
	      RUN_LOG_NAME_STEM=0_lane_views_$$corner VIEW_CORNER=$$corner \
	      LANE_VIEW_ODB=$(BFP_ROOT)/$(LANE_PLACED) LANE_VIEW_SDC=$(BFP_ROOT)/$(LANE_VIEW_SDC) \
	      LANE_VIEW_DIR=$(BFP_ROOT)/$(LANE_PLACED_VIEWS)) && \
	    test -s $(LANE_PLACED_VIEWS)/bfp_lane_`echo $$corner | tr A-Z a-z`.lib || exit 1; \
	  done && test -s $(LANE_PLACED_VIEWS)/bfp_lane.lef)

ifeq ($(TOP_LANE_VIEWS),$(LANE_PLACED_VIEWS))
top-synth: top-lane-views
endif
ifeq ($(TOP_LANE_VIEWS),build/bfp_lane/views)
top-synth: lane-views
endif

top-synth:
	$(call stage,$(TOP_STAMPS)/synth,$(TOP_SHARED) $(TOP_RTL) $(TOP_SDC_FILES) $(TOP_VIEWS),$(TOP_SETTINGS),\
	  $(TOP_RESULTS)/1_synth.odb,\
	  rm -f $(TOP_RESULTS)/clock_period.txt && \
	  $(call top_make,do-yosys-canonicalize do-yosys do-1_synth))

top-counts: top-synth
	$(call top_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=1_cell_counts)

top-plan: top-synth
	$(call stage,$(TOP_STAMPS)/plan,$(TOP_STAMPS)/synth flow/bfp_top/floorplan.py $(TOP_SHARED),,\
	  $(TOP_WORK)/plan/plan.json,\
	  rm -f $(TOP_WORK)/plan/plan.json && \
	  $(call top_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_top/floorplan.py RUN_LOG_NAME_STEM=2_0_plan) && \
	  test -s $(TOP_WORK)/plan/plan.json)

# plan/*.tcl follow from the plan stage's stamp (see lane-floorplan in flow/bfp_lane/lane.mk).
top-floorplan: top-plan
	$(call stage,$(TOP_STAMPS)/floorplan,$(TOP_STAMPS)/plan $(TOP_SHARED) \
	  flow/bfp_top/pre_floorplan.tcl flow/bfp_top/post_floorplan.tcl flow/bfp_top/post_macro_place.tcl \
	  flow/bfp_top/pdn.tcl flow/bfp_top/post_pdn.tcl flow/common/scan.tcl,,\
	  $(TOP_RESULTS)/2_floorplan.odb,\
	  $(call top_make,do-floorplan))

top-place: top-floorplan
	$(call stage,$(TOP_STAMPS)/place,$(TOP_STAMPS)/floorplan $(TOP_SHARED) \
	  flow/bfp_top/post_global_place.tcl flow/bfp_top/pre_detail_place.tcl flow/common/scan.tcl flow/common/spares.tcl \
	  flow/common/connect_supplies.tcl,,\
	  $(TOP_RESULTS)/3_place.odb,\
	  $(call top_make,do-place))

top-timing: top-place
	$(call top_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_top/report_placed.tcl RUN_LOG_NAME_STEM=3_timing)

top-checks: top-place
	$(call top_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_checks \
	  CHECK_SDC=$(BFP_ROOT)/$(TOP_SDC))

# Placement picture for the run records, kept small
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_LANE_VIEWS)/bfp_lane.lef $(TOP_PLL_VIEWS)/bfp_pll.lef

top-image: top-place
	$(call top_make,3_place.odb.def)
	rm -f $(TOP_WORK)/bfp_top_placed.png
	klayout -zz -r flow/common/layout_image.py -rd layout=$(TOP_RESULTS)/3_place.odb.def \
	  -rd lefs='$(TOP_LEFS)' -rd png=$(TOP_WORK)/bfp_top_placed.png -rd width=800 \
	  > $(TOP_LOGS)/3_image.log 2>&1
	test -s $(TOP_WORK)/bfp_top_placed.png
