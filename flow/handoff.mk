# Hand-off views of every level by revision, included by the Makefile after flow/flow.mk

KSE_HANDOFF := $(KSE_BUILD)/handoff
KSE_HANDOFF_REVISIONS := rev1 rev2
KSE_HANDOFF_CORNERS := SS FF
KSE_HANDOFF_MODES := func shift
KSE_HANDOFF_CONSTRAINTS ?= $(KSE_ROOT)/constraints
KSE_RC_RULES := $(KSE_PLATFORM)/rcx_patterns.rules
KSE_STA ?= sta

# Result folders
# Each level's views come from the folder that holds its 6_final files: the timing ECO's where it ran,
# else the routed one. Revision 2 changes only the fabric and takes the bank of revision 1.
kse_final_results = $(patsubst %/,%,$(dir $(firstword $(wildcard $(2)/results/asap7/$(1)/eco/6_final.odb) \
  $(2)/results/asap7/$(1)/base/6_final.odb)))
KSE_RESULTS_rev1_kse_bank ?= $(call kse_final_results,kse_bank,$(KSE_BUILD)/kse_bank)
KSE_RESULTS_rev1_kse_fabric ?= $(call kse_final_results,kse_fabric,$(KSE_BUILD)/kse_fabric)
KSE_RESULTS_rev1_kse_top ?= $(call kse_final_results,kse_top,$(KSE_BUILD)/kse_top)
KSE_RESULTS_rev2_kse_bank ?= $(KSE_RESULTS_rev1_kse_bank)
KSE_RESULTS_rev2_kse_fabric ?= $(call kse_final_results,kse_fabric,$(KSE_BUILD)/rev2/kse_fabric)
KSE_RESULTS_rev2_kse_top ?= $(call kse_final_results,kse_top,$(KSE_BUILD)/rev2/kse_top)

# Views of one level: $(1) revision, $(2) level
# The top reads its partitions as their hand-off abstracts and Liberty of the same revision.
kse_handoff_dir = $(KSE_HANDOFF)/$(1)/$(2)
kse_handoff_parts = $(if $(filter kse_top,$(2)),$(KSE_PARTITIONS))
kse_handoff_lefs = $(call kse_lefs,$(2)) \
  $(foreach part,$(call kse_handoff_parts,$(1),$(2)),$(call kse_handoff_dir,$(1),$(part))/$(part).lef)
kse_handoff_libs = $(call kse_corner_libs,$(2),$(3)) $(KSE_MACRO_LIBS_$(2)) \
  $(foreach part,$(call kse_handoff_parts,$(1),$(2)),$(call kse_handoff_dir,$(1),$(part))/$(part)_$(3).lib)
