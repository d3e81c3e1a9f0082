# Bank partition

export DESIGN_NAME = kse_bank
export PLATFORM = asap7

kse_level_dir := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
KSE_ROOT ?= $(abspath $(kse_level_dir)../..)

# Synthesis
export SDC_FILE = $(KSE_ROOT)/constraints/kse_bank.func.sdc
export ASAP7_USE_VT = RVT LVT

# Macros
KSE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
KSE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Floorplan
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.72
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 4 4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.55

# Clock tree
# The memories join the register tree on leaf cells of their own instead of a macro tree.
export PRE_CTS_TCL = $(KSE_ROOT)/flow/hooks/cts_macro_clocks.tcl
export POST_CTS_TCL = $(KSE_ROOT)/flow/hooks/cts_post.tcl

# Global route
# Setup repair on global routes changes only the cells of failing paths. Left to size all cells together, it
# resized 3,124 of them for 29 ends, and the bank came out at 52.1% of its core while its routed layout met
# setup by 25 ps. One hold miss on a macro input that this leaves is mended by the routed timing ECO.
export PRE_GLOBAL_ROUTE_TCL = $(KSE_ROOT)/flow/hooks/route_ports.tcl
export KSE_GRT_REPAIR_ARGS = -few_cells

include $(KSE_ROOT)/flow/settings.mk
