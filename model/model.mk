# Reference model, throughput table and Murphi models (included by the top Makefile)

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model model-mutants model-selftest model-tools throughput

# rumur comes from the Debian package, installed here when it is missing and we run as root
model-tools:
	@if ! command -v rumur >/dev/null; then \
	  if [ "$$(id -u)" -ne 0 ]; then echo "rumur not found, and installing it needs root (apt-get install rumur)"; exit 1; fi; \
	  apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur gcc; \
	fi

# Murphi models, outside CI
model: model-tools
	$(PYTHON) model/run_murphi.py --build $(MODEL_BUILD)

model-mutants: model-tools
	$(PYTHON) model/run_murphi.py --build $(MODEL_BUILD) --mutants

model-selftest:
	$(PYTHON) model/kse_model.py selftest

throughput:
	$(PYTHON) model/kse_model.py throughput --output model/throughput.rst --jobs 4
