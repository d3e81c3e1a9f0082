# Top level

export DESIGN_NAME = kse_top
export PLATFORM = asap7

kse_level_dir := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
KSE_ROOT ?= $(abspath $(kse_level_dir)../..)

# Synthesis
export SDC_FILE = $(KSE_ROOT)/constraints/kse_top.func.sdc
export ASAP7_USE_VT = RVT LVT

# Floorplan
export MAX_ROUTING_LAYER = M7

include $(KSE_ROOT)/flow/settings.mk
