# Ditchling-BFP build

BFP_ROOT := $(CURDIR)
export BFP_ROOT

.DEFAULT_GOAL := ci

include flow/common/orfs.mk
include flow/bfp_lane/lane.mk

# The top level adds its own targets here.
-include flow/bfp_top/top.mk
-include flow/bfp_top/back.mk

include mk/ci.mk
include mk/checks.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/floorplan.mk
include mk/flat.mk

# both levels to placement in one command; the top's lane views come from the placed lane
.PHONY: place
top-lane-views: lane-place
place: lane-place
	$(MAKE) --no-print-directory top-place
