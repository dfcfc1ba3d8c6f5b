# Probe lane flow, synthesis to GDS and views

LANE_CONFIG = flow/bfp_lane/config.mk
LANE_WORK = build/bfp_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/bfp_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/bfp_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/bfp_lane/base
LANE_STAMPS = $(LANE_WORK)/stamps

LANE_RTL_DIR ?= rtl
LANE_SDC ?= constraints/bfp_lane_func.sdc
LANE_SCAN_SDC ?= constraints/bfp_lane_scan.sdc
LANE_SDC_SHARED = $(wildcard constraints/bfp_common.tcl)
LANE_RTL = rtl/bfp_pkg.sv rtl/bfp_h3_pkg.sv \
	$(LANE_RTL_DIR)/bfp_sync.sv $(LANE_RTL_DIR)/bfp_clock_gate.sv $(LANE_RTL_DIR)/bfp_bank_ram.sv \
	$(sort $(wildcard $(LANE_RTL_DIR)/bfp_lane*.sv))

lane_make = $(call orfs_make,$(LANE_CONFIG),$(LANE_WORK),\
	LANE_RTL_DIR=$(BFP_ROOT)/$(LANE_RTL_DIR) LANE_SDC=$(BFP_ROOT)/$(LANE_SDC) $(1))

LANE_SETTINGS = orfs=$(FLOW_HOME) cores=$(ORFS_CORES) dont_use='$(ORFS_DONT_USE)'
LANE_SHARED = $(LANE_CONFIG)
LANE_BACKEND = flow/bfp_lane/backend.mk

.PHONY: lane-synth lane-plan lane-floorplan lane-place lane-timing lane-checks \
	lane-check-floorplan lane-check-floorplan-self-test lane-counts lane-image lane-image-final ci-lane \
	lane-cts lane-grt lane-route lane-final lane-views lane-views-cts lane-gds

LANE_SYNTH_HOOKS = flow/bfp_lane/canonicalize.tcl flow/bfp_lane/h3_xor.v

lane-synth:
	$(call stage,$(LANE_STAMPS)/synth,$(LANE_SHARED) $(LANE_SYNTH_HOOKS) $(LANE_RTL) $(LANE_SDC) $(LANE_SDC_SHARED),$(LANE_SETTINGS),\
	  $(LANE_RESULTS)/1_synth.odb,\
	  rm -f $(LANE_RESULTS)/clock_period.txt && \
	  $(call lane_make,do-yosys-canonicalize do-yosys do-1_synth))

lane-counts: lane-synth
	$(call lane_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=1_cell_counts)

lane-plan: lane-synth
	$(call stage,$(LANE_STAMPS)/plan,$(LANE_STAMPS)/synth flow/bfp_lane/floorplan.py $(LANE_SHARED),,\
	  $(LANE_WORK)/plan/plan.json,\
	  $(call lane_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_lane/floorplan.py RUN_LOG_NAME_STEM=2_0_plan))

# The plan's scripts (plan/*.tcl) follow from the plan stage's inputs, which its stamp holds; they
# are not listed here, since a list read from build/ at parse time differs between a clean build
# and a later one.
lane-floorplan: lane-plan
	$(call stage,$(LANE_STAMPS)/floorplan,$(LANE_STAMPS)/plan $(LANE_SHARED) \
	  flow/bfp_lane/pre_floorplan.tcl flow/bfp_lane/post_floorplan.tcl flow/bfp_lane/pdn.tcl \
	  flow/common/scan.tcl flow/common/sram_clock.tcl,,\
	  $(LANE_RESULTS)/2_floorplan.odb,\
	  $(call lane_make,do-floorplan))

lane-place: lane-floorplan
	$(call stage,$(LANE_STAMPS)/place,$(LANE_STAMPS)/floorplan $(LANE_SHARED) \
	  flow/bfp_lane/post_global_place.tcl flow/common/scan.tcl flow/common/spares.tcl \
	  flow/common/connect_supplies.tcl,,\
	  $(LANE_RESULTS)/3_place.odb,\
	  $(call lane_make,do-place))

