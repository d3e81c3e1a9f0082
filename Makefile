# k-mer search engine: model, bench, layout and sign-off

SHELL := /bin/bash
LEVELS := kse_bank kse_fabric kse_top
SIGNOFF ?= signoff

include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include tests/tests.mk
include eco/rev2.mk

.PHONY: all bench ci ci-signoff ci-early ci-floorplan signoff layout-checks layout-checks-rev2 check-dont-use-case check-same-layout-case \
  check-spares-case help
all: help

help:
	@echo "make bench        bench runs on the RTL, by sign-off's rules"
	@echo "make model        Murphi models of the read protocol and counter pipeline"
	@echo "make throughput   the model's throughput table"
	@echo "make place-LEVEL  synthesis, floorplan and placement of kse_bank, kse_fabric or kse_top"
	@echo "make final-LEVEL  the level routed to GDS"
	@echo "make eco-LEVEL    the timing ECO on a routed level (the top's sign-off reads it)"
	@echo "make views-LEVEL  abstract and timing views of kse_bank or kse_fabric for the top"
	@echo "make routed-pictures-LEVEL  a small picture of the routed level"
	@echo "make checks       the project's own checks: latency, reset, scan, flat timing, IR drop added, APB reset sweeps"
	@echo "make pictures-LEVEL  a small picture of the placed level"
	@echo "make early-LEVEL  sign-off's early constraint checks, as CI runs them"
	@echo "make ci           the continuous-integration set"
	@echo "make signoff      every level of both revisions from a clean checkout, then sign-off"
	@echo "                  (SIGNOFF_FLAGS=--release for the release bars)"
	@echo "make eco-rev2-kse_fabric  revision 2: the allocator patch on the routed fabric, and its views"
	@echo "make eco-rev2-kse_top     revision 2: the top with the new fabric and its timing round"
	@echo "make handoff      hand-off views of every level of both revisions (handoff-rev1, handoff-rev2)"

# Bench
bench:
	$(SIGNOFF) run signoff/kse_top.toml --only design,bench --out build/signoff/bench

# CI
# Sign-off's design, bench, coverage and mutant checks at every level of both revisions, the bank's flow
# through global placement with its equivalence proof, and the early constraint checks of every level. The
# levels' checks run side by side, since mutants take about ten minutes a level.
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: $(foreach level,$(LEVELS),ci-$(level))
$(foreach level,$(LEVELS),ci-$(level)):
	$(SIGNOFF) run signoff/$(@:ci-%=%).toml --only $(CI_CHECKS) --out build/signoff/$@

# Revision 2's function checks run on the patched sources in build/rev2/src
.PHONY: ci-kse_fabric-rev2 ci-kse_top-rev2
ci-kse_fabric-rev2 ci-kse_top-rev2: rev2-sources
	$(SIGNOFF) run signoff/$(@:ci-%=%).toml --only $(CI_CHECKS) --out build/signoff/$@

ci-signoff: $(foreach level,$(LEVELS) kse_fabric-rev2 kse_top-rev2,ci-$(level))

# Early checks take the bank as ci-flow placed it and the other levels as synthesized, since CI places
# only the bank. CI builds no partition views either, so the top's paths into its partitions are left out.
KSE_EARLY_kse_bank := $(call kse_results,kse_bank)/3_3_place_gp.def
KSE_EARLY_kse_fabric := build/kse_fabric/synth/kse_fabric.v
KSE_EARLY_kse_top := build/kse_top/synth/kse_top.v

.PHONY: $(foreach level,$(LEVELS),early-$(level))
early-kse_bank: ci-flow
early-kse_fabric: synth-kse_fabric
early-kse_top: synth-kse_top
$(foreach level,$(LEVELS),early-$(level)):
	$(SIGNOFF) run signoff/$(@:early-%=%).toml --early $(KSE_EARLY_$(@:early-%=%)) --out build/signoff/$@

ci-early: $(foreach level,$(LEVELS),early-$(level)) ci-floorplan

# The bank as CI placed it, held to the floorplan and scan targets
ci-floorplan: ci-flow
	openroad -python -no_splash -exit scripts/check_floorplan.py --level kse_bank --def $(KSE_EARLY_kse_bank)