kse_handoff_files = $(addprefix $(call kse_handoff_dir,$(1),$(2))/,$(2).gds $(2).lef $(2).v \
  $(foreach corner,$(KSE_HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef \
    $(foreach mode,$(KSE_HANDOFF_MODES),$(2).$(mode).$(corner).sdc)))
kse_handoff_source = $(call kse_handoff_dir,$(1),$(2))/logs/source.sha
kse_handoff_checks = $(foreach corner,$(KSE_HANDOFF_CORNERS),$(foreach mode,$(KSE_HANDOFF_MODES), \
  $(call kse_handoff_dir,$(1),$(2))/logs/$(2).$(mode).$(corner).compare.log \
  $(call kse_handoff_dir,$(1),$(2))/logs/$(2).$(mode).$(corner).readback.log))

# One mode at one corner: $(1) revision, $(2) level, $(3) mode, $(4) corner
define kse_handoff_mode_rules
$(call kse_handoff_dir,$(1),$(2))/$(2).$(3).$(4).sdc: $(KSE_RESULTS_$(1)_$(2))/6_final.def \
  $(call kse_handoff_dir,$(1),$(2))/$(2)_$(4).spef $(KSE_HANDOFF_CONSTRAINTS)/$(2).$(3).sdc \
  $(call kse_handoff_libs,$(1),$(2),$(4)) $(KSE_ROOT)/flow/scripts/handoff_sdc.tcl
	KSE_LEFS='$(call kse_handoff_lefs,$(1),$(2))' KSE_LIBS='$(call kse_handoff_libs,$(1),$(2),$(4))' \
	  KSE_DEF=$$< KSE_SPEF=$(call kse_handoff_dir,$(1),$(2))/$(2)_$(4).spef \
	  KSE_SDC=$(KSE_HANDOFF_CONSTRAINTS)/$(2).$(3).sdc KSE_OUT=$$@ \
	  KSE_LEVEL=$(2) KSE_MODE=$(3) KSE_CORNER=$(4) KSE_LOGS=$$(@D)/logs \
	  $(KSE_OPENROAD) -no_init -no_splash -threads $(KSE_THREADS) -exit $(KSE_ROOT)/flow/scripts/handoff_sdc.tcl \
	  > $$(@D)/logs/$(2).$(3).$(4).sdc.log 2>&1 || { tail -n 20 $$(@D)/logs/$(2).$(3).$(4).sdc.log; exit 1; }

# The resolved SDC must give the port and design slacks of the budgets it came from, in the same tool
# on the same layout.
$(call kse_handoff_dir,$(1),$(2))/logs/$(2).$(3).$(4).compare.log: $(call kse_handoff_dir,$(1),$(2))/$(2).$(3).$(4).sdc \
  $(KSE_ROOT)/flow/scripts/handoff_compare.tcl
	KSE_LEFS='$(call kse_handoff_lefs,$(1),$(2))' KSE_LIBS='$(call kse_handoff_libs,$(1),$(2),$(4))' \
	  KSE_DEF=$(KSE_RESULTS_$(1)_$(2))/6_final.def KSE_SPEF=$(call kse_handoff_dir,$(1),$(2))/$(2)_$(4).spef \
	  KSE_SDC=$$< KSE_RECORD=$$(@D)/$(2).$(3).$(4).ports.tsv \
	  $(KSE_OPENROAD) -no_init -no_splash -threads $(KSE_THREADS) -exit $(KSE_ROOT)/flow/scripts/handoff_compare.tcl \
	  > $$@.new 2>&1 || { grep "^differs\|^compare\|rror" $$@.new | head -n 20; exit 1; }
	mv $$@.new $$@
	grep "^compare" $$@

# A plain STA session on the hand-off netlist must read it with no warning.
$(call kse_handoff_dir,$(1),$(2))/logs/$(2).$(3).$(4).readback.log: $(call kse_handoff_dir,$(1),$(2))/$(2).$(3).$(4).sdc \
  $(call kse_handoff_dir,$(1),$(2))/$(2).v $(KSE_ROOT)/flow/scripts/handoff_readback.tcl
	KSE_LIBS='$(call kse_handoff_libs,$(1),$(2),$(4))' KSE_NETLIST=$(call kse_handoff_dir,$(1),$(2))/$(2).v \
	  KSE_LEVEL=$(2) KSE_SDC=$$< KSE_SPEF=$(call kse_handoff_dir,$(1),$(2))/$(2)_$(4).spef \
	  $(KSE_STA) -no_init -no_splash -threads $(KSE_THREADS) -exit $(KSE_ROOT)/flow/scripts/handoff_readback.tcl \
	  > $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }
	! grep -E "^(Warning|Error)" $$@.new
	mv $$@.new $$@
	grep "^readback" $$@

endef

# One corner: $(1) revision, $(2) level, $(3) corner
define kse_handoff_corner_rules
$(call kse_handoff_dir,$(1),$(2))/$(2)_$(3).spef: $(KSE_RESULTS_$(1)_$(2))/6_final.def $(call kse_handoff_source,$(1),$(2)) \
  $(filter $(KSE_HANDOFF)/%,$(call kse_handoff_lefs,$(1),$(2))) $(KSE_ROOT)/flow/scripts/handoff_spef.tcl
	mkdir -p $$(@D)/logs
	KSE_LEFS='$(call kse_handoff_lefs,$(1),$(2))' KSE_DEF=$$< KSE_CORNER=$(3) KSE_RC_RULES=$(KSE_RC_RULES) KSE_SPEF=$$@ \
	  $(KSE_OPENROAD) -no_init -no_splash -threads $(KSE_THREADS) -exit $(KSE_ROOT)/flow/scripts/handoff_spef.tcl \
	  > $$(@D)/logs/$(2)_$(3).spef.log 2>&1 || { tail -n 20 $$(@D)/logs/$(2)_$(3).spef.log; exit 1; }

