# Block flow by level: synthesis, floorplan, placement, and the CI run of the bank

KSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KSE_BUILD := $(or $(realpath $(KSE_ROOT)/build),$(KSE_ROOT)/build)
KSE_THREADS ?= 4
# The top's routed repair aims this far above hold, in ps, for the reason that tools/eco_timing.tcl gives.
KSE_ECO_HOLD_MARGIN ?= 6
# The routed repair's setup target above 0, in ps, by level, for the reason that tools/eco_timing.tcl gives
KSE_ECO_SETUP_MARGIN_kse_bank := 0
KSE_ECO_SETUP_MARGIN_kse_top := 25
KSE_LEVELS := kse_bank kse_fabric kse_top

FLOW_HOME ?= /opt/orfs/flow
KSE_PLATFORM := $(FLOW_HOME)/platforms/asap7
KSE_LIB_DIR := $(KSE_PLATFORM)/lib/NLDM
KSE_LEF_DIR := $(KSE_PLATFORM)/lef

# RTL
# Each level reads the files that its design description lists.
kse_design_files = $(addprefix $(KSE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(KSE_ROOT)/designs/$(1).json))
KSE_RTL_kse_bank ?= $(call kse_design_files,kse_bank)
KSE_RTL_kse_fabric ?= $(call kse_design_files,kse_fabric)
KSE_RTL_kse_top ?= $(call kse_design_files,kse_top)

# Content stamps
# A stage restarts when the content of its inputs changes, not their dates. Each stamp is rewritten only
# when the digest of what it covers differs, so the stages behind it see the old date otherwise.
.PHONY: kse_always
$(KSE_BUILD)/%/rtl.sha: kse_always
	mkdir -p $(@D)
	cat $(KSE_RTL_$*) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

KSE_BLACKBOXES_kse_top := kse_fabric kse_bank

KSE_RESETS_kse_bank := rst_n
KSE_RESETS_kse_fabric := rst_n
KSE_RESETS_kse_top := rst_n presetn

KSE_CLOCKS_kse_bank := 'clk'
KSE_CLOCKS_kse_fabric := 'clk'
KSE_CLOCKS_kse_top := 'clk', 'pclk'

# Revision-2 state
# The allocator change reads these registers, so synthesis must keep them although nothing reads
# them in this revision.
KSE_KEEP_kse_bank := *final_pending* *entry_flit*[37]* *out_flit*[37]* *out_flit*[75]* *out_flit*[113]* *out_flit*[151]*
KSE_KEEP_kse_fabric := *final_pending*
KSE_KEEP_kse_top :=

