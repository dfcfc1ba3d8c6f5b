# Every level to GDS, the sign-off command on each, then the project's own checks

SIGNOFF_OUT = build/signoff
# Extra arguments of both sign-off runs: a release build passes --record, which renews
# runs/signoff.csv from the build's own figures.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-lane signoff-top top-full own-checks layout-checks check-loop \
	check-ir-summary check-ir-summary-self-test

# Sign-off prints its verdict and exits 1 on a fail; a fail is a result to record, so the
# next level still runs and `make signoff` ends with the verdicts of both.
signoff-lane: lane-gds lane-views
	-start=$$(date +%s); signoff run signoff/bfp_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/bfp_lane \
	  > $(SIGNOFF_OUT)_bfp_lane.log 2>&1; \
	  printf 'signoff/bfp_lane\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	  tail -1 $(SIGNOFF_OUT)_bfp_lane.log

# The top is placed with the placed lane's abstract and takes the routed lane's views from
# the clock tree on.
top-full: lane-gds lane-views top-gds

# The top's run is the last long step of the build, and its drc group most of it, so it gets
# more cores than the checks that run beside it.
SIGNOFF_TOP_JOBS = 12

signoff-top: top-full
	-start=$$(date +%s); signoff run signoff/bfp_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/bfp_top \
	  > $(SIGNOFF_OUT)_bfp_top.log 2>&1; \
	  printf 'signoff/bfp_top\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	  tail -1 $(SIGNOFF_OUT)_bfp_top.log

# Two jobs at a time: the top's synthesis and placement need only the placed lane, so they run
# beside the lane's back end, and the lane's sign-off beside the top's back end; then the top's
# sign-off beside the checks that read only the layouts (serial among themselves, since the
# scan checks share a work folder). The ECO runs alone, because its detailed route holds about
# 16 GB and, beside the top's slew ECO and a lane route, ran the machine out of memory. Then the
# ECO's sign-off beside its layout checks, and last the checks that read the sign-off runs.
# Every step runs; the recipe fails at the end if a check or a build step failed.
LAYOUT_CHECKS = $(filter-out $(SIGNOFF_READERS),$(OWN_CHECKS))

signoff:
	mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 signoff-lane top-full || status=1; \
	printf 'phase/1 lane sign-off, both levels to GDS\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 -k signoff-top layout-checks || status=1; \
	printf 'phase/2 top sign-off, layout checks\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-full || status=1; \
	printf 'phase/3 metal-only ECO\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 -k signoff-eco eco-layout-checks || status=1; \
	printf 'phase/4 ECO sign-off, ECO layout checks\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k $(SIGNOFF_READERS) eco-readers eco-paths eco-gatesim-on-base eco-self-tests \
	  handoff || status=1; \
	printf 'phase/5 checks on the sign-off runs, self-tests, hand-off\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	grep -h '^SIGNOFF' $(SIGNOFF_OUT)_bfp_lane.log $(SIGNOFF_OUT)_bfp_top.log $(SIGNOFF_OUT)_bfp_top_eco.log \
	  || status=1; \
	$(PYTHON) scripts/build_times.py $(BUILD_TIMES) || status=1; \
	exit $$status

# The metal-only ECO on the top's routed database (flow/bfp_top/eco.mk) and its own sign-off
signoff-eco: eco-full
	-start=$$(date +%s); signoff run signoff/bfp_top_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT)/bfp_top_eco > $(SIGNOFF_OUT)_bfp_top_eco.log 2>&1; \
	  printf 'signoff/bfp_top_eco\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	  tail -1 $(SIGNOFF_OUT)_bfp_top_eco.log

