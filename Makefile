# k-mer search engine: model, bench, layout and sign-off

SHELL := /bin/bash
LEVELS := kse_bank kse_fabric kse_top
SIGNOFF ?= signoff

include flow/flow.mk
include model/model.mk
include tests/tests.mk

.PHONY: all bench ci ci-signoff ci-early signoff help
all: help

help:
	@echo "make bench        bench runs on the RTL, by sign-off's rules"
	@echo "make model        Murphi models of the read protocol and counter pipeline"
	@echo "make throughput   the model's throughput table"
	@echo "make place-LEVEL  synthesis, floorplan and placement of kse_bank, kse_fabric or kse_top"
	@echo "make views-LEVEL  abstract and timing views of kse_bank or kse_fabric for the top"
	@echo "make pictures-LEVEL  a small picture of the placed level"
	@echo "make early-LEVEL  sign-off's early constraint checks, as CI runs them"
	@echo "make ci           the continuous-integration set"
	@echo "make signoff      every level from a clean checkout, then sign-off"

# Bench
bench:
	$(SIGNOFF) run signoff/kse_top.toml --only design,bench --out build/signoff/bench

# CI
# Sign-off's design and bench checks at every level, the bank's flow through global
# placement with its equivalence proof, and the early constraint checks of every level.
ci-signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/ci-$$level || exit 1; \
	done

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

ci-early: $(foreach level,$(LEVELS),early-$(level))

ci: ci-signoff ci-early
