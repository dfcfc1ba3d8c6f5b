# Hand-off views of both levels and the PLL, and the layout picture

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_CORES ?= 2

# Inputs, the routed databases and the sign-off runs that judged them. For a copy of a build, set
# TOP_WORK, LANE_WORK and SIGNOFF_OUT on the command line of handoff-views, and the results,
# stamps and views follow them.
HANDOFF_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
HANDOFF_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
HANDOFF_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
HANDOFF_LANE_GDS ?= $(LANE_RESULTS)/6_final.gds
HANDOFF_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
HANDOFF_LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
HANDOFF_LANE_VIEWS ?= $(LANE_WORK)/views
HANDOFF_PLL_VIEWS ?= views
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_SIGNOFF_bfp_top ?= $(HANDOFF_SIGNOFF)/bfp_top
HANDOFF_SIGNOFF_bfp_lane ?= $(HANDOFF_SIGNOFF)/bfp_lane
HANDOFF_RECORD ?= runs/signoff.csv
HANDOFF_TOP_STAMPS ?= $(TOP_STAMPS)
HANDOFF_LANE_STAMPS ?= $(LANE_STAMPS)

HANDOFF_INPUTS = $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_SPEF) \
	$(HANDOFF_LANE_ODB) $(HANDOFF_LANE_GDS) $(HANDOFF_LANE_NETLIST) $(HANDOFF_LANE_SPEF) \
	$(foreach view,bfp_lane.lef bfp_lane_ss.lib bfp_lane_tt.lib bfp_lane_ff.lib,$(HANDOFF_LANE_VIEWS)/$(view)) \
	$(foreach view,bfp_pll.lef bfp_pll_ss.lib bfp_pll_tt.lib bfp_pll_ff.lib bfp_pll_model.sv,$(HANDOFF_PLL_VIEWS)/$(view)) \
	$(HANDOFF_SIGNOFF_bfp_top)/report.json $(HANDOFF_SIGNOFF_bfp_lane)/report.json $(HANDOFF_RECORD) \
	$(foreach stage,final gds,$(HANDOFF_TOP_STAMPS)/$(stage)) \
	$(foreach stage,final gds views,$(HANDOFF_LANE_STAMPS)/$(stage))

HANDOFF_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

HANDOFF_IMAGE_GDS ?= $(HANDOFF_TOP_GDS)
HANDOFF_IMAGE ?= $(HANDOFF)/bfp_top.png
HANDOFF_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(HANDOFF_PLL_VIEWS)/bfp_pll.lef

# session(level config, level, corner, database, parasitics, mode SDC, libraries, model, abstract,
# SDC out, log name): one openroad session of flow/handoff/views.tcl, one corner loaded
handoff_log = $(HANDOFF_WORK)/$(1)/logs/asap7/$(1)/base/$(2).log
handoff_session = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BFP_ROOT)/$(1) WORK_HOME=$(abspath $(HANDOFF_WORK)/$(strip $(2))) \
	NUM_CORES=$(HANDOFF_CORES) run RUN_SCRIPT=$(BFP_ROOT)/flow/handoff/views.tcl \
	RUN_LOG_NAME_STEM=$(strip $(11)) HANDOFF_CORNER=$(strip $(3)) HANDOFF_ODB=$(abspath $(4)) \
	HANDOFF_SPEF=$(abspath $(5)) HANDOFF_SDC=$(strip $(6)) HANDOFF_LIBS='$(abspath $(7))' \
	HANDOFF_MODEL=$(if $(8),$(abspath $(8))) HANDOFF_LEF=$(if $(9),$(abspath $(9))) \
	HANDOFF_SDC_OUT=$(if $(10),$(abspath $(10))) > /dev/null \
	|| { tail -40 $(call handoff_log,$(strip $(2)),$(strip $(11))); exit 1; }

