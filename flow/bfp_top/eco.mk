# Not included by the Makefile: release 1.3's change now stands in the RTL and the layout, so
# this file and mk/eco.mk run only at commit 854fb77, where make included them.
# Metal-only ECO of the top: the patched RTL (make eco-source) is synthesized as the base was,
# its changed registers are mapped onto the base's spare cells, and only the touched nets are
# routed again on the base's routed database. The base (build/bfp_top) is never written here.

ECO_WORK = build/eco/bfp_top
ECO_RESULTS = $(ECO_WORK)/results/asap7/bfp_top/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/bfp_top/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/bfp_top/base
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_RTL_DIR = $(ECO_SOURCE)/rtl
ECO_RTL = $(ECO_RTL_DIR)/bfp_pkg.sv $(ECO_RTL_DIR)/bfp_sync.sv $(ECO_RTL_DIR)/bfp_clock_gate.sv \
	$(addprefix $(ECO_RTL_DIR)/,$(notdir $(sort $(wildcard rtl/bfp_top*.sv))))
ECO_PATCH_TABLE = $(ECO_WORK)/eco_patch.tsv
ECO_LIBERTY = $(foreach group,AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
	OA_RVT_TT_nldm_211120.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

eco_make = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BFP_ROOT)/$(TOP_CONFIG) WORK_HOME=$(BFP_ROOT)/$(ECO_WORK) \
	NUM_CORES=$(ORFS_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_SDC=$(BFP_ROOT)/$(TOP_SDC) \
	PLL_VIEW_DIR=$(BFP_ROOT)/$(TOP_PLL_VIEWS) $(1)

.PHONY: eco-synth eco-map eco-map-self-test eco-route eco-final eco-gds eco-layers eco-layers-self-test eco-full \
	eco-paths eco-gatesim-on-base

# Same settings and lane views as the base's synthesis, only the RTL differs
eco-synth: eco-source top-synth
	$(call stage,$(ECO_STAMPS)/synth,$(TOP_SHARED) $(ECO_RTL) $(TOP_SDC_FILES) $(TOP_VIEWS),$(TOP_SETTINGS),\
	  $(ECO_RESULTS)/1_2_yosys.v,\
	  $(call eco_make,LANE_VIEW_DIR=$(BFP_ROOT)/$(TOP_LANE_VIEWS) TOP_RTL_DIR=$(BFP_ROOT)/$(ECO_RTL_DIR) \
	    do-yosys-canonicalize do-yosys))

eco-map: eco-synth
	$(call stage,$(ECO_STAMPS)/map,$(ECO_STAMPS)/synth $(TOP_STAMPS)/synth scripts/eco_map.py,,\
	  $(ECO_PATCH_TABLE),\
	  $(PYTHON) scripts/eco_map.py --base $(TOP_RESULTS)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO_LIBERTY) --out $(ECO_PATCH_TABLE) > $(ECO_LOGS)/eco_map.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/eco_map.log; exit 1; }; tail -1 $(ECO_LOGS)/eco_map.log)

# Two planted faults, each of which must stop the map: the base against itself, which changes no
# register, and the patch with the threshold compare turned from > to >=, a change that only a
# count equal to T shows, so random values miss it and the proof must find it.
ECO_PLANT = build/eco/plant

