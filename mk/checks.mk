# The project's own checks on the netlists: scan shift, four-state reset and SLVT share

PYTHON ?= python3
CHECKS_OUT = build/checks

# final netlists by default; override on the command line, for example
# make check-scan-lane CHECK_LANE_NETLIST=build/checks/netlists/lane_3_place.v
CHECK_LANE_NETLIST ?= build/bfp_lane/results/asap7/bfp_lane/base/6_final.v
CHECK_TOP_NETLIST ?= build/bfp_top/results/asap7/bfp_top/base/6_final.v

# Icarus cannot read the RTL's H3 table, so the reset run uses the synthesized netlists.
CHECK_LANE_SYNTH ?= build/bfp_lane/results/asap7/bfp_lane/base/1_2_yosys.v
CHECK_TOP_SYNTH ?= build/bfp_top/results/asap7/bfp_top/base/1_2_yosys.v

# check_run(command, log): runs a check into its log, prints the log and keeps the exit status
check_run = mkdir -p $(CHECKS_OUT) && { $(PYTHON) $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status; }

.PHONY: check-scan-lane check-scan-top check-reset check-vt-lane check-vt-top check-self-tests

check-scan-lane:
	@$(call check_run,scripts/scan_shift.py $(CHECK_LANE_NETLIST) --level lane --work $(CHECKS_OUT)/scan,$(CHECKS_OUT)/scan_lane.log)

# The top's run holds the lane netlist in all four places, so every chain is shifted end to end.
check-scan-top:
	@$(call check_run,scripts/scan_shift.py $(CHECK_TOP_NETLIST) --level top --lane-netlist $(CHECK_LANE_NETLIST) --work $(CHECKS_OUT)/scan,$(CHECKS_OUT)/scan_top.log)

check-reset:
	@$(call check_run,scripts/reset_x.py --netlist $(CHECK_TOP_SYNTH) --lane-netlist $(CHECK_LANE_SYNTH) --work $(CHECKS_OUT)/reset,$(CHECKS_OUT)/reset.log)

check-vt-lane:
	@$(call check_run,scripts/vt_share.py $(CHECK_LANE_NETLIST),$(CHECKS_OUT)/vt_lane.log)

check-vt-top:
	@$(call check_run,scripts/vt_share.py $(CHECK_TOP_NETLIST),$(CHECKS_OUT)/vt_top.log)

# each check against a planted fault in a copy of its input
check-self-tests:
	@$(call check_run,scripts/scan_shift.py $(CHECK_LANE_NETLIST) --level lane --self-test --work $(CHECKS_OUT)/scan,$(CHECKS_OUT)/scan_self_test.log)
	@$(call check_run,scripts/reset_x.py --self-test --netlist $(CHECK_TOP_SYNTH) --lane-netlist $(CHECK_LANE_SYNTH) --work $(CHECKS_OUT)/reset,$(CHECKS_OUT)/reset_self_test.log)
	@$(call check_run,scripts/vt_share.py $(CHECK_LANE_NETLIST) --self-test,$(CHECKS_OUT)/vt_self_test.log)