# Libraries
# Threshold flavours follow each level's layout settings, the first giving the flops.
kse_vt = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(KSE_ROOT)/flow/$(1)/config.mk)
kse_corner_libs = $(foreach vt,$(call kse_vt,$(1)), \
  $(KSE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KSE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(KSE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KSE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(KSE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
kse_slow_libs = $(call kse_corner_libs,$(1),SS)
kse_lefs = $(KSE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(call kse_vt,$(1)),$(KSE_LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(KSE_MACRO_LEFS_$(1))

KSE_MACROS_kse_bank := fakeram_256x64 fakeregfile_128x64
KSE_MACRO_LIBS_kse_bank := $(foreach macro,$(KSE_MACROS_kse_bank),$(KSE_LIB_DIR)/$(macro).lib)
KSE_MACRO_LEFS_kse_bank := $(foreach macro,$(KSE_MACROS_kse_bank),$(KSE_LEF_DIR)/$(macro).lef)

# Partition views
# The top reads each partition as its abstract and one Liberty view a corner.
KSE_PARTITIONS := kse_bank kse_fabric
kse_views = $(KSE_BUILD)/$(1)/views
KSE_VIEW_LEFS_kse_top := $(foreach level,$(KSE_PARTITIONS),$(call kse_views,$(level))/$(level).lef)
KSE_VIEW_LIBS_kse_top := $(foreach level,$(KSE_PARTITIONS),$(call kse_views,$(level))/$(level)_slow.lib)
KSE_FAST_VIEW_LIBS_kse_top := $(foreach level,$(KSE_PARTITIONS),$(call kse_views,$(level))/$(level)_fast.lib)

include $(KSE_ROOT)/tools/kse.mk

# Layout
# The flow takes the synthesized netlist and constraints as its first results. Its own synthesis
# step is marked done, so a changed netlist or SDC restarts the flow at the floorplan and an
# unchanged one restarts nowhere.
kse_results = $(KSE_BUILD)/$(1)/results/asap7/$(1)/base

# A partition whose routed layout takes the timing ECO hands that layout on to its views and the top.
KSE_FINAL_VARIANT_kse_bank := eco
kse_final = $(KSE_BUILD)/$(1)/results/asap7/$(1)/$(or $(KSE_FINAL_VARIANT_$(1)),base)
# The stock flow runs its stages one at a time, also when a parallel make calls it.
kse_layout = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(KSE_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(KSE_BUILD)/$(1) \
  KSE_ROOT=$(KSE_ROOT) \
  KSE_BUILD=$(KSE_BUILD) \
  KSE_KEEP='$(KSE_KEEP_$(1))' \
  NUM_CORES=$(KSE_THREADS) \
  OPENROAD_EXE=$(KSE_PNR_EXE) \
  DONT_USE_CELLS='$(KSE_DONT_USE)' \
  -o $(call kse_results,$(1))/1_1_yosys_canonicalize.rtlil

# The flow's don't-use list: weak xp sizes, clock gates (synthesis infers its own), and the flops without a
# scan twin. Every layout step applies it, and make layout-checks holds each level's final layout to it.
KSE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# Reports and checks of a saved stage: $(1) level, $(2) mode (default func)
kse_report_env = KSE_LEVEL=$(1) \
  KSE_PLATFORM=$(KSE_PLATFORM) \
  KSE_LIBS='$(call kse_slow_libs,$(1)) $(KSE_MACRO_LIBS_$(1)) $(KSE_VIEW_LIBS_$(1))' \
  KSE_SDC=$(KSE_ROOT)/constraints/$(1).$(or $(2),func).sdc

kse_corner_tag_slow := SS
kse_corner_tag_typical := TT
kse_corner_tag_fast := FF
kse_view_env = KSE_LEVEL=$(1) KSE_CORNER=$(2) \
  KSE_PLATFORM=$(KSE_PLATFORM) \
  KSE_LIBS='$(call kse_corner_libs,$(1),$(kse_corner_tag_$(2))) $(KSE_MACRO_LIBS_$(1))' \
  KSE_SDC=$(KSE_ROOT)/constraints/$(1).func.sdc \
  KSE_DB=$(call kse_final,$(1))/6_final.odb \
  KSE_SPEF=$(call kse_final,$(1))/6_final.spef \
  KSE_VIEWS=$(call kse_views,$(1))

kse_placed_def = KSE_DB=$(call kse_results,$(1))/3_place.odb KSE_DEF=$(call kse_results,$(1))/3_place.def \
  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_def.tcl > $(KSE_BUILD)/$(1)/placed_def.log

kse_placed_report = $(call kse_report_env,$(1),$(2)) KSE_MODE=$(2) \
  KSE_DB=$(call kse_results,$(1))/3_place.odb KSE_OUT=$(KSE_BUILD)/$(1) \
  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/placed_report.tcl > $(KSE_BUILD)/$(1)/placed_$(2).log

define kse_flow_rules
$(KSE_BUILD)/$(1)/floorplan/floorplan.json: $(KSE_ROOT)/flow/floorplan/floorplan.py
	rm -rf $(KSE_BUILD)/$(1)/floorplan.new
	mkdir -p $(KSE_BUILD)/$(1)/floorplan.new
	python3 $$< --level $(1) --out $(KSE_BUILD)/$(1)/floorplan.new > $(KSE_BUILD)/$(1)/floorplan.log
	if diff -rq $(KSE_BUILD)/$(1)/floorplan.new $$(@D) > /dev/null 2>&1; then \
	  rm -rf $(KSE_BUILD)/$(1)/floorplan.new; \
	else \
	  rm -rf $$(@D) && mv $(KSE_BUILD)/$(1)/floorplan.new $$(@D) && rm -f $(call kse_results,$(1))/2_1_floorplan.odb; \
	fi

$(call kse_results,$(1))/1_2_yosys.v: $(KSE_BUILD)/$(1)/synth/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@

$(call kse_results,$(1))/1_2_yosys.sdc: $(KSE_ROOT)/constraints/$(1).func.sdc
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) final-$(1)
synth-$(1): $(KSE_BUILD)/$(1)/synth/$(1).v

kse_inputs_$(1) := $(call kse_results,$(1))/1_2_yosys.v $(call kse_results,$(1))/1_2_yosys.sdc \
  $(KSE_BUILD)/$(1)/floorplan/floorplan.json $(if $(KSE_VIEW_LEFS_$(1)),$(KSE_BUILD)/$(1)/views.sha) \
  $(KSE_BUILD)/$(1)/settings.sha

# Layout settings
# The level's configuration, the shared settings, the hooks and their scripts: a change in any of them
# restarts the level at the floorplan.
$(KSE_BUILD)/$(1)/settings.sha: kse_always
	mkdir -p $$(@D)
	cat $(KSE_ROOT)/flow/$(1)/config.mk $(KSE_ROOT)/flow/settings.mk $(KSE_ROOT)/tools/pnr_settings.tcl \
	  $(sort $(wildcard $(KSE_ROOT)/flow/hooks/*.tcl)) \
	  $(addprefix $(KSE_ROOT)/flow/scripts/,legalize.tcl place_repair.tcl top_wire_rc.tcl) | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@ && rm -f $(call kse_results,$(1))/2_1_floorplan.odb; fi

# Partition views
# The stock flow does not see a macro's views change, so new views restart the level at the floorplan.
$(KSE_BUILD)/$(1)/views.sha: $(KSE_VIEW_LEFS_$(1)) $(KSE_VIEW_LIBS_$(1)) $(KSE_FAST_VIEW_LIBS_$(1))
	mkdir -p $$(@D)
	cat $$^ | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@ && rm -f $(call kse_results,$(1))/2_1_floorplan.odb; fi

floorplan-$(1): $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) floorplan

place-$(1): $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) place
	$(call kse_placed_def,$(1))
	$(call kse_placed_report,$(1),func)
	$(call kse_placed_report,$(1),shift)
	cat $(KSE_BUILD)/$(1)/reports/placed_func.rpt $(KSE_BUILD)/$(1)/reports/placed_shift.rpt

cts-$(1): $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) cts

final-$(1): $(call kse_results,$(1))/6_final.odb

$(call kse_results,$(1))/6_final.odb: $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) finish
	$(call kse_layout,$(1)) do-gds
	KSE_DB=$(call kse_results,$(1))/6_final.odb KSE_DEF=$(call kse_results,$(1))/6_final.def \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_def.tcl > $(KSE_BUILD)/$(1)/final_def.log

# Timing ECO
# The routed database is repaired in a flow variant of its own, whose finishing stage then writes the
# report, netlist, parasitics and GDS that sign-off reads.
kse_eco_results_$(1) := $(KSE_BUILD)/$(1)/results/asap7/$(1)/eco

.PHONY: eco-$(1)
eco-$(1): $$(kse_eco_results_$(1))/6_final.odb

$$(kse_eco_results_$(1))/6_final.odb: $(call kse_results,$(1))/6_final.odb $(KSE_ECO_SCRIPT)
	rm -rf $$(kse_eco_results_$(1))
	mkdir -p $$(kse_eco_results_$(1))
	cp $(call kse_results,$(1))/6_final.odb $$(kse_eco_results_$(1))/6_0_eco_input.odb
	cp $(call kse_results,$(1))/6_final.sdc $$(kse_eco_results_$(1))/6_0_eco_input.sdc
	cp $(call kse_results,$(1))/6_final.sdc $$(kse_eco_results_$(1))/6_1_fill.sdc
	$(call kse_layout,$(1)) FLOW_VARIANT=eco KSE_ECO_HOLD_MARGIN=$(KSE_ECO_HOLD_MARGIN) \
	  KSE_ECO_SETUP_MARGIN=$(KSE_ECO_SETUP_MARGIN_$(1)) \
	  RUN_SCRIPT=$(KSE_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run
	$(call kse_layout,$(1)) FLOW_VARIANT=eco do-6_report do-gds
	KSE_DB=$$@ KSE_DEF=$$(kse_eco_results_$(1))/6_final.def \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_def.tcl > $(KSE_BUILD)/$(1)/eco_def.log

$(call kse_results,$(1))/3_place.odb: $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) place

$(call kse_results,$(1))/3_place.def: $(call kse_results,$(1))/3_place.odb
	$(call kse_placed_def,$(1))

$(KSE_BUILD)/$(1)/equiv/in/netlist.v: $(call kse_results,$(1))/3_place.odb
	mkdir -p $$(@D)
	KSE_DB=$$< KSE_NETLIST=$$@ $(KSE_PNR) $(KSE_ROOT)/flow/scripts/equiv_netlist.tcl > $$(@D)/netlist.log

$(call kse_synth_rules,$(1))
$(call kse_equiv_rules,$(1))
endef

$(foreach level,$(KSE_LEVELS),$(eval $(call kse_flow_rules,$(level))))

# Views of a partition
# They come from the routed database and its parasitics, with the partition's clock tree propagated.
KSE_VIEW_CORNERS := slow typical fast

# One session a corner: $(1) level, $(2) corner
define kse_view_rule
$(call kse_views,$(1))/$(1)_$(2).lib: $(call kse_final,$(1))/6_final.odb $(KSE_ROOT)/constraints/$(1).func.sdc \
  $(KSE_ROOT)/flow/scripts/write_views.tcl
	mkdir -p $$(@D)
	$(call kse_view_env,$(1),$(2)) $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_views.tcl > $$(@D)/$(2).log

endef

# Abstract and views: $(1) level
define kse_view_rules
.PHONY: views-$(1)
views-$(1): $(call kse_views,$(1))/$(1).lef $(foreach corner,$(KSE_VIEW_CORNERS),$(call kse_views,$(1))/$(1)_$(corner).lib)

$(foreach corner,$(KSE_VIEW_CORNERS),$(call kse_view_rule,$(1),$(corner)))

$(call kse_views,$(1))/$(1).lef: $(call kse_views,$(1))/$(1)_slow.lib
	test -f $$@
endef

$(foreach level,$(KSE_PARTITIONS),$(eval $(call kse_view_rules,$(level))))

# CI
# The bank runs through global placement. The checks stop on an unconstrained endpoint, a constraint
# that names nothing, a misplaced macro or an unconnected supply pin, and the placed netlist must
# then prove equal to the RTL.
.PHONY: ci-flow
ci-flow: $(kse_inputs_kse_bank)
	$(call kse_layout,kse_bank) $(call kse_results,kse_bank)/3_3_place_gp.odb
	mkdir -p $(KSE_BUILD)/kse_bank/ci
	$(call kse_report_env,kse_bank) KSE_DB=$(call kse_results,kse_bank)/3_3_place_gp.odb KSE_OUT=$(KSE_BUILD)/kse_bank/ci \
	  $(KSE_PNR) -log $(KSE_BUILD)/kse_bank/ci/checks.log $(KSE_ROOT)/flow/scripts/check_placed.tcl > /dev/null \
	  || { grep -A20 "^FAIL" $(KSE_BUILD)/kse_bank/ci/checks.log; exit 1; }
	grep "^PASS" $(KSE_BUILD)/kse_bank/ci/checks.log
	! grep "WARNING STA.*\(not found\|does nothing\)" $(KSE_BUILD)/kse_bank/ci/checks.log
	KSE_DB=$(call kse_results,kse_bank)/3_3_place_gp.odb KSE_DEF=$(call kse_results,kse_bank)/3_3_place_gp.def \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/write_def.tcl > $(KSE_BUILD)/kse_bank/ci/def.log
	mkdir -p $(KSE_BUILD)/kse_bank/equiv/in
	KSE_DB=$(call kse_results,kse_bank)/3_3_place_gp.odb KSE_NETLIST=$(KSE_BUILD)/kse_bank/equiv/in/netlist.v \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/equiv_netlist.tcl > $(KSE_BUILD)/kse_bank/equiv/in/netlist.log
	$(MAKE) --no-print-directory -f $(KSE_ROOT)/flow/flow.mk -o $(KSE_BUILD)/kse_bank/equiv/in/netlist.v equiv-kse_bank

# Pictures
# The place and route tool draws none, so OpenROAD reads the DEF and the picture is scaled down to its
# width: LEVEL_placed.png from the placement, LEVEL_routed.png from the final layout.
KSE_OPENROAD ?= openroad
KSE_PICTURE_WIDTH ?= 800

# One picture: $(1) level, $(2) DEF, $(3) name
define kse_picture
	mkdir -p $(KSE_BUILD)/$(1)/pictures
	KSE_LEFS='$(call kse_lefs,$(1)) $(KSE_VIEW_LEFS_$(1))' KSE_DEF=$(2) \
	  KSE_PICTURE=$(KSE_BUILD)/$(1)/pictures/$(1)_$(3)_large.png KSE_PICTURE_WIDTH=$(KSE_PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(KSE_OPENROAD) -no_splash -exit $(KSE_ROOT)/flow/scripts/picture.tcl \
	  > $(KSE_BUILD)/$(1)/pictures/$(3).log 2>&1
	convert $(KSE_BUILD)/$(1)/pictures/$(1)_$(3)_large.png -resize $(KSE_PICTURE_WIDTH)x \
	  $(KSE_BUILD)/$(1)/pictures/$(1)_$(3).png
	rm $(KSE_BUILD)/$(1)/pictures/$(1)_$(3)_large.png
endef

define kse_picture_rules
.PHONY: pictures-$(1) routed-pictures-$(1)
pictures-$(1): $(call kse_results,$(1))/3_place.def
	$(call kse_picture,$(1),$$<,placed)

routed-pictures-$(1): $(call kse_results,$(1))/6_final.odb
	$(call kse_picture,$(1),$$(firstword $$(wildcard $(KSE_BUILD)/$(1)/results/asap7/$(1)/eco/6_final.def) \
	  $(call kse_results,$(1))/6_final.def),routed)
endef

$(foreach level,$(KSE_LEVELS),$(eval $(call kse_picture_rules,$(level))))

# Timing triage of the top's routed repair
# Hold at FF and setup at SS of the top's routed layout (KSE_TRIAGE_STAGE: base, the repair's input, or eco,
# its output), read once by the layout tool's extraction, which the repair uses, and once from OpenROAD's
# extraction with via resistance, then compared endpoint by endpoint and class by class.
KSE_TRIAGE_STAGE ?= base
KSE_TRIAGE := $(KSE_BUILD)/kse_top/triage/$(KSE_TRIAGE_STAGE)
KSE_TRIAGE_RESULTS := $(KSE_BUILD)/kse_top/results/asap7/kse_top/$(KSE_TRIAGE_STAGE)

# One reading: $(1) corner tag, $(2) view corner, $(3) min or max, $(4) SPEF or empty, $(5) output
kse_triage_reading = KSE_ROOT=$(KSE_ROOT) KSE_PLATFORM=$(KSE_PLATFORM) KSE_RC_RULES=$(KSE_PLATFORM)/rcx_patterns.rules \
  KSE_LIBS='$(call kse_corner_libs,kse_top,$(1)) $(foreach level,$(KSE_PARTITIONS),$(call kse_views,$(level))/$(level)_$(2).lib)' \
  KSE_DB=$(KSE_TRIAGE_RESULTS)/6_final.odb KSE_SPEF=$(4) KSE_SDC=$(KSE_ROOT)/constraints/kse_top.func.sdc \
  KSE_DELAY=$(3) KSE_SLACK_MAX=40 KSE_ENDPOINTS=$(5) \
  $(KSE_PNR) $(KSE_ROOT)/tools/hold_endpoints.tcl > $(5:.tsv=.log) 2>&1 || { tail -n 20 $(5:.tsv=.log); exit 1; }

.PHONY: triage-kse_top
triage-kse_top:
	mkdir -p $(KSE_TRIAGE)
	KSE_LEFS='$(call kse_lefs,kse_top) $(KSE_VIEW_LEFS_kse_top)' KSE_DEF=$(KSE_TRIAGE_RESULTS)/6_final.def \
	  KSE_RC=$(KSE_PLATFORM)/setRC.tcl KSE_RC_RULES=$(KSE_PLATFORM)/rcx_patterns.rules KSE_SPEF=$(KSE_TRIAGE)/vias.spef \
	  $(KSE_OPENROAD) -no_init -no_splash -threads $(KSE_THREADS) -exit $(KSE_ROOT)/tools/extract_with_vias.tcl \
	  > $(KSE_TRIAGE)/vias.log 2>&1 || { tail -n 20 $(KSE_TRIAGE)/vias.log; exit 1; }
	$(call kse_triage_reading,FF,fast,min,,$(KSE_TRIAGE)/hold_own.tsv)
	$(call kse_triage_reading,FF,fast,min,$(KSE_TRIAGE)/vias.spef,$(KSE_TRIAGE)/hold_vias.tsv)
	$(call kse_triage_reading,SS,slow,max,,$(KSE_TRIAGE)/setup_own.tsv)
	$(call kse_triage_reading,SS,slow,max,$(KSE_TRIAGE)/vias.spef,$(KSE_TRIAGE)/setup_vias.tsv)
	python3 $(KSE_ROOT)/scripts/hold_triage.py --margin 6 --margin 11 --margin 20 \
	  $(KSE_TRIAGE)/hold_own.tsv $(KSE_TRIAGE)/hold_vias.tsv | tee $(KSE_TRIAGE)/hold.txt
	python3 $(KSE_ROOT)/scripts/hold_triage.py --margin 10 --margin 20 --margin 40 \
	  $(KSE_TRIAGE)/setup_own.tsv $(KSE_TRIAGE)/setup_vias.tsv | tee $(KSE_TRIAGE)/setup.txt