# readback(design, library list variable, other libraries, corner, mode): the handed-off netlist,
# SPEF and SDC in sta alone, one corner loaded, with the arrival at the reference registers of
# sign-off's effective SDC of the same mode and corner
handoff_readback = libraries=`$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BFP_ROOT)/$(TOP_CONFIG) WORK_HOME=$(abspath $(HANDOFF_WORK))/libraries print-$(2) \
	| sed -n 's/^$(2): //p'` && test -n "$$libraries" && \
	READBACK_LIBS="$$libraries $(3)" READBACK_DESIGN=$(1) READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	READBACK_SPEF=$(HANDOFF)/$(1)/$(1).spef READBACK_SDC=$(HANDOFF)/$(1)/$(1)_$(5).sdc \
	READBACK_SIGNOFF_SDC=$(HANDOFF_SIGNOFF_$(1))/timing/$(5)/$(4)/effective.sdc \
	READBACK_MODE=$(5) READBACK_CORNER=$(4) sta -no_splash -threads $(HANDOFF_CORES) -exit \
	flow/handoff/readback.tcl >> $(HANDOFF_WORK)/readback_$(1).log 2>&1

top_libraries = $(HANDOFF_PLL_VIEWS)/bfp_pll_$(1).lib $(HANDOFF_LANE_VIEWS)/bfp_lane_$(1).lib
readback_libraries = $(HANDOFF)/bfp_pll/bfp_pll_$(1).lib $(HANDOFF)/bfp_lane/bfp_lane_$(1).lib

.PHONY: handoff handoff-views handoff-image

handoff: top-full
	$(MAKE) --no-print-directory handoff-views HANDOFF_STAGES=built

# Timestamps go to the work folder's log, one line a step.
handoff_step = echo "$(1) `date +%s`" >> $(HANDOFF_WORK)/steps.log