eco-map-self-test: eco-source top-synth
	rm -rf $(ECO_PLANT) && mkdir -p $(ECO_PLANT) $(ECO_WORK)
	! $(PYTHON) scripts/eco_map.py --base $(TOP_RESULTS)/1_2_yosys.v --patched $(TOP_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO_LIBERTY) --out $(ECO_PLANT)/same.tsv > $(ECO_PLANT)/same.log 2>&1
	grep 'FAIL: the patched netlist changes no register' $(ECO_PLANT)/same.log
	cp -r $(ECO_RTL_DIR) $(ECO_PLANT)/rtl
	sed -i 's/over\[i\] = closed_counts\[i\] > threshold;/over[i] = closed_counts[i] >= threshold;/' \
	  $(ECO_PLANT)/rtl/bfp_top_stats.sv
	grep -q 'closed_counts\[i\] >= threshold' $(ECO_PLANT)/rtl/bfp_top_stats.sv
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BFP_ROOT)/$(TOP_CONFIG) \
	  WORK_HOME=$(BFP_ROOT)/$(ECO_PLANT)/work NUM_CORES=$(ORFS_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  TOP_SDC=$(BFP_ROOT)/$(TOP_SDC) PLL_VIEW_DIR=$(BFP_ROOT)/$(TOP_PLL_VIEWS) \
	  LANE_VIEW_DIR=$(BFP_ROOT)/$(TOP_LANE_VIEWS) TOP_RTL_DIR=$(BFP_ROOT)/$(ECO_PLANT)/rtl \
	  do-yosys-canonicalize do-yosys > $(ECO_PLANT)/synth.log 2>&1
	! $(PYTHON) scripts/eco_map.py --base $(TOP_RESULTS)/1_2_yosys.v \
	    --patched $(ECO_PLANT)/work/results/asap7/bfp_top/base/1_2_yosys.v \
	    --liberty $(ECO_LIBERTY) --out $(ECO_PLANT)/compare.tsv > $(ECO_PLANT)/compare.log 2>&1
	grep 'FAIL: points equal on random values are not proved equal' $(ECO_PLANT)/compare.log

# Gates on spares and incremental routing on the base's routed database
eco-route: eco-map top-final
	$(call stage,$(ECO_STAMPS)/route,$(ECO_STAMPS)/map $(TOP_STAMPS)/final $(TOP_SHARED) $(TOP_BACKEND) \
	  flow/bfp_top/eco_spares.tcl flow/bfp_top/eco_route.tcl flow/common/spares.tcl,route_cores=$(ROUTE_CORES),\
	  $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc,\
	  mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && \
	  rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(call eco_make,LANE_VIEW_DIR=$(BFP_ROOT)/$(TOP_ROUTED_VIEWS) NUM_CORES=$(ROUTE_CORES) \
	    run RUN_SCRIPT=$(BFP_ROOT)/flow/bfp_top/eco_spares.tcl RUN_LOG_NAME_STEM=5_eco_spares \
	    ECO_BASE_ODB=$(BFP_ROOT)/$(TOP_RESULTS)/6_final.odb ECO_BASE_SDC=$(BFP_ROOT)/$(TOP_RESULTS)/6_final.sdc \
	    ECO_PATCH=$(BFP_ROOT)/$(ECO_PATCH_TABLE) ECO_REPORT=$(BFP_ROOT)/$(ECO_REPORTS)/5_eco_spares.txt))

# Final reports with the M8 and M9 resistance only: the base's timing ECO swaps cells
eco-final: eco-route
	$(call stage,$(ECO_STAMPS)/final,$(ECO_STAMPS)/route $(TOP_SHARED) $(TOP_BACKEND) \
	  flow/bfp_top/pre_final_report.tcl,,\
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef,\
	  $(call eco_make,LANE_VIEW_DIR=$(BFP_ROOT)/$(TOP_ROUTED_VIEWS) do-6_final.sdc do-6_report elapsed \
	    PRE_FINAL_REPORT_TCL=$(BFP_ROOT)/flow/bfp_top/pre_final_report.tcl))

eco-gds: eco-final lane-gds
	$(call stage,$(ECO_STAMPS)/gds,$(ECO_STAMPS)/final $(TOP_SHARED) $(TOP_BACKEND) \
	  build/bfp_lane/results/asap7/bfp_lane/base/6_final.gds,,\
	  $(ECO_RESULTS)/6_final.gds,\
	  $(call eco_make,LANE_VIEW_DIR=$(BFP_ROOT)/$(TOP_ROUTED_VIEWS) do-gds GDS_ALLOW_EMPTY='bfp_pll|fakeram_256x64'))

# Layers and nets that the ECO changed, from the two databases' DEF
eco-layers: eco-final
	$(PYTHON) scripts/eco_layers.py --base $(TOP_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --keep M8 M9 V7 V8 > $(ECO_REPORTS)/eco_layers.txt; status=$$?; cat $(ECO_REPORTS)/eco_layers.txt; exit $$status

eco-full: eco-gds eco-layers

# M2 held as if it were the supply mesh, which the ECO's routing must fail
eco-layers-self-test: eco-final
	! $(PYTHON) scripts/eco_layers.py --base $(TOP_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --keep M2 > $(ECO_REPORTS)/eco_layers_self_test.txt
	grep 'FAIL: layer M2 changed' $(ECO_REPORTS)/eco_layers_self_test.txt

# Setup at SS and hold at FF of the changed registers and the paths through the spares in use,
# with the ECO sign-off run's parasitics; fails on a negative slack or a session that did not end
eco-paths:
	$(PYTHON) scripts/eco_paths.py --netlist $(ECO_RESULTS)/6_final.v --parasitics $(SIGNOFF_OUT)/bfp_top_eco/parasitics \
	  --patch $(ECO_PATCH_TABLE) --out build/checks_eco/eco_paths

# The patched bench on the base's synthesized and final netlists, which must fail in the case run
# alone, since only its new case tells T's reset value; the ECO sign-off run passes it on the ECO's
ECO_GATESIM_ON_BASE = build/eco/gatesim_on_base

eco-gatesim-on-base: eco-source
	rm -rf $(ECO_GATESIM_ON_BASE)
	-signoff run signoff/bfp_top_eco.toml -D results=$(TOP_RESULTS) --only gatesim -j 8 \
	  --out $(ECO_GATESIM_ON_BASE) > $(ECO_GATESIM_ON_BASE).log 2>&1
	$(PYTHON) eco/expect_failure.py $(ECO_GATESIM_ON_BASE)/report.json --check gatesim --item '*/test=cases*'
