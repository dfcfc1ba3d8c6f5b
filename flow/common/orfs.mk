# OpenROAD-flow-scripts behind the project's targets

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
STAMP = $(PYTHON) $(BFP_ROOT)/flow/common/stamp.py

# Runs repeat exactly only at a fixed thread count. Detailed routing runs alone on the build's
# critical path, so it gets most of the machine.
ORFS_CORES = 8
ROUTE_CORES = 14

# The platform sets its own list and overwrites anything but the command line. DFFHQx4 has no
# scan twin, so flops map to DFFHQN and are swapped for SDFH after the floorplan.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# orfs_make(config, work home, targets). One job: the flow's targets on one command line must run
# in order, also when make signoff runs two of the project's targets at a time.
orfs_make = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BFP_ROOT)/$(1) WORK_HOME=$(BFP_ROOT)/$(2) \
	NUM_CORES=$(ORFS_CORES) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(3)

# stage(stamp, inputs, settings, products, recipe): runs the recipe when the content of its
# inputs or settings changed, or a product is missing, and stamps it when it passes. A stage
# that runs adds its start and end to the build's time log.
BUILD_TIMES = build/build_times.tsv

define stage
	@if $(STAMP) check $(1) --inputs $(2) --settings $(3) --products $(4); then :; else \
	  $(STAMP) write $(1).running --inputs $(2) --settings $(3) && rm -f $(1) && \
	  start=$$(date +%s) && ( $(5) ) && mv $(1).running $(1) && \
	  printf '%s\t%s\t%s\n' $(1) $$start $$(date +%s) >> $(BUILD_TIMES); \
	fi
endef
