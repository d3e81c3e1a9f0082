# Project checks: latency, four-state reset, scan shift, flat timing and the APB reset sweeps

KSE_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KSE_CHECKS_BUILD ?= $(KSE_CHECKS_ROOT)/build/checks
KSE_CHECK_SEED ?= 1
KSE_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Limits
KSE_LATENCY_LIMIT ?= 14
KSE_FLAT_TIMEOUT ?= 1800

# Sources
# The clock gate wraps a kit cell, so RTL runs read the kit's sequential models in place.
KSE_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KSE_CELL_MODEL_FILES := $(wildcard $(KSE_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)
KSE_CHECK_RTL ?= $(KSE_CHECKS_ROOT)/rtl/kse_pkg.sv \
  $(filter-out %/kse_pkg.sv,$(sort $(wildcard $(KSE_CHECKS_ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(KSE_CHECKS_ROOT)/rtl/macros/*.v)) \
  $(filter %_SEQ_RVT_TT_220101.v,$(KSE_CELL_MODEL_FILES))

include $(KSE_CHECKS_ROOT)/tools/checks.mk

.PHONY: checks check-latency check-reset-x
checks: check-latency check-reset-x check-scan-kse_bank check-scan-kse_fabric check-scan-kse_top check-flat-timing \
  check-top-grid-ir check-apb-reset

# Latency and reset
kse_file_list = mkdir -p $(@D) && printf '%s\n' $(abspath $(1)) > $@

$(KSE_CHECKS_BUILD)/latency/files.f: $(KSE_CHECKS_ROOT)/tests/latency/kse_latency_tb.sv $(KSE_CHECK_RTL) FORCE
	$(call kse_file_list,$< $(KSE_CHECK_RTL))

$(KSE_CHECKS_BUILD)/reset/files.f: $(KSE_CHECKS_ROOT)/tests/reset/kse_reset_x_tb.sv $(KSE_CHECK_RTL) FORCE
	$(call kse_file_list,$< $(KSE_CHECK_RTL))

check-latency: $(KSE_CHECKS_BUILD)/latency/files.f
	$(call kse_check_rtl,$(<D),kse_latency_tb,+latency_limit=$(KSE_LATENCY_LIMIT))

check-reset-x: $(KSE_CHECKS_BUILD)/reset/files.f
	$(call kse_check_rtl,$(<D),kse_reset_x_tb,)

# Scan
# The kit has models of its RVT cells only. The other flavours have the same functions, so their models are
# renamed copies, made at build time outside the repository.
KSE_SCAN_FLAVOURS := L SL
KSE_SCAN_MODELS := $(KSE_CHECKS_BUILD)/scan/cells
KSE_SCAN_MODEL_FILES := $(KSE_CELL_MODEL_FILES) \
  $(foreach flavour,$(KSE_SCAN_FLAVOURS),$(patsubst $(KSE_CELL_MODELS)/%.v,$(KSE_SCAN_MODELS)/$(flavour)/%.v,$(KSE_CELL_MODEL_FILES)))

define kse_flavour_rules
$(KSE_SCAN_MODELS)/$(1)/%.v: $(KSE_CELL_MODELS)/%.v
	mkdir -p $$(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef

$(foreach flavour,$(KSE_SCAN_FLAVOURS),$(eval $(call kse_flavour_rules,$(flavour))))

# Hardened partitions inside a level, whose chains the level carries through
KSE_SCAN_PARTS_kse_bank :=
KSE_SCAN_PARTS_kse_fabric :=
KSE_SCAN_PARTS_kse_top := kse_bank kse_fabric

# Chains are read from the last routed database once there is one (the timing ECO's where it ran), else
# from the placed one.
kse_scan_db = $(firstword $(wildcard $(KSE_CHECKS_ROOT)/build/$(1)/results/asap7/$(1)/eco/6_final.odb \
  $(KSE_CHECKS_ROOT)/build/$(1)/results/asap7/$(1)/base/6_final.odb) \
  $(KSE_CHECKS_ROOT)/build/$(1)/results/asap7/$(1)/base/3_place.odb)

define kse_scan_rules
$(KSE_CHECKS_BUILD)/scan/$(1)/netlist.v: $(call kse_scan_db,$(1)) $(KSE_CHECKS_ROOT)/tests/scan/write_netlist.tcl
	mkdir -p $$(@D)
	KSE_DB=$$< KSE_NETLIST=$$@ $$(kse_check_layout) $(KSE_CHECKS_ROOT)/tests/scan/write_netlist.tcl > $$(@D)/netlist.log

$(KSE_CHECKS_BUILD)/scan/$(1)/chains.svh: $(KSE_CHECKS_BUILD)/scan/$(1)/netlist.v $(KSE_CHECKS_ROOT)/tests/scan/scan_chains.py \
    $(KSE_SCAN_MODEL_FILES) $(foreach part,$(KSE_SCAN_PARTS_$(1)),$(KSE_CHECKS_BUILD)/scan/$(part)/chains.svh)
	python3 $(KSE_CHECKS_ROOT)/tests/scan/scan_chains.py --netlist $$< --out $$(@D) \
	  --models $(KSE_SCAN_MODEL_FILES) $(wildcard $(KSE_CHECKS_ROOT)/rtl/macros/*.v) \
	  --sublevel $(foreach part,$(KSE_SCAN_PARTS_$(1)),$(KSE_CHECKS_BUILD)/scan/$(part)/chains.json) \
	  || { rm -f $$@; exit 1; }

$(KSE_CHECKS_BUILD)/scan/$(1)/files.f: $(KSE_CHECKS_BUILD)/scan/$(1)/chains.svh FORCE
	$$(call kse_file_list,$(KSE_CHECKS_ROOT)/tests/scan/kse_scan_tb.sv $$(@D)/netlist.v \
	  $(foreach part,$(KSE_SCAN_PARTS_$(1)),$(KSE_CHECKS_BUILD)/scan/$(part)/netlist.v) \
	  $(KSE_SCAN_MODEL_FILES) $(wildcard $(KSE_CHECKS_ROOT)/rtl/macros/*.v))

.PHONY: check-scan-$(1)
check-scan-$(1): $(KSE_CHECKS_BUILD)/scan/$(1)/files.f
	cat $$(<D)/chains.txt
	$$(call kse_check_netlist,$$(<D),kse_scan_tb)
endef

$(foreach level,kse_bank kse_fabric kse_top,$(eval $(call kse_scan_rules,$(level))))

# Flat timing
# The top's final netlist and parasitics are read with each partition's under its instances, one session a
# corner and mode. Setup is judged at SS and hold at FF. KSE_FLAT_TOP=kse_bank or kse_fabric times that
# level alone. The sessions are independent, so make -j runs them side by side.
KSE_FLAT_TOP ?= kse_top
KSE_FLAT_PARTS_kse_top := u_fabric:kse_fabric u_bank0:kse_bank u_bank1:kse_bank u_bank2:kse_bank u_bank3:kse_bank
KSE_FLAT_PARTS := $(KSE_FLAT_PARTS_$(KSE_FLAT_TOP))
kse_flat_instance = $(word 1,$(subst :, ,$(1)))
kse_flat_level = $(word 2,$(subst :, ,$(1)))
KSE_FLAT_LEVELS := $(KSE_FLAT_TOP) $(sort $(foreach part,$(KSE_FLAT_PARTS),$(call kse_flat_level,$(part))))
KSE_FLAT_OUT ?= $(KSE_CHECKS_BUILD)/flat_timing/$(KSE_FLAT_TOP)
KSE_FLAT_SESSIONS := $(foreach corner,slow fast,$(foreach mode,func shift,check-flat-timing-$(corner)-$(mode)))
# The layout and parasitics are those that sign-off extracted in each level's whole run.
# KSE_FLAT_NETLIST_LEVEL and KSE_FLAT_SPEF_LEVEL point one level at other files, such as a saved 6_final.v
# and 6_final.spef. ASAP7 has one RC set, so a single SPEF stands for both corners.
KSE_FLAT_RUNS ?= $(KSE_CHECKS_ROOT)/build/signoff
kse_flat_netlist = $(or $(KSE_FLAT_NETLIST_$(1)),$(KSE_FLAT_RUNS)/$(1)/layout/final.v)
kse_flat_spef = $(or $(KSE_FLAT_SPEF_$(1)),$(KSE_FLAT_RUNS)/$(1)/parasitics/$(kse_corner_tag_$(2)).spef)

# Cell libraries of every level come first, since the first one read sets the units, and the macros last.
kse_flat_libs = $(sort $(foreach level,$(KSE_FLAT_LEVELS),$(call kse_corner_libs,$(level),$(kse_corner_tag_$(1))))) \
  $(sort $(foreach level,$(KSE_FLAT_LEVELS),$(KSE_MACRO_LIBS_$(level))))

# Inputs of one session: $(1) corner, $(2) mode, $(3) SDC, $(4) report
kse_flat_env = KSE_FLAT_TOP=$(KSE_FLAT_TOP) KSE_CORNER=$(1) KSE_MODE=$(2) \
  KSE_LIBS='$(call kse_flat_libs,$(1))' \
  KSE_NETLISTS='$(foreach level,$(KSE_FLAT_LEVELS),$(call kse_flat_netlist,$(level)))' \
  KSE_SPEF=$(call kse_flat_spef,$(KSE_FLAT_TOP),$(1)) \
  KSE_PARTITION_SPEFS='$(foreach part,$(KSE_FLAT_PARTS),$(call kse_flat_instance,$(part))=$(call kse_flat_spef,$(call kse_flat_level,$(part)),$(1)))' \
  KSE_SDC=$(3) KSE_REPORT=$(4)

# One session: $(1) corner, $(2) mode
define kse_flat_rules
.PHONY: check-flat-timing-$(1)-$(2)
check-flat-timing-$(1)-$(2):
	mkdir -p $(KSE_FLAT_OUT)
	rm -f $(KSE_FLAT_OUT)/$(1)_$(2).rpt
	$$(call kse_flat_env,$(1),$(2),$(KSE_CHECKS_ROOT)/constraints/$(KSE_FLAT_TOP).$(2).sdc,$(KSE_FLAT_OUT)/$(1)_$(2).rpt) \
	$$(call kse_check_flat_timing,$(KSE_FLAT_OUT)/$(1)_$(2).log)
endef

$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call kse_flat_rules,$(corner),$(mode)))))

# Bad input
# The top's func SDC with the hold budget of s_axis_tdata[27] moved 100 ps early must fail at FF, with
# the worst path starting at that port.
KSE_FLAT_CASE_SDC := $(KSE_CHECKS_ROOT)/tests/cases/flat_timing/kse_top.func.early_tdata.sdc
KSE_FLAT_CASE_OUT := $(KSE_FLAT_OUT)/early_tdata
.PHONY: check-flat-timing-case
check-flat-timing-case:
	mkdir -p $(KSE_FLAT_CASE_OUT)
	rm -f $(KSE_FLAT_CASE_OUT)/fast_func.rpt
	$(call kse_flat_env,fast,func,$(KSE_FLAT_CASE_SDC),$(KSE_FLAT_CASE_OUT)/fast_func.rpt) \
	$(call kse_check_flat_timing_fails,$(KSE_FLAT_CASE_OUT)/fast_func.log,$(KSE_FLAT_CASE_OUT)/fast_func.rpt,hold,s_axis_tdata[27])

# IR drop
# The top's drop as sign-off reports it and the worst partition's drop add on each rail, against the
# specification's 2%. Sign-off puts each partition's current on one line through its centre, so this sum is
# listed as pending, and check-top-grid-ir stands in for it in the checks.
KSE_SIGNOFF_RUNS ?= $(KSE_CHECKS_ROOT)/build/signoff
.PHONY: check-ir-sum
check-ir-sum:
	python3 $(KSE_CHECKS_ROOT)/scripts/check_ir_sum.py --top $(KSE_SIGNOFF_RUNS)/kse_top/report.json \
	  --partition $(KSE_SIGNOFF_RUNS)/kse_bank/report.json --partition $(KSE_SIGNOFF_RUNS)/kse_fabric/report.json

# Every session runs, also after one has failed.
.PHONY: check-flat-timing
check-flat-timing:
	$(MAKE) --no-print-directory -k $(KSE_FLAT_SESSIONS)

# Revision 2: the same sessions on the revision-2 top and fabric of their whole runs, with the banks of
# revision 1, which is the same master.
.PHONY: check-flat-timing-rev2
check-flat-timing-rev2:
	$(MAKE) --no-print-directory -k $(KSE_FLAT_SESSIONS) KSE_FLAT_OUT=$(KSE_FLAT_OUT)-rev2 \
	  KSE_FLAT_NETLIST_kse_top=$(KSE_FLAT_RUNS)/kse_top-rev2/layout/final.v \
	  KSE_FLAT_SPEF_kse_top=$(KSE_FLAT_RUNS)/kse_top-rev2/parasitics/SS.spef \
	  KSE_FLAT_NETLIST_kse_fabric=$(KSE_FLAT_RUNS)/kse_fabric-rev2/layout/final.v \
	  KSE_FLAT_SPEF_kse_fabric=$(KSE_FLAT_RUNS)/kse_fabric-rev2/parasitics/SS.spef

# APB crossing against the reset pins
# The crossing's gate netlist runs with every cell output delayed as the slow corner's SDF gives it, while a reset
# pin falls in steps of KSE_APB_STEP_PS across the cycles of a read and of a write, after an idle cycle and
# straight after another access (-next), while that access's acknowledge is still falling. The bad case
# holds the APB side and configuration registers as they were before the crossing read the pins through a
# pclk stage, and must fail under a core reset.
KSE_APB_ROOT := $(KSE_CHECKS_ROOT)/tests/apb_reset
KSE_APB_BUILD := $(KSE_CHECKS_BUILD)/apb_reset
KSE_APB_STEP_PS ?= 2
KSE_APB_CASE_STEP_PS ?= 100
KSE_APB_SWEEP_PS := 60000
KSE_APB_LIBS := $(call kse_slow_libs,kse_top)
KSE_APB_UNITS_design := $(KSE_CHECKS_ROOT)/rtl/kse_apb.sv $(KSE_CHECKS_ROOT)/rtl/kse_config.sv
KSE_APB_UNITS_case := $(KSE_CHECKS_ROOT)/tests/cases/apb_reset/kse_apb.sv $(KSE_CHECKS_ROOT)/tests/cases/apb_reset/kse_config.sv
kse_apb_rtl = $(addprefix $(KSE_CHECKS_ROOT)/rtl/,kse_pkg.sv kse_sync.sv kse_reset_sync.sv) $(KSE_APB_UNITS_$(1)) \
  $(KSE_APB_ROOT)/kse_apb_crossing.sv
KSE_APB_TRIALS := $(foreach kind,core apb,$(foreach direction,write read,$(kind)-$(direction) $(kind)-$(direction)-next))

# Netlist and simulation of one variant: $(1) design or case
define kse_apb_rules
$(KSE_APB_BUILD)/$(1)/delayed.v: $(call kse_apb_rtl,$(1)) $(KSE_APB_ROOT)/synth.tcl $(KSE_APB_ROOT)/write_sdf.tcl \
    $(KSE_APB_ROOT)/delay_netlist.py $(KSE_APB_ROOT)/kse_apb_crossing.sdc
	mkdir -p $$(@D)
	KSE_APB_DIR=$$(@D) KSE_CELL_LIBS='$(KSE_APB_LIBS)' KSE_APB_RTL='$(call kse_apb_rtl,$(1))' \
	  KSE_APB_SDC=$(KSE_APB_ROOT)/kse_apb_crossing.sdc \
	  $(KSE_SYNTH_EXE) $(KSE_APB_ROOT)/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }
	rm -f $$(@D)/kse_apb_crossing.sdf
	KSE_CELL_LIBS='$(KSE_APB_LIBS)' KSE_APB_NETLIST=$$(@D)/kse_apb_crossing.v KSE_APB_SDC=$(KSE_APB_ROOT)/kse_apb_crossing.sdc \
	  KSE_APB_SDF=$$(@D)/kse_apb_crossing.sdf $(kse_check_layout) $(KSE_APB_ROOT)/write_sdf.tcl > $$(@D)/sdf.log 2>&1 \
	  || { tail -n 20 $$(@D)/sdf.log; exit 1; }
	python3 $(KSE_APB_ROOT)/delay_netlist.py $$(@D)/kse_apb_crossing.v $$(@D)/kse_apb_crossing.sdf $$@

$(KSE_APB_BUILD)/$(1)/files.f: $(KSE_APB_BUILD)/$(1)/delayed.v $(KSE_APB_ROOT)/kse_apb_reset_tb.sv $(KSE_SCAN_MODEL_FILES)
	$$(call kse_file_list,$(KSE_APB_ROOT)/kse_apb_reset_tb.sv $$< $(KSE_SCAN_MODEL_FILES))
endef

$(foreach variant,design case,$(eval $(call kse_apb_rules,$(variant))))

# One sweep: $(1) variant, $(2) core or apb, $(3) write or read, $(4) step, $(5) next or empty. It passes only
# on its RESULT line with no failure.
kse_apb_log = $(2)-$(3)$(if $(5),-$(5)).log
kse_apb_sweep = cd $(KSE_APB_BUILD)/$(1) && $(KSE_SIM_EXE) sim -f files.f --top kse_apb_reset_tb -nospecify \
  +kind=$(2) +dir=$(3) $(if $(5),+$(5)) +start_ps=0 +stop_ps=$(KSE_APB_SWEEP_PS) +step_ps=$(4) > $(kse_apb_log) 2>&1; \
  status=$$?; grep -m 10 '^FAIL' $(kse_apb_log); grep '^RESULT\|^reference' $(kse_apb_log) || tail -n 5 $(kse_apb_log); \
  test $$status -eq 0 && grep -q '^RESULT .*, 0 failures,' $(kse_apb_log)

.PHONY: check-apb-reset check-apb-reset-case $(foreach trial,$(KSE_APB_TRIALS),check-apb-reset-$(trial))
$(foreach trial,$(KSE_APB_TRIALS),check-apb-reset-$(trial)): check-apb-reset-%: $(KSE_APB_BUILD)/design/files.f
	$(call kse_apb_sweep,design,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(KSE_APB_STEP_PS),$(word 3,$(subst -, ,$*)))

check-apb-reset:
	$(MAKE) --no-print-directory -k -j 4 $(foreach trial,$(KSE_APB_TRIALS),check-apb-reset-$(trial))

# The bad case must end its core-reset sweeps with failures, and not by a crash or a missing verdict
check-apb-reset-case: $(KSE_APB_BUILD)/case/files.f
	for direction in write read; do \
	  ( $(call kse_apb_sweep,case,core,$$direction,$(KSE_APB_CASE_STEP_PS),) ) && { echo "bad case passed"; exit 1; }; \
	  grep -q '^RESULT .*, [1-9][0-9]* failures,' $(KSE_APB_BUILD)/case/core-$$direction.log || exit 1; \
	  echo "core reset during a $$direction failed on the bad case, as it must"; \
	done

.PHONY: FORCE
FORCE:
