# cashmere-ttag build, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_THREADS ?= 14
SIGNOFF_CORES ?= 14
BUILD := build/ttag
CONFIG := signoff/ttag.toml

.PHONY: all ci lock bench bench-failonce mutants early model model-test xcheck virus-enables grade-designs ir-maps signoff views clean

all: place

# FLOW STAGES
include flow/flow.mk

# FUNCTION AND PROJECT CHECKS
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# The ring_reset_update run must fail with release 1.1's ring and with a ring
# whose reset synchronizer is one stage short, and the predictor_hold run with
# release 1.3's top, and both must pass on rtl/.
bench-failonce:
	tests/bench/ring_reset_update.sh
	tests/bench/predictor_hold.sh

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/mutants

# Both grades judge the one placed database.
early: $(BUILD)/4_place/ttag.odb grade-designs
	signoff run signoff/ttag_1ghz.toml --early $(BUILD)/4_place/ttag.odb -j $(SIGNOFF_CORES) --out build/signoff/early_1ghz
	signoff run $(CONFIG) --early $(BUILD)/4_place/ttag.odb -j $(SIGNOFF_CORES) --out build/signoff/early

model-test:
	python3 -m pytest -q model

xcheck:
	tests/xcheck/run.sh

virus-enables:
	python3 tests/activity/check_virus_enables.py

# SPEED GRADES
# The 1000 MHz grade's design description is design.json with the core clock
# at 1.0 ns. The 850 MHz grade reads design.json itself.
GRADE_DESIGN := build/ttag/design_1000.json

grade-designs: design.json constraints/ttag_grades.tcl scripts/grade_design.py
	python3 scripts/grade_design.py 1000 $(GRADE_DESIGN)

# IR MAPS
# Per-pin voltages of each grade's whole sign-off run at the typical corner's
# 0.7 V, drawn against the specification's limit.
SIGNOFF_OUT := build/signoff/ttag_1ghz
IR_LIMIT_PCT = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/ttag.limits.toml', 'rb'))['limits']['ir_drop_pct'])")
IR_RUNS := 1000:build/signoff/ttag_1ghz 850:build/signoff/ttag

ir-maps:
	for run in $(IR_RUNS); do \
	    grade=$${run%%:*}; out=$${run#*:}; \
	    for net in VDD VSS; do \
	        python3 scripts/ir_map.py $$out/ir/$$net.voltage.csv --net $$net --supply 0.7 --limit-pct $(IR_LIMIT_PCT) \
	            --def $(BUILD)/final/ttag.def --out doc/ir_$${grade}_$$net.png || exit 1; \
	    done; \
	done

include model/murphi/model.mk
include scripts/targets.mk
include scripts/spares.mk
-include tests/scan/scan.mk
-include flow/views.mk
include formal/formal.mk

# WHOLE SIGN-OFF: every stage to GDS, the sign-off command and the project's own checks
signoff:
	scripts/signoff.sh

# CI: function checks, the flow through global placement, early sign-off and the floorplan check
ci:
	scripts/ci.sh