handoff-views:
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: $$input is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/bfp_top $(HANDOFF)/bfp_lane $(HANDOFF)/bfp_pll $(HANDOFF_WORK)
	@$(call handoff_step,start)

	# top: timing model at each corner, abstract and SDC of each mode
	$(call handoff_session,$(TOP_CONFIG),bfp_top,SS,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF),\
	  constraints/bfp_top_func.sdc,$(call top_libraries,ss),$(HANDOFF)/bfp_top/bfp_top_ss.lib,\
	  $(HANDOFF)/bfp_top/bfp_top.lef,,views_ss_func)
	@$(call handoff_step,top_ss)
	$(call handoff_session,$(TOP_CONFIG),bfp_top,SS,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF),\
	  constraints/bfp_top_func.sdc,$(call top_libraries,ss),,,$(HANDOFF)/bfp_top/bfp_top_func.sdc,views_ss_func_sdc)
	@$(call handoff_step,top_func_sdc)
	$(call handoff_session,$(TOP_CONFIG),bfp_top,TT,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF),\
	  constraints/bfp_top_func.sdc,$(call top_libraries,tt),$(HANDOFF)/bfp_top/bfp_top_tt.lib,,,views_tt_func)
	@$(call handoff_step,top_tt)
	$(call handoff_session,$(TOP_CONFIG),bfp_top,FF,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF),\
	  constraints/bfp_top_func.sdc,$(call top_libraries,ff),$(HANDOFF)/bfp_top/bfp_top_ff.lib,,,views_ff_func)
	@$(call handoff_step,top_ff)
	$(call handoff_session,$(TOP_CONFIG),bfp_top,SS,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF),\
	  constraints/bfp_top_scan.sdc,$(call top_libraries,ss),,,$(HANDOFF)/bfp_top/bfp_top_scan.sdc,views_ss_scan)
	@$(call handoff_step,top_scan)

	# lane: SDC of each mode, which the budgets are read from
	$(call handoff_session,$(LANE_CONFIG),bfp_lane,SS,$(HANDOFF_LANE_ODB),$(HANDOFF_LANE_SPEF),\
	  constraints/bfp_lane_func.sdc,,,,$(HANDOFF)/bfp_lane/bfp_lane_func.sdc,views_ss_func)
	$(call handoff_session,$(LANE_CONFIG),bfp_lane,SS,$(HANDOFF_LANE_ODB),$(HANDOFF_LANE_SPEF),\
	  constraints/bfp_lane_scan.sdc,,,,$(HANDOFF)/bfp_lane/bfp_lane_scan.sdc,views_ss_scan)
	@$(call handoff_step,lane_sdc)

	# routed databases and the views that sign-off read, as they are
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/bfp_top/bfp_top.gds
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF)/bfp_top/bfp_top.v
	cp $(HANDOFF_TOP_SPEF) $(HANDOFF)/bfp_top/bfp_top.spef
	cp $(HANDOFF_LANE_GDS) $(HANDOFF)/bfp_lane/bfp_lane.gds
	cp $(HANDOFF_LANE_NETLIST) $(HANDOFF)/bfp_lane/bfp_lane.v
	cp $(HANDOFF_LANE_SPEF) $(HANDOFF)/bfp_lane/bfp_lane.spef
	cp $(HANDOFF_LANE_VIEWS)/bfp_lane.lef $(HANDOFF_LANE_VIEWS)/bfp_lane_ss.lib \
	  $(HANDOFF_LANE_VIEWS)/bfp_lane_tt.lib $(HANDOFF_LANE_VIEWS)/bfp_lane_ff.lib $(HANDOFF)/bfp_lane/
	cp $(HANDOFF_PLL_VIEWS)/bfp_pll.lef $(HANDOFF_PLL_VIEWS)/bfp_pll_ss.lib $(HANDOFF_PLL_VIEWS)/bfp_pll_tt.lib \
	  $(HANDOFF_PLL_VIEWS)/bfp_pll_ff.lib $(HANDOFF_PLL_VIEWS)/bfp_pll_model.sv $(HANDOFF)/bfp_pll/
	@$(call handoff_step,copies)

	# netlists, SPEF and SDC read back alone, for the manifest to hold against sign-off
	$(call handoff_readback,bfp_top,WC_NLDM_LIB_FILES,$(call readback_libraries,ss),SS,func)
	$(call handoff_readback,bfp_top,WC_NLDM_LIB_FILES,$(call readback_libraries,ss),SS,scan)
	$(call handoff_readback,bfp_top,TC_NLDM_LIB_FILES,$(call readback_libraries,tt),TT,func)
	$(call handoff_readback,bfp_top,TC_NLDM_LIB_FILES,$(call readback_libraries,tt),TT,scan)
	$(call handoff_readback,bfp_top,BC_NLDM_LIB_FILES,$(call readback_libraries,ff),FF,func)
	$(call handoff_readback,bfp_top,BC_NLDM_LIB_FILES,$(call readback_libraries,ff),FF,scan)
	$(call handoff_readback,bfp_lane,WC_NLDM_LIB_FILES,$(HANDOFF_SRAM_LIB),SS,func)
	$(call handoff_readback,bfp_lane,WC_NLDM_LIB_FILES,$(HANDOFF_SRAM_LIB),SS,scan)
	$(call handoff_readback,bfp_lane,BC_NLDM_LIB_FILES,$(HANDOFF_SRAM_LIB),FF,func)
	$(call handoff_readback,bfp_lane,BC_NLDM_LIB_FILES,$(HANDOFF_SRAM_LIB),FF,scan)
	cat $(HANDOFF_WORK)/readback_bfp_top.log $(HANDOFF_WORK)/readback_bfp_lane.log | grep '^readback:'
	@$(call handoff_step,readback)

	# spare cells of both levels, with the spare plan's distance rule
	BFP_ROOT=$(BFP_ROOT) SPARE_DB=$(HANDOFF_LANE_ODB) SPARE_LEVEL=bfp_lane \
	  SPARE_LIST=$(HANDOFF)/bfp_lane/bfp_lane_spares.csv openroad -no_splash -exit scripts/spare_list.tcl \
	  > $(HANDOFF_WORK)/spares_bfp_lane.log 2>&1 || { cat $(HANDOFF_WORK)/spares_bfp_lane.log; exit 1; }
	BFP_ROOT=$(BFP_ROOT) SPARE_DB=$(HANDOFF_TOP_ODB) SPARE_LEVEL=bfp_top \
	  SPARE_LIST=$(HANDOFF)/bfp_top/bfp_top_spares.csv openroad -no_splash -exit scripts/spare_list.tcl \
	  > $(HANDOFF_WORK)/spares_bfp_top.log 2>&1 || { cat $(HANDOFF_WORK)/spares_bfp_top.log; exit 1; }
	grep -h 'spares\|control registers\|spare list' $(HANDOFF_WORK)/spares_bfp_lane.log $(HANDOFF_WORK)/spares_bfp_top.log
	@$(call handoff_step,spares)

	# lanes' layout in the top's GDS
	klayout -zz -r flow/handoff/merged_gds.py -rd top=$(HANDOFF)/bfp_top/bfp_top.gds \
	  -rd block=$(HANDOFF)/bfp_lane/bfp_lane.gds -rd cell=bfp_lane -rd copies=4 \
	  > $(HANDOFF_WORK)/merged_gds.log 2>&1 || { cat $(HANDOFF_WORK)/merged_gds.log; exit 1; }
	cat $(HANDOFF_WORK)/merged_gds.log
	@$(call handoff_step,merged_gds)

	# budgets
	$(PYTHON) flow/handoff/budgets.py ports --sdc $(HANDOFF)/bfp_lane/bfp_lane_func.sdc \
	  $(HANDOFF)/bfp_lane/bfp_lane_scan.sdc --lef $(HANDOFF)/bfp_lane/bfp_lane.lef \
	  --out $(HANDOFF)/bfp_lane/bfp_lane_budgets.csv
	$(PYTHON) flow/handoff/budgets.py ports --sdc $(HANDOFF)/bfp_top/bfp_top_func.sdc \
	  $(HANDOFF)/bfp_top/bfp_top_scan.sdc --lef $(HANDOFF)/bfp_top/bfp_top.lef \
	  --out $(HANDOFF)/bfp_pll/bfp_top_budgets.csv
	$(PYTHON) flow/handoff/budgets.py window --liberty $(HANDOFF)/bfp_pll/bfp_pll_ss.lib \
	  $(HANDOFF)/bfp_pll/bfp_pll_tt.lib $(HANDOFF)/bfp_pll/bfp_pll_ff.lib \
	  --out $(HANDOFF)/bfp_pll/bfp_pll_window.csv
	@$(call handoff_step,budgets)

	$(MAKE) --no-print-directory handoff-image HANDOFF_IMAGE_GDS=$(HANDOFF)/bfp_top/bfp_top.gds
	@$(call handoff_step,image)

	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --record $(HANDOFF_RECORD) \
	  --readback bfp_top $(HANDOFF_WORK)/readback_bfp_top.log \
	  --readback bfp_lane $(HANDOFF_WORK)/readback_bfp_lane.log \
	  --stages $(or $(HANDOFF_STAGES),unchecked) \
	  --level bfp_top $(HANDOFF_TOP_STAMPS) $(HANDOFF_SIGNOFF_bfp_top) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) \
	  --level bfp_lane $(HANDOFF_LANE_STAMPS) $(HANDOFF_SIGNOFF_bfp_lane) $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_GDS) \
	  --file bfp_top/bfp_top.gds $(HANDOFF_TOP_GDS) copy bfp_top:gds \
	  --file bfp_top/bfp_top.v $(HANDOFF_TOP_NETLIST) copy bfp_top:final \
	  --file bfp_top/bfp_top.spef $(HANDOFF_TOP_SPEF) copy bfp_top:final \
	  --file bfp_top/bfp_top.lef $(HANDOFF_TOP_ODB) flow/handoff/views.tcl bfp_top:final \
	  --file bfp_top/bfp_top_ss.lib $(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF) flow/handoff/views.tcl bfp_top:final \
	  --file bfp_top/bfp_top_tt.lib $(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF) flow/handoff/views.tcl bfp_top:final \
	  --file bfp_top/bfp_top_ff.lib $(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF) flow/handoff/views.tcl bfp_top:final \
	  --file bfp_top/bfp_top_func.sdc constraints/bfp_top_func.sdc,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF) \
	    flow/handoff/views.tcl bfp_top:final \
	  --file bfp_top/bfp_top_scan.sdc constraints/bfp_top_scan.sdc,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF) \
	    flow/handoff/views.tcl bfp_top:final \
	  --file bfp_top/bfp_top_spares.csv $(HANDOFF_TOP_ODB) scripts/spare_list.tcl bfp_top:final \
	  --file bfp_top.png $(HANDOFF)/bfp_top/bfp_top.gds scripts/gds_image.py bfp_top:gds \
	  --file bfp_lane/bfp_lane.gds $(HANDOFF_LANE_GDS) copy bfp_lane:gds \
	  --file bfp_lane/bfp_lane.v $(HANDOFF_LANE_NETLIST) copy bfp_lane:final \
	  --file bfp_lane/bfp_lane.spef $(HANDOFF_LANE_SPEF) copy bfp_lane:final \
	  --file bfp_lane/bfp_lane.lef $(HANDOFF_LANE_VIEWS)/bfp_lane.lef copy bfp_lane:views \
	  --file bfp_lane/bfp_lane_ss.lib $(HANDOFF_LANE_VIEWS)/bfp_lane_ss.lib copy bfp_lane:views \
	  --file bfp_lane/bfp_lane_tt.lib $(HANDOFF_LANE_VIEWS)/bfp_lane_tt.lib copy bfp_lane:views \
	  --file bfp_lane/bfp_lane_ff.lib $(HANDOFF_LANE_VIEWS)/bfp_lane_ff.lib copy bfp_lane:views \
	  --file bfp_lane/bfp_lane_func.sdc constraints/bfp_lane_func.sdc,$(HANDOFF_LANE_ODB),$(HANDOFF_LANE_SPEF) \
	    flow/handoff/views.tcl bfp_lane:final \
	  --file bfp_lane/bfp_lane_scan.sdc constraints/bfp_lane_scan.sdc,$(HANDOFF_LANE_ODB),$(HANDOFF_LANE_SPEF) \
	    flow/handoff/views.tcl bfp_lane:final \
	  --file bfp_lane/bfp_lane_spares.csv $(HANDOFF_LANE_ODB) scripts/spare_list.tcl bfp_lane:final \
	  --file bfp_lane/bfp_lane_budgets.csv \
	    $(HANDOFF)/bfp_lane/bfp_lane_func.sdc,$(HANDOFF)/bfp_lane/bfp_lane_scan.sdc,$(HANDOFF)/bfp_lane/bfp_lane.lef \
	    flow/handoff/budgets.py bfp_lane:final \
	  --file bfp_pll/bfp_pll.lef $(HANDOFF_PLL_VIEWS)/bfp_pll.lef copy committed \
	  --file bfp_pll/bfp_pll_ss.lib $(HANDOFF_PLL_VIEWS)/bfp_pll_ss.lib copy committed \
	  --file bfp_pll/bfp_pll_tt.lib $(HANDOFF_PLL_VIEWS)/bfp_pll_tt.lib copy committed \
	  --file bfp_pll/bfp_pll_ff.lib $(HANDOFF_PLL_VIEWS)/bfp_pll_ff.lib copy committed \
	  --file bfp_pll/bfp_pll_model.sv $(HANDOFF_PLL_VIEWS)/bfp_pll_model.sv copy committed \
	  --file bfp_pll/bfp_top_budgets.csv \
	    $(HANDOFF)/bfp_top/bfp_top_func.sdc,$(HANDOFF)/bfp_top/bfp_top_scan.sdc,$(HANDOFF)/bfp_top/bfp_top.lef \
	    flow/handoff/budgets.py bfp_top:final \
	  --file bfp_pll/bfp_pll_window.csv $(HANDOFF_PLL_VIEWS)/bfp_pll_ss.lib,$(HANDOFF_PLL_VIEWS)/bfp_pll_tt.lib,$(HANDOFF_PLL_VIEWS)/bfp_pll_ff.lib \
	    flow/handoff/budgets.py committed
	@$(call handoff_step,manifest)
	cat $(HANDOFF)/MANIFEST