# Liberty from the routed database with the hand-off parasitics and the resolved functional SDC
$(call kse_handoff_dir,$(1),$(2))/$(2)_$(3).lib: $(KSE_RESULTS_$(1)_$(2))/6_final.odb \
  $(call kse_handoff_dir,$(1),$(2))/$(2)_$(3).spef $(call kse_handoff_dir,$(1),$(2))/$(2).func.$(3).sdc \
  $(KSE_ROOT)/flow/scripts/handoff_views.tcl
	KSE_LIBS='$(call kse_handoff_libs,$(1),$(2),$(3))' KSE_DB=$$< KSE_SPEF=$(call kse_handoff_dir,$(1),$(2))/$(2)_$(3).spef \
	  KSE_SDC=$(call kse_handoff_dir,$(1),$(2))/$(2).func.$(3).sdc KSE_LEVEL=$(2) KSE_CORNER=$(3) \
	  KSE_LIB=$$@ KSE_LEF=$$(@D)/$(2).lef KSE_LOGS=$$(@D)/logs \
	  $(KSE_PNR) $(KSE_ROOT)/flow/scripts/handoff_views.tcl > $$(@D)/logs/$(2)_$(3).lib.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/$(2)_$(3).lib.log; exit 1; }

$(foreach mode,$(KSE_HANDOFF_MODES),$(call kse_handoff_mode_rules,$(1),$(2),$(mode),$(3)))
endef

# One level: $(1) revision, $(2) level
# Make compares dates only, so views made from another results folder (an older outline) would stand
# against a newer layout, and the top would then be extracted against partition abstracts that no longer
# match its routes. The level's views therefore also hang on a digest of the files they come from,
# rewritten only when their content or folder changes. The digest waits for the routed database, whose
# rule also writes the DEF, netlist and GDS, so that a layout rebuilt in the same call is the one copied.
define kse_handoff_level_rules
$(call kse_handoff_source,$(1),$(2)): $(KSE_RESULTS_$(1)_$(2))/6_final.odb kse_always
	mkdir -p $$(@D)
	sha256sum $(addprefix $(KSE_RESULTS_$(1)_$(2))/6_final.,def odb v gds) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call kse_handoff_dir,$(1),$(2))/$(2).gds: $(KSE_RESULTS_$(1)_$(2))/6_final.gds $(call kse_handoff_source,$(1),$(2))
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(call kse_handoff_dir,$(1),$(2))/$(2).v: $(KSE_RESULTS_$(1)_$(2))/6_final.v $(call kse_handoff_source,$(1),$(2))
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(call kse_handoff_dir,$(1),$(2))/$(2).lef: $(call kse_handoff_dir,$(1),$(2))/$(2)_SS.lib
	test -f $$@

$(foreach corner,$(KSE_HANDOFF_CORNERS),$(call kse_handoff_corner_rules,$(1),$(2),$(corner)))
endef

# One revision: $(1) revision
define kse_handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(foreach level,$(KSE_LEVELS),$(call kse_handoff_files,$(1),$(level)) $(call kse_handoff_checks,$(1),$(level)))
	python3 $(KSE_ROOT)/scripts/check_handoff.py $(KSE_HANDOFF)/$(1)

$(foreach level,$(KSE_LEVELS),$(call kse_handoff_level_rules,$(1),$(level)))
endef

$(foreach revision,$(KSE_HANDOFF_REVISIONS),$(eval $(call kse_handoff_rules,$(revision))))

.PHONY: handoff
handoff: $(foreach revision,$(KSE_HANDOFF_REVISIONS),handoff-$(revision))
