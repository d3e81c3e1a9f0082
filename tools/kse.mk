# Synthesis, layout tool and equivalence commands, included by flow/flow.mk

KSE_SYNTH_EXE ?= gatesyn
KSE_PNR_EXE ?= /usr/local/bin/laypnr
KSE_EQUIV_EXE ?= eqcheck
KSE_SIGNOFF_DIR ?= /opt/signoff

# Layout scripts run in the place and route tool, which reads its own databases
KSE_PNR = $(KSE_PNR_EXE) -exit -no_splash -threads $(KSE_THREADS)

# The tool's own settings, read by the first hook of every level, and its routed timing repair
export KSE_PNR_SETTINGS = $(KSE_ROOT)/tools/pnr_settings.tcl
KSE_ECO_SCRIPT = $(KSE_ROOT)/tools/eco_timing.tcl

# Synthesis of one level: $(1) level
define kse_synth_rules
$(KSE_BUILD)/$(1)/synth/$(1).v: $(KSE_BUILD)/$(1)/rtl.sha $(KSE_ROOT)/constraints/$(1).func.sdc $(KSE_ROOT)/tools/synth.tcl
	mkdir -p $$(@D)
	KSE_TOP=$(1) \
	KSE_SYNTH_DIR=$$(@D) \
	KSE_THREADS=$(KSE_THREADS) \
	KSE_PLATFORM=$(KSE_PLATFORM) \
	KSE_CELL_LIBS='$(call kse_slow_libs,$(1))' \
	KSE_MACRO_LIBS='$(KSE_MACRO_LIBS_$(1))' \
	KSE_LEFS='$(call kse_lefs,$(1))' \
	KSE_BLACKBOXES='$(KSE_BLACKBOXES_$(1))' \
	KSE_RTL_DIR=$(KSE_ROOT)/rtl \
	KSE_RTL='$(KSE_RTL_$(1))' \
	KSE_RESETS='$(KSE_RESETS_$(1))' \
	KSE_KEEP='$(KSE_KEEP_$(1))' \
	KSE_SDC=$(KSE_ROOT)/constraints/$(1).func.sdc \
	KSE_SIGNOFF_DIR=$(KSE_SIGNOFF_DIR) \
	$(KSE_SYNTH_EXE) --run-record $$(@D)/run.json $(KSE_ROOT)/tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $$(@D)/synth.log || true
endef

# Equivalence of the last layout netlist with the RTL: $(1) level
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# resolved build folder with its inputs one folder below.
define kse_equiv_rules
$(KSE_BUILD)/$(1)/equiv/in/reference.v: $(KSE_BUILD)/$(1)/rtl.sha
	mkdir -p $$(@D)
	$(KSE_SYNTH_EXE) ref --top $(1) \
	  $(foreach library,$(call kse_slow_libs,$(1)) $(KSE_MACRO_LIBS_$(1)),--lib $(library)) \
	  $(foreach box,$(KSE_BLACKBOXES_$(1)),--blackbox $(box)) \
	  --remove-port scan_out -I $(KSE_ROOT)/rtl --ignore-assertions \
	  --findings $$@.found -o $$@ $(KSE_RTL_$(1)) > $$(@D)/reference.log 2>&1 \
	  || { tail -n 30 $$(@D)/reference.log; exit 1; }

$(KSE_BUILD)/$(1)/equiv/job.yaml: $(KSE_ROOT)/tools/equivalence.yaml
	mkdir -p $$(@D)
	sed -e 's|@TOP@|$(1)|' \
	    -e 's|@CLOCKS@|$(KSE_CLOCKS_$(1))|' \
	    -e 's|@CONTROL@|$(if $(word 2,$(KSE_CLOCKS_$(1))),off,on)|' \
	    -e 's|@LIBERTY@|$(call kse_comma_list,$(call kse_slow_libs,$(1)) $(KSE_MACRO_LIBS_$(1)))|' \
	    -e 's|@THREADS@|$(KSE_THREADS)|' \
	    $$< > $$@

.PHONY: equiv-$(1)
equiv-$(1): $(KSE_BUILD)/$(1)/equiv/in/reference.v $(KSE_BUILD)/$(1)/equiv/job.yaml $(KSE_BUILD)/$(1)/equiv/in/netlist.v
	rm -rf $(KSE_BUILD)/$(1)/equiv/in/hints
	cp -r $(KSE_BUILD)/$(1)/synth/hints $(KSE_BUILD)/$(1)/equiv/in/hints
	cd $(KSE_BUILD)/$(1)/equiv && $(KSE_EQUIV_EXE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 40 equiv.log; exit 1; }
	tail -n 5 $(KSE_BUILD)/$(1)/equiv/equiv.log
endef

kse_comma := ,
kse_empty :=
kse_space := $(kse_empty) $(kse_empty)
kse_comma_list = $(subst $(kse_space),$(kse_comma) ,$(strip $(1)))