# The crossing's reset sweeps run at 100 ps in CI, and at the checks' 2 ps with make checks.
ci:
	$(MAKE) --no-print-directory -j 6 ci-signoff ci-early check-dont-use-case check-spares-case check-apb-reset-case
	$(MAKE) --no-print-directory check-apb-reset KSE_APB_STEP_PS=100

# Layout checks of the project's own, on each level's latest layout. Every check runs, and the target fails
# if any of them failed.
# The timing ECO's layout counts where it ran, else the routed one, else the placed one.
KSE_LAYOUT_DEF = $(firstword $(wildcard $(KSE_BUILD)/$(1)/results/asap7/$(1)/eco/6_final.def \
  $(call kse_results,$(1))/6_final.def) $(call kse_results,$(1))/3_place.def)
KSE_ABSTRACTS := $(foreach level,kse_bank kse_fabric,build/$(level)/views/$(level).lef)

layout-checks:
	status=0; \
	openroad -python -no_splash -exit scripts/check_floorplan.py --level kse_bank --def $(call KSE_LAYOUT_DEF,kse_bank) \
	  || status=1; \
	openroad -python -no_splash -exit scripts/check_floorplan.py --level kse_fabric --def $(call KSE_LAYOUT_DEF,kse_fabric) \
	  || status=1; \
	openroad -python -no_splash -exit scripts/check_floorplan.py --level kse_top --def $(call KSE_LAYOUT_DEF,kse_top) \
	  $(foreach lef,$(KSE_ABSTRACTS),--lef $(lef)) || status=1; \
	python3 scripts/check_channels.py --def $(call KSE_LAYOUT_DEF,kse_top) $(foreach lef,$(KSE_ABSTRACTS),--lef $(lef)) \
	  || status=1; \
	python3 scripts/check_slvt.py $(foreach level,$(LEVELS),$(call KSE_LAYOUT_DEF,$(level))) || status=1; \
	$(foreach level,kse_bank kse_fabric,openroad -python -no_splash -exit scripts/check_spares.py --level $(level) \
	  --def $(call KSE_LAYOUT_DEF,$(level)) || status=1;) \
	openroad -python -no_splash -exit scripts/check_spares.py --level kse_top --def $(call KSE_LAYOUT_DEF,kse_top) \
	  $(foreach lef,$(KSE_ABSTRACTS),--lef $(lef)) || status=1; \
	$(MAKE) --no-print-directory check-spares-case || status=1; \
	$(foreach level,$(LEVELS),python3 scripts/check_dont_use.py --dont-use '$(KSE_DONT_USE)' \
	  --def $(call KSE_LAYOUT_DEF,$(level)) --synth build/$(level)/synth/$(level).v || status=1;) \
	$(MAKE) --no-print-directory check-dont-use-case || status=1; \
	exit $$status

# Revision 2's layouts, once they are built: the patched fabric keeps to its floorplan, utilization and scan
# targets and holds cells of both syntheses, both levels keep their spares in place and unconnected, and the
# top's timing round added, moved or removed no cell
layout-checks-rev2:
	openroad -python -no_splash -exit scripts/check_floorplan.py --level kse_fabric --def $(kse_rev2_results)/6_final.def
	openroad -python -no_splash -exit scripts/check_spares.py --level kse_fabric --def $(kse_rev2_results)/6_final.def
	openroad -python -no_splash -exit scripts/check_spares.py --level kse_top --def $(kse_rev2_top_results)/6_final.def \
	  $(foreach lef,$(KSE_REV2_TOP_LEFS),--lef $(lef))
	python3 scripts/check_dont_use.py --dont-use '$(KSE_DONT_USE)' --def $(kse_rev2_results)/6_final.def \
	  --synth build/kse_fabric/synth/kse_fabric.v --synth build/rev2/kse_fabric/synth/kse_fabric.v
	python3 scripts/check_dont_use.py --dont-use '$(KSE_DONT_USE)' --def $(kse_rev2_top_results)/6_final.def \
	  --synth build/kse_top/synth/kse_top.v
	python3 scripts/check_same_layout.py --start $(KSE_REV2_TOP_START)/6_final.def --final $(kse_rev2_top_results)/6_final.def
	$(MAKE) --no-print-directory check-same-layout-case