# Clock tree, with timing repair against the built tree
LANE_CTS_HOOKS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/sram_clock.tcl

lane-cts: lane-place
	$(call stage,$(LANE_STAMPS)/cts,$(LANE_STAMPS)/place $(LANE_SHARED) $(LANE_BACKEND) $(LANE_CTS_HOOKS) \
	  $(LANE_SDC) $(LANE_SDC_SHARED),,\
	  $(LANE_RESULTS)/4_cts.odb,\
	  $(call lane_make,do-cts))

# Global route, where we judge congestion and timing before the detailed router
lane-grt: lane-cts
	$(call stage,$(LANE_STAMPS)/grt,$(LANE_STAMPS)/cts $(LANE_SHARED) $(LANE_BACKEND),,\
	  $(LANE_RESULTS)/5_1_grt.odb,\
	  $(call lane_make,do-5_1_grt))

lane-route: lane-grt
	$(call stage,$(LANE_STAMPS)/route,$(LANE_STAMPS)/grt $(LANE_SHARED) $(LANE_BACKEND),route_cores=$(ROUTE_CORES),\
	  $(LANE_RESULTS)/5_route.odb,\
	  $(call lane_make,NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# Finishing, with a timing ECO (Vt swaps) on the filled database before the final reports
lane-final: lane-route
	$(call stage,$(LANE_STAMPS)/final,$(LANE_STAMPS)/route $(LANE_SHARED) $(LANE_BACKEND) \
	  flow/bfp_lane/eco.tcl flow/common/eco.tcl flow/common/extract_spef.tcl,,\
	  $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef,\
	  $(call lane_make,do-finish PRE_FINAL_REPORT_TCL=$(BFP_ROOT)/flow/bfp_lane/eco.tcl))

lane-gds: lane-final
	$(call stage,$(LANE_STAMPS)/gds,$(LANE_STAMPS)/final $(LANE_SHARED) $(LANE_BACKEND),,\
	  $(LANE_RESULTS)/6_final.gds,\
	  $(call lane_make,do-gds))

# Hand-off views from the routed lane, one corner a session
lane-views: lane-final
	$(call stage,$(LANE_STAMPS)/views,$(LANE_STAMPS)/final $(LANE_SDC) $(LANE_SDC_SHARED) \
	  flow/bfp_lane/views.tcl flow/common/lane_abstract.tcl,,\
	  $(LANE_WORK)/views/bfp_lane.lef $(LANE_WORK)/views/bfp_lane_ss.lib \
	  $(LANE_WORK)/views/bfp_lane_tt.lib $(LANE_WORK)/views/bfp_lane_ff.lib $(LANE_WORK)/views/bfp_lane_ss.clock,\
	  rm -f $(LANE_WORK)/views/bfp_lane* && \
	  for corner in SS TT FF; do \
	    $(call lane_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_lane/views.tcl \
	      RUN_LOG_NAME_STEM=7_views_$$corner VIEW_CORNER=$$corner \
	      LANE_VIEW_ODB=$(BFP_ROOT)/$(LANE_RESULTS)/6_final.odb \
	      LANE_VIEW_SPEF=$(BFP_ROOT)/$(LANE_RESULTS)/6_final.spef \
	      LANE_VIEW_SDC=$(BFP_ROOT)/$(LANE_SDC) LANE_VIEW_DIR=$(BFP_ROOT)/$(LANE_WORK)/views) && \
	    test -s $(LANE_WORK)/views/bfp_lane_`echo $$corner | tr A-Z a-z`.lib || exit 1; \
	  done && test -s $(LANE_WORK)/views/bfp_lane.lef)

# The same views from the lane after its clock tree, with parasitics estimated from placement.
# The top's clock tree and routing start from these, so that the top does not wait for the
# lane's detailed route; the top's sign-off and the flat timing read the routed lane.
lane-views-cts: lane-cts
	$(call stage,$(LANE_STAMPS)/views_cts,$(LANE_STAMPS)/cts $(LANE_SDC) $(LANE_SDC_SHARED) \
	  flow/bfp_lane/views.tcl flow/common/lane_abstract.tcl,,\
	  $(LANE_WORK)/views_cts/bfp_lane.lef $(LANE_WORK)/views_cts/bfp_lane_ss.lib \
	  $(LANE_WORK)/views_cts/bfp_lane_tt.lib $(LANE_WORK)/views_cts/bfp_lane_ff.lib $(LANE_WORK)/views_cts/bfp_lane_ss.clock,\
	  rm -f $(LANE_WORK)/views_cts/bfp_lane* && \
	  for corner in SS TT FF; do \
	    $(call lane_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_lane/views.tcl \
	      RUN_LOG_NAME_STEM=4_views_$$corner VIEW_CORNER=$$corner \
	      LANE_VIEW_ODB=$(BFP_ROOT)/$(LANE_RESULTS)/4_cts.odb LANE_VIEW_SPEF= \
	      LANE_VIEW_SDC=$(BFP_ROOT)/$(LANE_SDC) LANE_VIEW_DIR=$(BFP_ROOT)/$(LANE_WORK)/views_cts) && \
	    test -s $(LANE_WORK)/views_cts/bfp_lane_`echo $$corner | tr A-Z a-z`.lib || exit 1; \
	  done && test -s $(LANE_WORK)/views_cts/bfp_lane.lef)

lane-timing: lane-place
	$(call lane_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_timing)

# Each mode's SDC is read in a session of its own, and the placement is checked once.
# In mode scan every clock gate has SE at 1, which OpenSTA takes as a stopped clock, so
# check_setup there would list every gated flop. That mode is checked for unmatched names only.
lane-checks: lane-place
	$(call lane_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_checks_func \
	  CHECK_SDC=$(LANE_SDC) CHECK_SETUP=1 CHECK_LAYOUT=1)
	$(call lane_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_checks_scan \
	  CHECK_SDC=$(LANE_SCAN_SDC) CHECK_SETUP=0 CHECK_LAYOUT=0)

lane-check-floorplan: lane-place
	$(PYTHON) scripts/check_floorplan.py --work $(LANE_WORK) --config $(LANE_CONFIG)

# Planted faults in temporary copies, each of which must fail the check
lane-check-floorplan-self-test: lane-place
	$(PYTHON) scripts/check_floorplan.py --work $(LANE_WORK) --config $(LANE_CONFIG) --self-test

# Placement picture for the run records, kept small
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
LANE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_LEF)/fakeram_256x64.lef

lane-image: lane-place
	$(call lane_make,3_place.odb.def)
	klayout -zz -r flow/common/layout_image.py -rd layout=$(LANE_RESULTS)/3_place.odb.def \
	  -rd lefs='$(LANE_LEFS)' -rd png=$(LANE_WORK)/bfp_lane_placed.png -rd width=900 \
	  > $(LANE_LOGS)/3_image.log 2>&1
	test -s $(LANE_WORK)/bfp_lane_placed.png

lane-image-final: lane-final
	klayout -zz -r flow/common/layout_image.py -rd layout=$(LANE_RESULTS)/6_final.def \
	  -rd lefs='$(LANE_LEFS)' -rd png=$(LANE_WORK)/bfp_lane_final.png -rd width=900 \
	  > $(LANE_LOGS)/6_image.log 2>&1
	test -s $(LANE_WORK)/bfp_lane_final.png

ci-lane: lane-place
	$(MAKE) --no-print-directory lane-checks
	$(MAKE) --no-print-directory lane-check-floorplan
