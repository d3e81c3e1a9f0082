# Block flow by level: synthesis, floorplan, placement, and the CI run of the bank

KSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KSE_BUILD := $(or $(realpath $(KSE_ROOT)/build),$(KSE_ROOT)/build)
KSE_THREADS ?= 4
KSE_LEVELS := kse_bank kse_fabric kse_top

FLOW_HOME ?= /opt/orfs/flow
KSE_PLATFORM := $(FLOW_HOME)/platforms/asap7
KSE_LIB_DIR := $(KSE_PLATFORM)/lib/NLDM
KSE_LEF_DIR := $(KSE_PLATFORM)/lef

# RTL
# Every level reads the whole RTL and builds from its own top.
KSE_RTL := $(KSE_ROOT)/rtl/kse_pkg.sv $(filter-out %/kse_pkg.sv,$(sort $(wildcard $(KSE_ROOT)/rtl/*.sv)))
KSE_RTL_kse_bank ?= $(KSE_RTL)
KSE_RTL_kse_fabric ?= $(KSE_RTL)
KSE_RTL_kse_top ?= $(KSE_RTL)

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
kse_slow_libs = $(foreach vt,$(call kse_vt,$(1)), \
  $(KSE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KSE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KSE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KSE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KSE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
kse_lefs = $(KSE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(call kse_vt,$(1)),$(KSE_LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(KSE_MACRO_LEFS_$(1))

KSE_MACROS_kse_bank := fakeram_256x64 fakeregfile_128x64
KSE_MACRO_LIBS_kse_bank := $(foreach macro,$(KSE_MACROS_kse_bank),$(KSE_LIB_DIR)/$(macro).lib)
KSE_MACRO_LEFS_kse_bank := $(foreach macro,$(KSE_MACROS_kse_bank),$(KSE_LEF_DIR)/$(macro).lef)

include $(KSE_ROOT)/tools/kse.mk

# Layout
# The flow takes the synthesized netlist and constraints as its first results. Its own synthesis
# step is marked done, so a changed netlist or SDC restarts the flow at the floorplan and an
# unchanged one restarts nowhere.
kse_results = $(KSE_BUILD)/$(1)/results/asap7/$(1)/base
kse_layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(KSE_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(KSE_BUILD)/$(1) \
  KSE_ROOT=$(KSE_ROOT) \
  KSE_BUILD=$(KSE_BUILD) \
  KSE_KEEP='$(KSE_KEEP_$(1))' \
  NUM_CORES=$(KSE_THREADS) \
  OPENROAD_EXE=$(KSE_PNR_EXE) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*' \
  -o $(call kse_results,$(1))/1_1_yosys_canonicalize.rtlil

kse_report_env = KSE_LEVEL=$(1) \
  KSE_PLATFORM=$(KSE_PLATFORM) \
  KSE_LIBS='$(call kse_slow_libs,$(1)) $(KSE_MACRO_LIBS_$(1))' \
  KSE_SDC=$(KSE_ROOT)/constraints/$(1).func.sdc

define kse_flow_rules
$(KSE_BUILD)/$(1)/floorplan/floorplan.json: $(KSE_ROOT)/flow/floorplan/floorplan.py
	mkdir -p $$(@D)
	python3 $$< --level $(1) --out $$(@D) > $(KSE_BUILD)/$(1)/floorplan.log
	rm -f $(call kse_results,$(1))/2_1_floorplan.odb

$(call kse_results,$(1))/1_2_yosys.v: $(KSE_BUILD)/$(1)/synth/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@

$(call kse_results,$(1))/1_2_yosys.sdc: $(KSE_ROOT)/constraints/$(1).func.sdc
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1)
synth-$(1): $(KSE_BUILD)/$(1)/synth/$(1).v

kse_inputs_$(1) := $(call kse_results,$(1))/1_2_yosys.v $(call kse_results,$(1))/1_2_yosys.sdc \
  $(KSE_BUILD)/$(1)/floorplan/floorplan.json

floorplan-$(1): $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) floorplan

place-$(1): $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) place
	$(kse_report_env) KSE_DB=$(call kse_results,$(1))/3_place.odb KSE_OUT=$(KSE_BUILD)/$(1) \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/placed_report.tcl > $(KSE_BUILD)/$(1)/placed_report.log
	grep "^worst\|^cells\|^utilization" $(KSE_BUILD)/$(1)/reports/placed_timing.rpt

cts-$(1): $$(kse_inputs_$(1))
	$(call kse_layout,$(1)) cts

$(KSE_BUILD)/$(1)/equiv/in/netlist.v: $(call kse_results,$(1))/3_place.odb
	mkdir -p $$(@D)
	KSE_DB=$$< KSE_NETLIST=$$@ $(KSE_PNR) $(KSE_ROOT)/flow/scripts/equiv_netlist.tcl > $$(@D)/netlist.log

$(call kse_synth_rules,$(1))
$(call kse_equiv_rules,$(1))
endef

$(foreach level,$(KSE_LEVELS),$(eval $(call kse_flow_rules,$(level))))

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
