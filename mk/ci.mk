# Checks run on every landing; `make ci` is the README's test command

SIGNOFF_JOBS = 8
CI_OUT = build/ci

# The parts run as jobs of a make of their own, so the test command needs no -j. Every job has
# a fixed thread count, so a run repeats, and together they fit the CI machine's 15 cores: the
# lane's flow keeps its own ORFS_CORES (8), so its placement and stamps are those of
# `make lane-place`, and the two function runs share the other 7. With -k every part whose
# prerequisites passed still runs after a failure, and make fails if any part failed.
CI_JOBS = 5

.PHONY: ci ci-parts ci-model ci-views ci-function ci-function-top ci-function-lane \
	ci-early ci-early-lane ci-early-top ci-reset-window

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) -k --output-sync=target ci-parts

# longest chain first: lane flow, top netlist, top early run
ci-parts: ci-early ci-lane ci-function ci-model ci-views ci-reset-window

# reference model and shared cases
ci-model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/make_cases.py --check

# the core reset against a PLL lock loss, and the check against a PLL that stops with its lock
ci-reset-window:
	$(MAKE) --no-print-directory check-reset-window check-reset-window-self-test

# PLL views against each other, and the check itself against planted faults
ci-views:
	$(PYTHON) scripts/check_pll_views.py
	$(PYTHON) scripts/check_pll_views.py --self-test

# bench, mutants and coverage at both levels; the lane is tested where it stands in the top
# One run a level: bench and coverage already run beside the mutants, which take nearly all of it.
CI_TOP_FUNCTION_JOBS = 4
CI_LANE_FUNCTION_JOBS = 3

ci-function: ci-function-top ci-function-lane

ci-function-top:
	signoff run signoff/bfp_top.toml --only lock,design,bench,mutants,coverage -j $(CI_TOP_FUNCTION_JOBS) \
	  --out $(CI_OUT)/top_function

ci-function-lane:
	signoff run signoff/bfp_lane.toml --only lock,design,bench,mutants,coverage -j $(CI_LANE_FUNCTION_JOBS) \
	  --out $(CI_OUT)/lane_function

# constraints and taps before routing: the lane on its placed database, the top on its netlist
# An early run times six mode and corner sessions. The top's run ends the longest chain and gets
# a core for each. Without -j the command takes every core it is allowed.
CI_LANE_EARLY_JOBS = 3
CI_TOP_EARLY_JOBS = 6

ci-early: ci-early-lane ci-early-top

ci-early-lane: lane-place
	signoff run signoff/bfp_lane.toml --early $(LANE_RESULTS)/3_place.odb -j $(CI_LANE_EARLY_JOBS) \
	  --out $(CI_OUT)/lane_early

ci-early-top: top-synth
	signoff run signoff/bfp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_PLACED_VIEWS) \
	  -j $(CI_TOP_EARLY_JOBS) --out $(CI_OUT)/top_early
