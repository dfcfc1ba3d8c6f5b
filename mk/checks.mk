# The project's own checks on the netlists: scan shift, four-state reset and SLVT share

PYTHON ?= python3
CHECKS_OUT ?= build/checks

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
.PHONY: check-pll-keepout check-pll-keepout-self-test check-pll-interface check-pll-interface-self-test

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

# PLL keep-out on the routed top: the cell halo, and no signal wiring over the PLL on M1 to M7
PLL_KEEPOUT_ODB ?= build/bfp_top/results/asap7/bfp_top/base/6_final.odb

check-pll-keepout:
	@$(call check_run,scripts/pll_keepout.py --odb $(PLL_KEEPOUT_ODB),$(CHECKS_OUT)/pll_keepout.log)

# planted cells and wires in copies of the database
check-pll-keepout-self-test:
	@$(call check_run,scripts/pll_keepout.py --odb $(PLL_KEEPOUT_ODB) --self-test --work $(CHECKS_OUT)/pll_keepout,$(CHECKS_OUT)/pll_keepout_self_test.log)

# PLL interface on the routed top at SS and FF with the sign-off run's parasitics: the control
# window against ref_clk, the pll_* port budgets, and lock into its synchronizers only
PLL_INTERFACE_NETLIST ?= build/bfp_top/results/asap7/bfp_top/base/6_final.v
PLL_INTERFACE_PARASITICS ?= build/signoff/bfp_top/parasitics
PLL_INTERFACE_LANE_VIEWS ?= build/bfp_lane/views
pll_interface_run = $(PYTHON) scripts/pll_interface.py --netlist $(PLL_INTERFACE_NETLIST) \
	--parasitics $(PLL_INTERFACE_PARASITICS) --lane-views $(PLL_INTERFACE_LANE_VIEWS) --out $(CHECKS_OUT)/pll_interface

check-pll-interface:
	@mkdir -p $(CHECKS_OUT) && { $(pll_interface_run) > $(CHECKS_OUT)/pll_interface.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/pll_interface.log; exit $$status; }

# a PLL window of 0 and 4500 ps, a smaller port budget, lock into a gate and no parasitics, at SS
check-pll-interface-self-test:
	@mkdir -p $(CHECKS_OUT) && { $(pll_interface_run) --self-test > $(CHECKS_OUT)/pll_interface_self_test.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/pll_interface_self_test.log; exit $$status; }

# Power of each sign-off run by kind, unit and clock gate. The top's lanes count at the lane run's own figure.
POWER_LANE_RUN ?= build/signoff/bfp_lane
POWER_TOP_RUN ?= build/signoff/bfp_top
POWER_OUT = build/power
power_table = $(PYTHON) scripts/power_table.py

.PHONY: report-power report-power-self-test

report-power:
	@mkdir -p $(POWER_OUT)
	@$(power_table) $(POWER_LANE_RUN) --tsv $(POWER_OUT)/bfp_lane.tsv > $(POWER_OUT)/bfp_lane.rst \
	  || { rm -f $(POWER_OUT)/bfp_lane.rst; exit 1; }
	@$(power_table) $(POWER_TOP_RUN) --block bfp_lane=$(POWER_LANE_RUN) --tsv $(POWER_OUT)/bfp_top.tsv > $(POWER_OUT)/bfp_top.rst \
	  || { rm -f $(POWER_OUT)/bfp_top.rst; exit 1; }

# small planted runs: a cut line, a missing clock-pin activity, missing figures and totals that do not add up
report-power-self-test:
	@$(call check_run,scripts/power_table.py --self-test,$(CHECKS_OUT)/power_self_test.log)

# Clock arrival of the lane's gated groups and its hold buffers on a lane sign-off run, at SS
# and FF. A report, not a check: it fails only when it can't read the run.
LANE_CLOCK_GROUPS_RUN ?= $(SIGNOFF_OUT)/bfp_lane

.PHONY: report-lane-clock-groups

report-lane-clock-groups:
	@mkdir -p $(POWER_OUT)
	@for corner in SS FF; do \
	  RUN=$(LANE_CLOCK_GROUPS_RUN) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit \
	    scripts/lane_clock_groups.tcl > $(POWER_OUT)/lane_clock_groups_$$corner.log 2>&1; \
	  grep -q '^hold buffers' $(POWER_OUT)/lane_clock_groups_$$corner.log \
	    || { grep 'FAIL' $(POWER_OUT)/lane_clock_groups_$$corner.log; tail -3 $(POWER_OUT)/lane_clock_groups_$$corner.log; exit 1; }; \
	  sed -n '/^lane clock groups/,$$p' $(POWER_OUT)/lane_clock_groups_$$corner.log; \
	done

# The core reset against a PLL lock loss after each edge of a release and in traffic, with the
# PLL's clock running RESET_WINDOW_STOP rising edges after its lock falls, as the PLL integration
# note requires (8); bfp_top_reset alone in Icarus. It fails on any line that is not a pass.
RESET_WINDOW_STOP ?= 8

# reset_window_run(stop, folder): builds and runs the bench, prints its summary, and keeps the
# bench's verdict: 0 on RESET_WINDOW PASS, 1 on a failure or a bench that did not finish
define reset_window_run
mkdir -p $(2) && \
iverilog -g2012 -DSTOP_CYCLES=$(1) -o $(2)/sim rtl/bfp_pkg.sv rtl/bfp_sync.sv rtl/bfp_top_reset.sv \
  tests/reset_window/reset_window_tb.sv && \
{ vvp -n $(2)/sim > $(2)/reset_window.log 2>&1; \
  grep '^RESET_WINDOW FAIL' $(2)/reset_window.log | head -5; grep '^RESET_WINDOW cases' $(2)/reset_window.log; \
  grep '^RESET_WINDOW \(PASS\|FAIL [0-9]\)' $(2)/reset_window.log; \
  grep -q '^RESET_WINDOW PASS$$' $(2)/reset_window.log && ! grep -q '^RESET_WINDOW FAIL' $(2)/reset_window.log; }
endef

.PHONY: check-reset-window check-reset-window-self-test
check-reset-window:
	@$(call reset_window_run,$(RESET_WINDOW_STOP),$(CHECKS_OUT)/reset_window)

# The bad input: a PLL that stops its clock at once when its lock falls. The check must fail.
check-reset-window-self-test:
	@if $(call reset_window_run,0,$(CHECKS_OUT)/reset_window_self_test); then \
	  echo "check-reset-window self-test FAIL: the check passed a clock that stops with the lock"; exit 1; \
	else \
	  echo "check-reset-window self-test PASS: the check failed a clock that stops with the lock"; \
	fi
