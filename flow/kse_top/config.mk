# Top level

export DESIGN_NAME = kse_top
export PLATFORM = asap7

kse_level_dir := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
KSE_ROOT ?= $(abspath $(kse_level_dir)../..)

# Synthesis
export SDC_FILE = $(KSE_ROOT)/constraints/kse_top.func.sdc
export ASAP7_USE_VT = RVT LVT

# Partitions
# The banks and the fabric are read as their abstracts and timing views, one Liberty file a corner.
KSE_PARTITIONS = kse_bank kse_fabric
KSE_MACRO_LEFS = $(foreach level,$(KSE_PARTITIONS),$(KSE_BUILD)/$(level)/views/$(level).lef)
KSE_SLOW_VIEWS = $(foreach level,$(KSE_PARTITIONS),$(KSE_BUILD)/$(level)/views/$(level)_slow.lib)
KSE_FAST_VIEWS = $(foreach level,$(KSE_PARTITIONS),$(KSE_BUILD)/$(level)/views/$(level)_fast.lib)
export ADDITIONAL_GDS = $(foreach level,$(KSE_PARTITIONS),$(firstword \
  $(wildcard $(KSE_BUILD)/$(level)/results/asap7/$(level)/eco/6_final.gds) \
  $(KSE_BUILD)/$(level)/results/asap7/$(level)/base/6_final.gds))

# Floorplan
export MAX_ROUTING_LAYER = M7

# Wire values
# Every stage prices the top's signal wires as M6 and M7, the layers left to it over the partitions.
export LAYER_PARASITICS_FILE = $(KSE_ROOT)/flow/scripts/top_wire_rc.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_RESIZE_TCL = $(KSE_ROOT)/flow/scripts/legalize.tcl
export POST_RESIZE_TCL = $(KSE_ROOT)/flow/scripts/place_repair.tcl
# Slew is repaired here with 30% in hand. A net from the west strip to the channel at x = 224 um crosses a
# bank over 210 um with no row under it, and the router steps it between M6 and M7 round the top's straps
# (104 vias on one such net). The estimate and the routed repair give vias no resistance, and sign-off read
# such nets' far pins about a fifth slower than the routed repair, up to 0.337 ns against the limit of 0.32.
# Here, before routing, the strips and channels still have rows for the buffers that this takes.
export SLEW_MARGIN = 30

# Clock tree
# Port registers that the tree reaches more than this far from the mean arrival at either corner get a leaf
# of their own after the tree (flow/hooks/post_cts.tcl). The placement estimate read them between 5 ps
# nearer to and 9 ps further from the mean than sign-off did on the routed layout, so 35 ps here keeps them
# inside the window of 45 ps.
export KSE_PORT_ARRIVAL_PS = 35

# Global route
# The routes over the partitions can only be buffered beside them, and the repair after global routing
# put 11,805 buffers into the west strip and the channels, which then overflowed. Timing was repaired after
# the tree, so global routing only routes.
export PRE_GLOBAL_ROUTE_TCL = $(KSE_ROOT)/flow/hooks/route_ports.tcl
export SKIP_INCREMENTAL_REPAIR = 1

include $(KSE_ROOT)/flow/settings.mk
