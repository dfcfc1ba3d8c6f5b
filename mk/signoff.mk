# Every level to GDS, the sign-off command on each, then the project's own checks

SIGNOFF_OUT = build/signoff
HANDOFF = build/handoff

.PHONY: signoff signoff-lane signoff-top top-full own-checks layout-checks check-loop handoff

# Sign-off prints its verdict and exits 1 on a fail; a fail is a result to record, so the
# next level still runs and `make signoff` ends with the verdicts of both.
signoff-lane: lane-gds lane-views
	-signoff run signoff/bfp_lane.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bfp_lane \
	  > $(SIGNOFF_OUT)_bfp_lane.log 2>&1; tail -1 $(SIGNOFF_OUT)_bfp_lane.log

# The top is placed with the placed lane's abstract and takes the routed lane's views from
# the clock tree on.
top-full: lane-gds lane-views top-gds

signoff-top: top-full
	-signoff run signoff/bfp_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bfp_top \
	  > $(SIGNOFF_OUT)_bfp_top.log 2>&1; tail -1 $(SIGNOFF_OUT)_bfp_top.log

# Two jobs at a time: the top's synthesis and placement need only the placed lane, so they run
# beside the lane's back end, and the lane's sign-off beside the top's back end; then the top's
# sign-off beside the checks that read only the layouts (serial among themselves, since the
# scan checks share a work folder), then the PLL IR check, which reads the top's sign-off run.
# Every step runs; the recipe fails at the end if a check or a build step failed.
LAYOUT_CHECKS = $(filter-out check-pll-ir,$(OWN_CHECKS))

signoff:
	mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff-lane top-full || status=1; \
	$(MAKE) --no-print-directory -j2 -k signoff-top layout-checks || status=1; \
	$(MAKE) --no-print-directory -k check-pll-ir handoff || status=1; \
	grep -h '^SIGNOFF' $(SIGNOFF_OUT)_bfp_lane.log $(SIGNOFF_OUT)_bfp_top.log || status=1; \
	exit $$status

layout-checks:
	$(MAKE) --no-print-directory -j1 -k $(LAYOUT_CHECKS)

# The project's own checks, each into build/checks; -k in `make signoff` runs every one and
# make ends with a failure if any failed. check-pll-ir reads the top's sign-off run.
OWN_CHECKS = check-flat check-scan-lane check-scan-top check-reset check-pll-ir check-vt-lane \
	check-vt-top check-loop lane-check-floorplan check-top-floorplan

own-checks: $(OWN_CHECKS)

check-loop:
	@mkdir -p $(CHECKS_OUT) && { bash tests/loop/run_loop.sh > $(CHECKS_OUT)/loop.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/loop.log; exit $$status; }

# Hand-off views of both levels
handoff: top-full
	mkdir -p $(HANDOFF)/bfp_lane $(HANDOFF)/bfp_top
	cp $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef \
	  $(LANE_RESULTS)/6_final.sdc $(LANE_WORK)/views/bfp_lane.lef $(LANE_WORK)/views/bfp_lane_*.lib \
	  $(HANDOFF)/bfp_lane/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/bfp_top/
	cp constraints/bfp_top_*.sdc constraints/bfp_top_*.tcl constraints/bfp_common.tcl $(HANDOFF)/bfp_top/
	cp constraints/bfp_lane_*.sdc $(HANDOFF)/bfp_lane/
