# Checks run on every landing; `make ci` is the README's test command

SIGNOFF_JOBS = 8
CI_OUT = build/ci

.PHONY: ci ci-model ci-views ci-function ci-early ci-mutants

ci: ci-model ci-views ci-function ci-lane ci-early

# reference model and shared cases
ci-model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/make_cases.py --check

# PLL views against each other, and the check itself against planted faults
ci-views:
	$(PYTHON) scripts/check_pll_views.py
	$(PYTHON) scripts/check_pll_views.py --self-test

# bench, mutants and coverage at both levels; the lane is tested where it stands in the top
ci-function:
	signoff run signoff/bfp_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/bfp_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/lane_function

# constraints and taps before routing: the lane on its placed database, the top on its netlist
# The top's view choice is made when make reads top.mk, so it runs in a make of its own after the lane is placed.
ci-early: lane-place
	$(MAKE) --no-print-directory top-lane-views top-synth
	signoff run signoff/bfp_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(CI_OUT)/lane_early
	signoff run signoff/bfp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_PLACED_VIEWS) \
	  --out $(CI_OUT)/top_early
