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

ci-early: ci-flow synth-kse_fabric synth-kse_top
	$(SIGNOFF) run signoff/kse_bank.toml --early $(call kse_results,kse_bank)/3_3_place_gp.def --out build/signoff/early-kse_bank
	$(SIGNOFF) run signoff/kse_fabric.toml --early build/kse_fabric/synth/kse_fabric.v --out build/signoff/early-kse_fabric
	$(SIGNOFF) run signoff/kse_top.toml --early build/kse_top/synth/kse_top.v --out build/signoff/early-kse_top

ci: ci-signoff ci-early
