# Flat timing across both levels, the top's clock groups, and IR at the PLL's supply pins

FLAT_OUT ?= build/checks/flat
FLAT_BUILD ?= build
CLOCK_GROUPS_STAGE ?= final
CLOCK_GROUPS_OUT ?= build/checks/clock_groups/$(CLOCK_GROUPS_STAGE)
CLOCK_GROUPS_SIGNOFF ?=
PLL_IR_SIGNOFF ?= build/signoff/bfp_top
PLL_IR_LAYOUT ?= build/bfp_top/results/asap7/bfp_top/base/6_final.odb

.PHONY: check-flat check-flat-self-test report-clock-groups check-pll-ir check-pll-ir-self-test

# Both levels' final netlists and SPEF, four sessions. Exit 2 is a timing miss with every
# session run, which make signoff records and goes on from.
FLAT_TOP_RESULTS ?=

check-flat:
	$(PYTHON) scripts/flat_timing.py --build $(FLAT_BUILD) --out $(FLAT_OUT) \
	  $(if $(FLAT_TOP_RESULTS),--top-results $(FLAT_TOP_RESULTS))

check-flat-self-test:
	$(PYTHON) scripts/flat_timing.py --build $(FLAT_BUILD) --out $(FLAT_OUT) --self-test

# Arrivals of the top's clock groups, cross-group paths, the forwarded clock, the hold buffers,
# the clock trees and the bus stations at SS and FF, and the power of the trees and hold buffers.
# A report, not a check: it fails only when a table can't be made. CLOCK_GROUPS_STAGE=cts or grt
# reads the clock tree or global route database with estimated parasitics, and
# CLOCK_GROUPS_SIGNOFF=build/signoff/bfp_top takes the power from that sign-off run.
report-clock-groups:
	$(PYTHON) scripts/clock_groups.py --build $(FLAT_BUILD) --stage $(CLOCK_GROUPS_STAGE) --out $(CLOCK_GROUPS_OUT) \
	  $(if $(CLOCK_GROUPS_SIGNOFF),--signoff $(CLOCK_GROUPS_SIGNOFF))

# reads the voltage files of the top's sign-off run
check-pll-ir:
	$(PYTHON) scripts/pll_ir.py $(PLL_IR_SIGNOFF) --layout $(PLL_IR_LAYOUT)

check-pll-ir-self-test:
	$(PYTHON) scripts/pll_ir.py $(PLL_IR_SIGNOFF) --layout $(PLL_IR_LAYOUT) --self-test
