# Fabric partition

export DESIGN_NAME = kse_fabric
export PLATFORM = asap7

kse_level_dir := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
KSE_ROOT ?= $(abspath $(kse_level_dir)../..)

# Synthesis
export SDC_FILE = $(KSE_ROOT)/constraints/kse_fabric.func.sdc
export ASAP7_USE_VT = RVT LVT

# Floorplan
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 0.22
export CORE_MARGIN = 2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.55

include $(KSE_ROOT)/flow/settings.mk
