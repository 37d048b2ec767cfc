# cashmere-ttag build, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_THREADS ?= 8
SIGNOFF_CORES ?= 8
BUILD := build/ttag
CONFIG := signoff/ttag.toml

.PHONY: all ci lock bench mutants early model model-test xcheck signoff views clean

all: place

# FLOW STAGES
include flow/flow.mk

# FUNCTION AND PROJECT CHECKS
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/mutants

early: $(BUILD)/4_place/ttag.odb
	signoff run $(CONFIG) --early $(BUILD)/4_place/ttag.odb -j $(SIGNOFF_CORES) --out build/signoff/early

model-test:
	python3 -m pytest -q model

xcheck:
	tests/xcheck/run.sh

virus-enables:
	python3 tests/activity/check_virus_enables.py

include model/murphi/model.mk
include scripts/targets.mk
-include tests/scan/scan.mk
-include flow/views.mk

# WHOLE SIGN-OFF: every stage to GDS, the sign-off command and the project's own checks
signoff:
	scripts/signoff.sh

# CI: function checks, the flow through global placement, early sign-off and the floorplan check
ci:
	scripts/ci.sh
