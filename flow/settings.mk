# Layout settings shared by the levels, included by each level's config.mk after its own

KSE_BUILD ?= $(KSE_ROOT)/build
export KSE_ROOT
export KSE_FLOORPLAN_DIR = $(KSE_BUILD)/$(DESIGN_NAME)/floorplan
export KSE_SDC = $(SDC_FILE)

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(KSE_BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(KSE_ROOT)/rtl/kse_pkg.sv $(filter-out %/kse_pkg.sv,$(sort $(wildcard $(KSE_ROOT)/rtl/*.sv)))

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KSE_MACRO_LIBS) $(KSE_SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KSE_MACRO_LIBS) $(KSE_FAST_VIEWS)
export ADDITIONAL_LIBS = $(KSE_MACRO_LIBS) $(KSE_SLOW_VIEWS)
export ADDITIONAL_LEFS = $(KSE_MACRO_LEFS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# flow/floorplan writes each level's outline, keep-out and pins, macro places and grid into
# KSE_FLOORPLAN_DIR. Where a file is missing, the core follows from the level's utilization and the
# platform places macros and pins and builds the grid.
ifneq ($(wildcard $(KSE_FLOORPLAN_DIR)/outline.mk),)
include $(KSE_FLOORPLAN_DIR)/outline.mk
export CORE_UTILIZATION =
endif
ifneq ($(wildcard $(KSE_FLOORPLAN_DIR)/footprint.tcl),)
export FOOTPRINT_TCL = $(KSE_ROOT)/flow/hooks/footprint.tcl
endif
ifneq ($(wildcard $(KSE_FLOORPLAN_DIR)/macros.tcl),)
export MACRO_PLACEMENT_TCL = $(KSE_FLOORPLAN_DIR)/macros.tcl
endif
ifneq ($(wildcard $(KSE_FLOORPLAN_DIR)/pdn.tcl),)
export PDN_TCL = $(KSE_FLOORPLAN_DIR)/pdn.tcl
endif
export PRE_FLOORPLAN_TCL = $(KSE_ROOT)/flow/hooks/keep.tcl
export POST_FLOORPLAN_TCL = $(KSE_ROOT)/flow/hooks/scan_swap.tcl

# Placement
# Scan chains are stitched by place once global placement has spread the flops, and the spare clusters then
# go in beside their units.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(KSE_ROOT)/flow/hooks/global_place.tcl

# Clock tree
# Port budgets count from the tree's mean arrival, so timing repair waits until the SDC has been
# read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(KSE_ROOT)/flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Global route
export POST_GLOBAL_ROUTE_TCL = $(KSE_ROOT)/flow/hooks/route_timing.tcl

# Finishing
export POST_FINAL_REPORT_TCL = $(KSE_ROOT)/flow/hooks/final_timing.tcl
