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
# scan checks share a work folder); last the checks that read the sign-off runs, the self-tests
# and the hand-off. Every step runs; the recipe fails at the end if a check or a build step failed.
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
	$(MAKE) --no-print-directory -k $(SIGNOFF_READERS) check-reset-window-self-test spare-list-self-test \
	  handoff || status=1; \
	printf 'phase/3 checks on the sign-off runs, self-tests, hand-off\t%s\t%s\n' $$start $$(date +%s) >> $(BUILD_TIMES); \
	grep -h '^SIGNOFF' $(SIGNOFF_OUT)_bfp_lane.log $(SIGNOFF_OUT)_bfp_top.log || status=1; \
	$(PYTHON) scripts/build_times.py $(BUILD_TIMES) || status=1; \
	exit $$status

layout-checks:
	$(MAKE) --no-print-directory -j1 -k $(LAYOUT_CHECKS)

# The project's own checks, each into build/checks; -k in `make signoff` runs every one and
# make ends with a failure if any failed.
OWN_CHECKS = check-flat check-scan-lane check-scan-top check-reset check-reset-window check-pll-ir \
	check-vt-lane check-vt-top check-loop lane-check-floorplan check-top-floorplan check-pll-keepout \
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