# The top's own checks again on the ECO's database, netlists and sign-off run, into build/checks_eco.
# The lane is the base's, so its checks stand.
ECO_CHECKS_OUT = build/checks_eco
ECO_CHECK_SETTINGS = CHECKS_OUT=$(ECO_CHECKS_OUT) FLAT_OUT=$(ECO_CHECKS_OUT)/flat \
	FLAT_TOP_RESULTS=$(ECO_RESULTS) CHECK_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	CHECK_TOP_SYNTH=$(ECO_RESULTS)/1_2_yosys.v PLL_KEEPOUT_ODB=$(ECO_RESULTS)/6_final.odb \
	PLL_INTERFACE_NETLIST=$(ECO_RESULTS)/6_final.v \
	PLL_INTERFACE_PARASITICS=$(SIGNOFF_OUT)/bfp_top_eco/parasitics \
	PLL_IR_SIGNOFF=$(SIGNOFF_OUT)/bfp_top_eco PLL_IR_LAYOUT=$(ECO_RESULTS)/6_final.odb \
	TOP_FLOORPLAN_ODB=$(ECO_RESULTS)/6_final.odb TOP_FLOORPLAN_OUT=$(ECO_CHECKS_OUT)/top_floorplan \
	IR_SUMMARY_TOP=$(SIGNOFF_OUT)/bfp_top_eco LOOP_DESIGN=$(ECO_SOURCE)/design.json \
	LOOP_OUT=$(ECO_CHECKS_OUT)/loop
ECO_LAYOUT_CHECKS = eco-layers check-flat check-scan-top check-reset check-vt-top check-loop \
	check-top-floorplan check-pll-keepout
ECO_SIGNOFF_READERS = check-pll-ir check-pll-interface check-ir-summary

.PHONY: signoff-eco eco-layout-checks eco-readers eco-self-tests

# the ECO's and the spare list's own checks, each against planted faults
eco-self-tests: eco-map-self-test eco-layers-self-test spare-list-self-test

eco-layout-checks:
	$(MAKE) --no-print-directory -j1 -k $(ECO_CHECK_SETTINGS) $(ECO_LAYOUT_CHECKS)

eco-readers:
	$(MAKE) --no-print-directory -j1 -k $(ECO_CHECK_SETTINGS) $(ECO_SIGNOFF_READERS)

layout-checks:
	$(MAKE) --no-print-directory -j1 -k $(LAYOUT_CHECKS)

# The project's own checks, each into build/checks; -k in `make signoff` runs every one and
# make ends with a failure if any failed.
OWN_CHECKS = check-flat check-scan-lane check-scan-top check-reset check-pll-ir check-vt-lane \
	check-vt-top check-loop lane-check-floorplan check-top-floorplan check-pll-keepout \
	check-pll-interface check-ir-summary

# checks that read the sign-off runs' folders, so they run after both sign-off runs
SIGNOFF_READERS = check-pll-ir check-pll-interface check-ir-summary

own-checks: $(OWN_CHECKS)

LOOP_DESIGN ?= design.json
LOOP_OUT ?= build/loop

check-loop:
	@mkdir -p $(CHECKS_OUT) && { LOOP_DESIGN=$(LOOP_DESIGN) LOOP_OUT=$(LOOP_OUT) \
	  bash tests/loop/run_loop.sh > $(CHECKS_OUT)/loop.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/loop.log; exit $$status; }

# static IR of each rail, the lane's and the top's drops summed against the 2.5% of the chip
IR_SUMMARY_TOP ?= $(SIGNOFF_OUT)/bfp_top

check-ir-summary:
	@mkdir -p $(CHECKS_OUT) && { $(PYTHON) scripts/ir_summary.py $(SIGNOFF_OUT)/bfp_lane \
	  $(IR_SUMMARY_TOP) > $(CHECKS_OUT)/ir_summary.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/ir_summary.log; exit $$status; }

check-ir-summary-self-test:
	@mkdir -p $(CHECKS_OUT) && { $(PYTHON) scripts/ir_summary.py $(SIGNOFF_OUT)/bfp_lane \
	  $(SIGNOFF_OUT)/bfp_top --self-test --work $(CHECKS_OUT)/ir_summary \
	  > $(CHECKS_OUT)/ir_summary_self_test.log 2>&1; status=$$?; \
	  tail -3 $(CHECKS_OUT)/ir_summary_self_test.log; exit $$status; }
