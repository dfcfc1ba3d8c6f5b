# Ditchling-BFP build

BFP_ROOT := $(CURDIR)
export BFP_ROOT

.DEFAULT_GOAL := ci

include flow/common/orfs.mk
include flow/bfp_lane/lane.mk

# The top level adds its own targets here.
-include flow/bfp_top/top.mk

include mk/ci.mk