# Layout picture of the top with the lanes' own layout, for the README
handoff-image:
	@test -s $(HANDOFF_IMAGE_GDS) || { echo "handoff-image: $(HANDOFF_IMAGE_GDS) is missing"; exit 1; }
	@mkdir -p $(dir $(HANDOFF_IMAGE))
	rm -f $(HANDOFF_IMAGE)
	klayout -zz -r scripts/gds_image.py -rd gds=$(HANDOFF_IMAGE_GDS) -rd lefs='$(HANDOFF_IMAGE_LEFS)' \
	  -rd png=$(HANDOFF_IMAGE) -rd width=800
	test -s $(HANDOFF_IMAGE)

# The spare list against a distance of 1 um, which the routed lane must fail
.PHONY: spare-list-self-test

spare-list-self-test:
	@mkdir -p $(HANDOFF_WORK)
	-BFP_ROOT=$(BFP_ROOT) SPARE_DB=$(HANDOFF_LANE_ODB) SPARE_LEVEL=bfp_lane SPARE_RADIUS_UM=1 \
	  SPARE_LIST=$(HANDOFF_WORK)/spares_self_test.csv openroad -no_splash -exit scripts/spare_list.tcl \
	  > $(HANDOFF_WORK)/spares_self_test.log 2>&1
	grep -q '^FAIL: a control register' $(HANDOFF_WORK)/spares_self_test.log
	grep -q '^spare list: FAIL' $(HANDOFF_WORK)/spares_self_test.log
	grep -h 'FAIL' $(HANDOFF_WORK)/spares_self_test.log
