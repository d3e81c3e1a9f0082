# Revision-2 synthesis and equivalence of the fabric, included by eco/rev2_layout.mk

KSE_REV2_RTL = $(call kse_design_files,kse_fabric-rev2)

# Synthesis
# The same script and settings as revision 1, on the patched sources.
$(KSE_REV2_FABRIC)/synth/kse_fabric.v: $(REV2_SRC)/applied $(KSE_ROOT)/constraints/kse_fabric.func.sdc \
  $(KSE_ROOT)/tools/synth.tcl
	mkdir -p $(@D)
	KSE_TOP=kse_fabric \
	KSE_SYNTH_DIR=$(@D) \
	KSE_THREADS=$(KSE_THREADS) \
	KSE_PLATFORM=$(KSE_PLATFORM) \
	KSE_CELL_LIBS='$(call kse_slow_libs,kse_fabric)' \
	KSE_MACRO_LIBS='$(KSE_MACRO_LIBS_kse_fabric)' \
	KSE_LEFS='$(call kse_lefs,kse_fabric)' \
	KSE_BLACKBOXES='$(KSE_BLACKBOXES_kse_fabric)' \
	KSE_RTL_DIR=$(KSE_ROOT)/$(REV2_SRC)/rtl \
	KSE_RTL='$(KSE_REV2_RTL)' \
	KSE_RESETS='$(KSE_RESETS_kse_fabric)' \
	KSE_KEEP='$(KSE_KEEP_kse_fabric)' \
	KSE_SDC=$(KSE_ROOT)/constraints/kse_fabric.func.sdc \
	KSE_SIGNOFF_DIR=$(KSE_SIGNOFF_DIR) \
	$(KSE_SYNTH_EXE) --run-record $(@D)/run.json $(KSE_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log || true

# Equivalence of the patched layout with the patched RTL
# As for revision 1, the checker runs in the resolved build folder with its inputs one folder below.
KSE_REV2_EQUIV := $(KSE_REV2_FABRIC)/equiv

$(KSE_REV2_EQUIV)/in/reference.v: $(REV2_SRC)/applied
	mkdir -p $(@D)
	$(KSE_SYNTH_EXE) ref --top kse_fabric \
	  $(foreach library,$(call kse_slow_libs,kse_fabric),--lib $(library)) \
	  --remove-port scan_out -I $(KSE_ROOT)/$(REV2_SRC)/rtl --ignore-assertions \
	  --findings $@.found -o $@ $(KSE_REV2_RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -n 30 $(@D)/reference.log; exit 1; }

$(KSE_REV2_EQUIV)/job.yaml: $(KSE_ROOT)/tools/equivalence.yaml
	mkdir -p $(@D)
	sed -e 's|@TOP@|kse_fabric|' \
	    -e 's|@CLOCKS@|$(KSE_CLOCKS_kse_fabric)|' \
	    -e 's|@CONTROL@|on|' \
	    -e 's|@LIBERTY@|$(call kse_comma_list,$(call kse_slow_libs,kse_fabric))|' \
	    -e 's|@THREADS@|$(KSE_THREADS)|' \
	    $< > $@

.PHONY: equiv-rev2-kse_fabric
equiv-rev2-kse_fabric: $(KSE_REV2_EQUIV)/in/reference.v $(KSE_REV2_EQUIV)/job.yaml $(KSE_REV2_EQUIV)/in/netlist.v \
  $(KSE_REV2_FABRIC)/synth/kse_fabric.v
	rm -rf $(KSE_REV2_EQUIV)/in/hints
	cp -r $(KSE_REV2_FABRIC)/synth/hints $(KSE_REV2_EQUIV)/in/hints
	cd $(KSE_REV2_EQUIV) && $(KSE_EQUIV_EXE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 40 equiv.log; exit 1; }
	tail -n 5 $(KSE_REV2_EQUIV)/equiv.log
