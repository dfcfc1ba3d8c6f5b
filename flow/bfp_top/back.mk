# Top level flow from the clock tree to GDS. Kept apart from top.mk, which the front stages
# stamp as an input, so that a change here restarts the top from the clock tree only.

.PHONY: top-cts top-grt top-route top-wire-eco top-final top-gds top-image-final

# From the clock tree on, the top takes the routed lane's views (make lane-views), whose clock
# insertion delay the tree balances against. Views written after the lane's clock tree, with
# parasitics estimated from placement, carry a clock latency that differs from the routed lane's,
# and a tree balanced to them misses hold on the routed views. The placed database keeps the abstract
# it was placed with, which has the same outline and pins. The top's sign-off and the flat
# timing read the same routed lane (its final netlist and SPEF).
TOP_ROUTED_VIEWS = build/bfp_lane/views
TOP_ROUTED_VIEW_FILES = $(TOP_ROUTED_VIEWS)/bfp_lane.lef $(TOP_ROUTED_VIEWS)/bfp_lane_ss.lib \
	$(TOP_ROUTED_VIEWS)/bfp_lane_ff.lib $(TOP_ROUTED_VIEWS)/bfp_lane_ss.clock
top_back_make = $(call top_make,LANE_VIEW_DIR=$(BFP_ROOT)/$(TOP_ROUTED_VIEWS) $(1))

# Clock tree, with the forwarded clock and timing repair against the built tree
TOP_BACKEND = flow/bfp_top/backend.mk
TOP_CTS_HOOKS = flow/common/pre_cts.tcl flow/bfp_top/pre_cts.tcl flow/bfp_top/clock_trunk.tcl \
	flow/bfp_top/clock_balance.tcl \
	flow/common/sram_clock.tcl flow/bfp_top/post_cts.tcl \
	flow/bfp_top/lane_master.tcl flow/bfp_top/scan_order.tcl

top-cts: top-place lane-views
	$(call stage,$(TOP_STAMPS)/cts,$(TOP_STAMPS)/place $(TOP_SHARED) $(TOP_BACKEND) $(TOP_CTS_HOOKS) \
	  flow/bfp_top/scan_hold.tcl constraints/bfp_top_scan.sdc $(TOP_SDC_FILES) $(TOP_ROUTED_VIEW_FILES),,\
	  $(TOP_RESULTS)/4_cts.odb,\
	  $(call top_back_make,do-cts) && \
	  $(call top_back_make,run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_top/scan_hold.tcl RUN_LOG_NAME_STEM=4_2_scan_hold))

# Global route, where we judge congestion and timing before the detailed router
top-grt: top-cts
	$(call stage,$(TOP_STAMPS)/grt,$(TOP_STAMPS)/cts $(TOP_SHARED) $(TOP_BACKEND) \
	  flow/bfp_top/lane_master.tcl flow/bfp_top/check_lane_master.tcl \
	  flow/bfp_top/pre_global_route.tcl flow/bfp_top/post_global_route.tcl,,\
	  $(TOP_RESULTS)/5_1_grt.odb,\
	  $(call top_back_make,do-5_1_grt))

top-route: top-grt
	$(call stage,$(TOP_STAMPS)/route,$(TOP_STAMPS)/grt $(TOP_SHARED) $(TOP_BACKEND) \
	  flow/bfp_top/lane_master.tcl flow/bfp_top/check_lane_master.tcl,route_cores=$(ROUTE_CORES),\
	  $(TOP_RESULTS)/5_route.odb,\
	  $(call top_back_make,NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# Slew ECO on the routed database (flow/bfp_top/wire_eco.tcl): the supply-via rule, buffers where
# a pin's slew passes its limit, incremental routing. It takes the place of the flow's fill step,
# which only copies the routed database on this platform. Later rounds extract the result again
# and repair what the routing left over the limit, until a round finds nothing (at most four).
WIRE_ECO_ROUNDS = 2 3 4
top-wire-eco: top-route
	$(call stage,$(TOP_STAMPS)/wire_eco,$(TOP_STAMPS)/route $(TOP_SHARED) $(TOP_BACKEND) \
	  flow/bfp_top/wire_eco.tcl flow/bfp_top/wire_eco_route.tcl flow/bfp_top/supply_vias.tcl \
	  flow/common/extract_spef.tcl \
	  $(TOP_SDC_FILES),route_cores=$(ROUTE_CORES) rounds=$(WIRE_ECO_ROUNDS),\
	  $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc,\
	  $(call top_back_make,NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_top/wire_eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_wire_eco) && \
	  for round in $(WIRE_ECO_ROUNDS); do \
	    $(call top_back_make,NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_top/wire_eco.tcl \
	      RUN_LOG_NAME_STEM=5_4_wire_eco_$$round BFP_WIRE_ECO_ROUND=$$round \
	      BFP_WIRE_ECO_LAST_ROUND=$(lastword $(WIRE_ECO_ROUNDS))) || exit 1; \
	    grep -q "no input pins over" $(TOP_LOGS)/5_4_wire_eco_$$round.log && break; \
	  done && test -s $(TOP_RESULTS)/6_1_fill.sdc)

# Finishing, with the timing ECO of flow/bfp_top/final_eco.tcl before the final reports
top-final: top-wire-eco
	$(call stage,$(TOP_STAMPS)/final,$(TOP_STAMPS)/wire_eco $(TOP_SHARED) $(TOP_BACKEND) \
	  flow/bfp_top/pre_final_report.tcl flow/bfp_top/final_eco.tcl flow/common/eco.tcl \
	  flow/common/extract_spef.tcl $(TOP_SDC_FILES),,\
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef,\
	  $(call top_back_make,do-6_final.sdc do-6_report elapsed \
	    PRE_FINAL_REPORT_TCL=$(BFP_ROOT)/flow/bfp_top/final_eco.tcl))

# The SRAMs inside the lanes are abstracts with no layout in the kit, as the PLL here, so the
# merge allows both cells empty (the lane's own merge allows the SRAM).
top-gds: top-final lane-gds
	$(call stage,$(TOP_STAMPS)/gds,$(TOP_STAMPS)/final $(TOP_SHARED) $(TOP_BACKEND) \
	  build/bfp_lane/results/asap7/bfp_lane/base/6_final.gds,,\
	  $(TOP_RESULTS)/6_final.gds,\
	  $(call top_back_make,do-gds GDS_ALLOW_EMPTY='bfp_pll|fakeram_256x64'))

top-image-final: top-final
	klayout -zz -r flow/common/layout_image.py -rd layout=$(TOP_RESULTS)/6_final.def \
	  -rd lefs='$(TOP_LEFS)' -rd png=$(TOP_WORK)/bfp_top_final.png -rd width=800 \
	  > $(TOP_LOGS)/6_image.log 2>&1
	test -s $(TOP_WORK)/bfp_top_final.png