# Stand-in for sign-off's frozen check of the revision-2 top, which stops where that top's DEF equals revision
# 1's (signoff/pending). Bad input: one cell moved by 0.216 um. It passes only when the check fails on it.
check-same-layout-case:
	python3 scripts/check_same_layout.py --start tests/cases/same_layout/start.def --final tests/cases/same_layout/moved.def; \
	  test $$? -eq 1 && echo "the same-layout check failed on this case, as it must"

# The spare-cell check on a plan of one cluster: a layout that keeps to it passes, and one that breaks each item
# fails on each (tests/cases/spares, written by its make_cases.py). It passes only when both do so.
KSE_SPARE_CASE_ITEMS := clusters regions 'inputs tied' 'outputs open' 'keep-out and halos' count
check-spares-case:
	mkdir -p build
	openroad -python -no_splash -exit scripts/check_spares.py --plan tests/cases/spares/plan.json \
	  --def tests/cases/spares/good.def
	openroad -python -no_splash -exit scripts/check_spares.py --plan tests/cases/spares/plan.json \
	  --def tests/cases/spares/bad.def > build/check_spares_case.log; status=$$?; cat build/check_spares_case.log; \
	  test $$status -eq 1 && for item in $(KSE_SPARE_CASE_ITEMS); do \
	    grep -q "^FAIL $$item:" build/check_spares_case.log || { echo "no FAIL on $$item"; exit 1; }; \
	  done && echo "the spare-cell check failed on every item of the bad case, as it must"

# Bad input: a layout with a delay cell that synthesis never chose. It passes only when the check fails on it.
check-dont-use-case:
	mkdir -p build
	python3 scripts/check_dont_use.py --dont-use '$(KSE_DONT_USE)' --def tests/cases/dont_use/delay_cell.def \
	  --synth tests/cases/dont_use/synth.v > build/check_dont_use_case.log; status=$$?; cat build/check_dont_use_case.log; \
	  test $$status -eq 1 && grep -q '^FAIL .*HB1xp67_ASAP7_75t_R' build/check_dont_use_case.log && \
	  echo "the don't-use check failed on this case, as it must"

# Sign-off
# Every level of both revisions from a clean checkout. The partitions come first, since the top reads their
# views. The top is routed and given its timing ECO while the partitions' whole runs go on, and the
# revision-2 fabric is patched and the revision-2 top assembled while the top's run goes on. One whole
# sign-off run at a time. The project's own checks follow revision 1, whose runs they read. kse_bank is the
# same master in both revisions, so it has one run. SIGNOFF_FLAGS=--release gives every whole run the
# release bars, under which an open item fails and the figures must equal runs/signoff.csv.
KSE_SIGNOFF_LOGS := $(KSE_BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory -j 2 final-kse_bank final-kse_fabric
	$(MAKE) --no-print-directory views-kse_bank views-kse_fabric
	mkdir -p $(KSE_SIGNOFF_LOGS)
	status=0; \
	{ $(MAKE) --no-print-directory final-kse_top && $(MAKE) --no-print-directory eco-kse_top; } \
	  > $(KSE_SIGNOFF_LOGS)/layout-kse_top.log 2>&1 & top=$$!; \
	for level in kse_bank kse_fabric; do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	wait $$top || { tail -n 40 $(KSE_SIGNOFF_LOGS)/layout-kse_top.log; exit 1; }; \
	$(MAKE) --no-print-directory eco-rev2-kse_fabric gds-rev2-kse_top \
	  > $(KSE_SIGNOFF_LOGS)/layout-rev2.log 2>&1 & rev2=$$!; \
	$(SIGNOFF) run signoff/kse_top.toml $(SIGNOFF_FLAGS) --out build/signoff/kse_top || status=1; \
	$(MAKE) --no-print-directory checks layout-checks || status=1; \
	if wait $$rev2; then \
	  for level in kse_fabric-rev2 kse_top-rev2; do \
	    $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	  done; \
	  $(MAKE) --no-print-directory layout-checks-rev2 || status=1; \
	else \
	  tail -n 40 $(KSE_SIGNOFF_LOGS)/layout-rev2.log; status=1; \
	fi; \
	exit $$status
