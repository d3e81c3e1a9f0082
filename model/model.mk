# Reference model, throughput table and Murphi models (included by the top Makefile)

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model model-mutants model-selftest throughput

# Murphi models, outside CI (rumur from the Debian package)
model:
	$(PYTHON) model/run_murphi.py --build $(MODEL_BUILD)

model-mutants:
	$(PYTHON) model/run_murphi.py --build $(MODEL_BUILD) --mutants

model-selftest:
	$(PYTHON) model/kse_model.py selftest

throughput:
	$(PYTHON) model/kse_model.py throughput --output model/throughput.rst --jobs 4
