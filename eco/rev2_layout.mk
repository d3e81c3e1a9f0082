# Revision-2 layout: the allocator patch on the routed revision-1 fabric, its views and the revision-2 top

KSE_REV2_FABRIC := $(KSE_BUILD)/rev2/kse_fabric
KSE_REV2_TOP := $(KSE_BUILD)/rev2/kse_top
# Name prefix of every cell that the patch and its timing round add
KSE_REV2_PREFIX := eco_rev2_
# Name prefix of the fabric's spare cells (flow/floorplan/floorplan.py), which the patch leaves as they are
KSE_REV2_SPARES := $(shell python3 -c 'import sys; sys.path.insert(0, sys.argv[1]); import floorplan; print(floorplan.SPARE_PREFIX["kse_fabric"])' $(KSE_ROOT)/flow/floorplan)
# Existing cells that may move, from the specification's ECO rule, and the setup slack that the timing
# round aims for in ps. At a target of 0 the round ended at +2.2 ps, and sign-off then read -1.1 ps on a
# port path into final_pending.
KSE_REV2_MOVE_LIMIT := 200
KSE_REV2_SETUP_MARGIN ?= 5

include $(KSE_ROOT)/tools/kse_rev2.mk

# Start
# Revision 1's routed fabric and the top after its timing ECO. Either can be pointed at another folder
# of 6_final files.
KSE_REV2_START ?= $(call kse_results,kse_fabric)
KSE_REV2_TOP_START ?= $(KSE_BUILD)/kse_top/results/asap7/kse_top/eco

# The revision-1 files are followed by content stamps, so that a new start reruns the patch and nothing
# here sets off a rebuild of revision 1.
kse_rev2_stamp = mkdir -p $(@D); sha256sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KSE_REV2_FABRIC)/start.sha: kse_always
	$(call kse_rev2_stamp,$(addprefix $(KSE_REV2_START)/6_final.,odb def v sdc))

kse_rev2_results := $(KSE_REV2_FABRIC)/results/asap7/kse_fabric/eco
kse_rev2_top_results := $(KSE_REV2_TOP)/results/asap7/kse_top/eco
kse_rev2_views := $(KSE_REV2_FABRIC)/views

