# Flat timing across both levels, the top's clock groups, and IR at the PLL's supply pins

FLAT_OUT = build/checks/flat
FLAT_BUILD ?= build
CLOCK_GROUPS_OUT ?= build/checks/clock_groups
PLL_IR_SIGNOFF ?= build/signoff/bfp_top
PLL_IR_LAYOUT ?= build/bfp_top/results/asap7/bfp_top/base/6_final.odb

.PHONY: check-flat check-flat-self-test report-clock-groups check-pll-ir check-pll-ir-self-test

# Both levels' final netlists and SPEF, four sessions. Exit 2 is a timing miss with every
# session run, which make signoff records and goes on from.
check-flat:
	$(PYTHON) scripts/flat_timing.py --build $(FLAT_BUILD) --out $(FLAT_OUT)

check-flat-self-test:
	$(PYTHON) scripts/flat_timing.py --build $(FLAT_BUILD) --out $(FLAT_OUT) --self-test

# Arrivals of the routed top's clock groups, cross-group paths, the forwarded clock and the
# hold buffers by cause, at SS and FF. A report, not a check: it fails only when a table
# can't be made.
report-clock-groups:
	$(PYTHON) scripts/clock_groups.py --build $(FLAT_BUILD) --out $(CLOCK_GROUPS_OUT)

# reads the voltage files of the top's sign-off run
check-pll-ir:
	$(PYTHON) scripts/pll_ir.py $(PLL_IR_SIGNOFF) --layout $(PLL_IR_LAYOUT)

check-pll-ir-self-test:
	$(PYTHON) scripts/pll_ir.py $(PLL_IR_SIGNOFF) --layout $(PLL_IR_LAYOUT) --self-test
