# The top's floorplan check on its database and flow settings

PYTHON ?= python3
TOP_FLOORPLAN_ODB ?= build/bfp_top/results/asap7/bfp_top/base/6_final.odb
TOP_FLOORPLAN_CONFIG = flow/bfp_top/config.mk
TOP_FLOORPLAN_OUT ?= build/checks/top_floorplan

# top_floorplan_run(arguments, log): runs the check into its log, prints the log and keeps the exit status
top_floorplan_run = mkdir -p $(TOP_FLOORPLAN_OUT) && { $(PYTHON) scripts/check_top_floorplan.py \
	--odb $(TOP_FLOORPLAN_ODB) --config $(TOP_FLOORPLAN_CONFIG) $(1) > $(2) 2>&1; \
	status=$$?; cat $(2); exit $$status; }

.PHONY: check-top-floorplan check-top-floorplan-self-test

check-top-floorplan:
	@$(call top_floorplan_run,,$(TOP_FLOORPLAN_OUT)/check.log)

# planted faults in copies of the same database and settings
check-top-floorplan-self-test:
	@$(call top_floorplan_run,--self-test,$(TOP_FLOORPLAN_OUT)/self_test.log)

# distance from each lane copy's port registers to its lane pins, with a list of every register
.PHONY: report-lane-ports

report-lane-ports:
	@mkdir -p $(TOP_FLOORPLAN_OUT) && { $(PYTHON) scripts/lane_port_distance.py --odb $(TOP_FLOORPLAN_ODB) \
		--list $(TOP_FLOORPLAN_OUT)/lane_port_distance.txt > $(TOP_FLOORPLAN_OUT)/lane_port_distance.log 2>&1; \
		status=$$?; cat $(TOP_FLOORPLAN_OUT)/lane_port_distance.log; exit $$status; }