# Logic patch
# The changed cones are taken from the new synthesis into the netlist of the routed database.
$(KSE_REV2_FABRIC)/patch/patch.tcl: $(KSE_REV2_FABRIC)/start.sha $(KSE_REV2_FABRIC)/synth/kse_fabric.v \
  $(KSE_ROOT)/eco/rev2_cones.py
	mkdir -p $(@D)
	python3 $(KSE_ROOT)/eco/rev2_cones.py --old $(KSE_REV2_START)/6_final.v --def $(KSE_REV2_START)/6_final.def \
	  --new $(KSE_REV2_FABRIC)/synth/kse_fabric.v --lib $(call kse_slow_libs,kse_fabric) --prefix $(KSE_REV2_PREFIX) \
	  --spares $(KSE_REV2_SPARES) \
	  --tcl $@.new --summary $(@D)/summary.json > $(@D)/patch.log 2>&1 \
	  || { tail -n 20 $(@D)/patch.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -n 3 $(@D)/patch.log

# Layout patch
# The patch is applied in the flow variant eco of the revision-2 build folder, followed by a timing round
# that repairs only where the new cones miss. The finishing stage then writes the report, netlist,
# parasitics and GDS, as for the top's timing ECO.
kse_rev2_layout = $(call kse_layout,kse_fabric) WORK_HOME=$(KSE_REV2_FABRIC) FLOW_VARIANT=eco \
  KSE_REV2_PREFIX=$(KSE_REV2_PREFIX) KSE_REV2_MOVE_LIMIT=$(KSE_REV2_MOVE_LIMIT) \
  KSE_REV2_SETUP_MARGIN=$(KSE_REV2_SETUP_MARGIN) KSE_REV2_FREE_PORTS=scan_en
KSE_REV2_TIMING_SCRIPT := $(KSE_ROOT)/tools/eco_rev2_timing.tcl

.PHONY: eco-rev2-kse_fabric views-rev2-kse_fabric
eco-rev2-kse_fabric: $(kse_rev2_results)/6_final.odb views-rev2-kse_fabric

$(kse_rev2_results)/6_final.odb: $(KSE_REV2_FABRIC)/start.sha $(KSE_REV2_FABRIC)/patch/patch.tcl \
  $(KSE_ROOT)/eco/rev2_layout.tcl $(KSE_REV2_TIMING_SCRIPT)
	rm -rf $(kse_rev2_results)
	mkdir -p $(kse_rev2_results)
	cp $(KSE_REV2_START)/6_final.odb $(kse_rev2_results)/6_0_eco_input.odb
	cp $(KSE_REV2_START)/6_final.sdc $(kse_rev2_results)/6_0_eco_input.sdc
	cp $(KSE_REV2_START)/6_final.sdc $(kse_rev2_results)/6_1_fill.sdc
	$(kse_rev2_layout) KSE_REV2_PATCH=$(KSE_REV2_FABRIC)/patch/patch.tcl \
	  RUN_SCRIPT=$(KSE_ROOT)/eco/rev2_layout.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(kse_rev2_layout) RUN_SCRIPT=$(KSE_REV2_TIMING_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_timing run
	$(kse_rev2_layout) do-6_report do-gds
	KSE_DB=$@ KSE_DEF=$(kse_rev2_results)/6_final.def \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_def.tcl > $(KSE_REV2_FABRIC)/final_def.log
	grep -hv "^\(moved\|resized\|removed\) " $(addprefix $(KSE_REV2_FABRIC)/reports/asap7/kse_fabric/eco/,6_0_eco_patch.txt 6_0_eco_timing.txt)
	cat $(KSE_REV2_FABRIC)/reports/asap7/kse_fabric/eco/6_timing.rpt

$(kse_rev2_results)/6_final.gds $(kse_rev2_results)/6_final.def $(kse_rev2_results)/6_final.spef: \
  $(kse_rev2_results)/6_final.odb
	test -f $@

# Netlist for the equivalence check, without tap cells and scan outputs
$(KSE_REV2_EQUIV)/in/netlist.v: $(kse_rev2_results)/6_final.odb
	mkdir -p $(@D)
	KSE_DB=$< KSE_NETLIST=$@ $(KSE_PNR) $(KSE_ROOT)/flow/scripts/equiv_netlist.tcl > $(@D)/netlist.log

# Views, one session a corner
define kse_rev2_view_rule
$(kse_rev2_views)/kse_fabric_$(1).lib: $(kse_rev2_results)/6_final.odb $(KSE_ROOT)/constraints/kse_fabric.func.sdc \
  $(KSE_ROOT)/flow/scripts/write_views.tcl
	mkdir -p $$(@D)
	$(call kse_view_env,kse_fabric,$(1)) KSE_DB=$(kse_rev2_results)/6_final.odb \
	  KSE_SPEF=$(kse_rev2_results)/6_final.spef KSE_VIEWS=$(kse_rev2_views) \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_views.tcl > $$(@D)/$(1).log

endef
$(foreach corner,$(KSE_VIEW_CORNERS),$(eval $(call kse_rev2_view_rule,$(corner))))

views-rev2-kse_fabric: $(kse_rev2_views)/kse_fabric.lef $(foreach corner,$(KSE_VIEW_CORNERS),$(kse_rev2_views)/kse_fabric_$(corner).lib)

$(kse_rev2_views)/kse_fabric.lef: $(kse_rev2_views)/kse_fabric_slow.lib
	test -f $@

# Revision-2 top
# The top starts from its revision-1 layout after the timing ECO, with the revision-2 fabric's abstract,
# views and GDS in place of the first. The fabric's patch and timing round move the arrivals and setup
# times at its ports, so the top gets the same timing round as the fabric, under the same move limit, and
# its GDS is merged again.
KSE_REV2_TOP_LEFS := $(call kse_views,kse_bank)/kse_bank.lef $(kse_rev2_views)/kse_fabric.lef
KSE_REV2_TOP_GDS := $(call kse_final,kse_bank)/6_final.gds $(kse_rev2_results)/6_final.gds
KSE_REV2_TOP_SLOW := $(call kse_views,kse_bank)/kse_bank_slow.lib $(kse_rev2_views)/kse_fabric_slow.lib
KSE_REV2_TOP_FAST := $(call kse_views,kse_bank)/kse_bank_fast.lib $(kse_rev2_views)/kse_fabric_fast.lib
kse_rev2_top_layout = $(call kse_layout,kse_top) WORK_HOME=$(KSE_REV2_TOP) FLOW_VARIANT=eco \
  KSE_MACRO_LEFS='$(KSE_REV2_TOP_LEFS)' ADDITIONAL_GDS='$(KSE_REV2_TOP_GDS)' \
  KSE_SLOW_VIEWS='$(KSE_REV2_TOP_SLOW)' KSE_FAST_VIEWS='$(KSE_REV2_TOP_FAST)' \
  KSE_REV2_PREFIX=$(KSE_REV2_PREFIX) KSE_REV2_MOVE_LIMIT=$(KSE_REV2_MOVE_LIMIT) \
  KSE_REV2_SETUP_MARGIN=$(KSE_REV2_SETUP_MARGIN) KSE_REV2_FREE_PORTS='scan_en test_mode'

.PHONY: eco-rev2-kse_top gds-rev2-kse_top
eco-rev2-kse_top gds-rev2-kse_top: $(kse_rev2_top_results)/6_final.odb

$(KSE_REV2_TOP)/start.sha: kse_always
	$(call kse_rev2_stamp,$(addprefix $(KSE_REV2_TOP_START)/6_final.,odb def v spef) \
	  $(KSE_REV2_TOP_START)/6_1_fill.sdc $(call kse_final,kse_bank)/6_final.gds $(KSE_REV2_TOP_LEFS) \
	  $(KSE_REV2_TOP_SLOW) $(KSE_REV2_TOP_FAST))

$(kse_rev2_top_results)/6_final.odb: $(KSE_REV2_TOP)/start.sha $(kse_rev2_results)/6_final.gds \
  $(kse_rev2_views)/kse_fabric.lef $(kse_rev2_views)/kse_fabric_slow.lib $(kse_rev2_views)/kse_fabric_fast.lib \
  $(KSE_REV2_TIMING_SCRIPT)
	rm -rf $(kse_rev2_top_results) $(KSE_REV2_TOP)/logs $(KSE_REV2_TOP)/reports $(KSE_REV2_TOP)/objects
	mkdir -p $(kse_rev2_top_results) $(KSE_REV2_TOP)/logs/asap7/kse_top/eco $(KSE_REV2_TOP)/reports/asap7/kse_top/eco
	cp $(KSE_REV2_TOP_START)/6_final.odb $(kse_rev2_top_results)/6_1_fill.odb
	cp $(KSE_REV2_TOP_START)/6_1_fill.sdc $(kse_rev2_top_results)/6_1_fill.sdc
	$(kse_rev2_top_layout) RUN_SCRIPT=$(KSE_REV2_TIMING_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_timing run
	$(kse_rev2_top_layout) do-6_report do-gds
	KSE_DB=$@ KSE_DEF=$(kse_rev2_top_results)/6_final.def \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_def.tcl > $(KSE_REV2_TOP)/final_def.log
	grep -hv "^\(moved\|resized\|removed\) " $(KSE_REV2_TOP)/reports/asap7/kse_top/eco/6_0_eco_timing.txt
	cat $(KSE_REV2_TOP)/reports/asap7/kse_top/eco/6_timing.rpt

$(kse_rev2_top_results)/6_final.gds $(kse_rev2_top_results)/6_final.def $(kse_rev2_top_results)/6_final.v: \
  $(kse_rev2_top_results)/6_final.odb
	test -f $@
