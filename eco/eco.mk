# ECO 1 ON RELEASE 1.1
# The base flow above builds release 1.1 as it was. ECO 1 (saturating event
# counters, ring S[1] reset to 1) is applied to a copy of the sources under
# build/eco1/src, and as a scripted stage on the base's final database.
ECO := build/eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG := signoff/ttag_eco1.toml
ECO_SIGNOFF := build/signoff/ttag_eco1

.PHONY: eco-src eco-synth eco-patch eco-route eco-final eco-views eco-mutants eco-record

eco-mutants: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/eco_mutants

eco-src: $(ECO)/design.json
eco-synth: $(ECO)/1_synth/ttag.v
eco-patch: $(ECO)/2_patch/ttag.odb
eco-route: $(ECO)/3_route/ttag.odb
eco-final: $(ECO)/final/ttag.gds $(ECO)/final/timing.done

# PATCHED SOURCES
$(ECO)/src.sha: FORCE
	@mkdir -p $(@D)
	@echo | $(STAMP) $@ $(ECO_PATCHES) eco/design.py $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f | sort) design.json

$(ECO)/design.json: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares the ECO's netlist with this one.
$(ECO)/1_synth/inputs.sha: $(ECO)/design.json FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(SYNTH_SETTINGS))' | $(STAMP) $@ $(ECO_RTL_FILES) flow/synth.tcl flow/abc_delay.script

$(ECO)/1_synth/ttag.v: $(ECO)/1_synth/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES='$(ECO_RTL_FILES)' yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(@D)/cells.rpt

# PATCH ON THE BASE'S FINAL DATABASE
# New cells take free sites beside their loads with every base cell locked,
# and only their nets and their neighbours' are routed again.
ECO_GROUP_SIZE := 8
ECO_PATCH_SETTINGS := SLOW_LIB_FILES DONT_USE_CELLS MAX_FANOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_GROUP_SIZE
export ECO_GROUP_SIZE

$(ECO)/2_patch/inputs.sha: $(BUILD)/final/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(ECO_PATCH_SETTINGS))' | $(STAMP) $@ $< $(BUILD)/final/ttag.spef eco/flow/patch.tcl \
	    flow/eco_load.tcl flow/eco_legalize.tcl $(SDC_FILES)

$(ECO)/2_patch/ttag.odb: $(ECO)/2_patch/inputs.sha
	STAGE_INPUT=$(BUILD)/final/ttag.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SPEF_FILE=$(BUILD)/final/ttag.spef SDC_FILE=$(FUNC_SDC) \
	    CORNER_LIB_FILES='$(SLOW_LIB_FILES)' \
	    $(OPENROAD) -log $(@D)/patch.log eco/flow/patch.tcl > $(@D)/patch.out 2>&1 || (tail -20 $(@D)/patch.out; exit 1)
	@grep -h -E "^ECO|^worst slack" $(@D)/patch.log

# DETAILED ROUTE
# The base's ECO route, with its retry after a DRT-1231 stop.
$(ECO)/3_route/inputs.sha: $(ECO)/2_patch/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER)' \
	    | $(STAMP) $@ $< flow/eco_route.tcl flow/load_corners.tcl

$(ECO)/3_route/ttag.odb: $(ECO)/3_route/inputs.sha
	rm -f $(@D)/reroute_pins $(@D)/route_*.log
	for attempt in 1 2 3; do \
	    STAGE_INPUT=$(ECO)/2_patch/ttag.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	        $(OPENROAD) -log $(@D)/route_$$attempt.log flow/eco_route.tcl > /dev/null && break; \
	    if [ $$attempt = 3 ] || ! grep -q 'DRT-1231' $(@D)/route_$$attempt.log; then \
	        tail -20 $(@D)/route_$$attempt.log; exit 1; \
	    fi; \
	    sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        $(@D)/route_$$attempt.log >> $(@D)/reroute_pins; \
	done
	test -f $@
	@grep -E "violations =" $(@D)/route_*.log | tail -1

# FILL, EXTRACTION AND GDS
# The base's final stage, on the ECO's routed database.
$(ECO)/final/inputs.sha: $(ECO)/3_route/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY)' \
	    | $(STAMP) $@ $< flow/finish.tcl flow/load_corners.tcl flow/stage_report.tcl flow/clock_skew.tcl $(SDC_FILES)

$(ECO)/final/ttag.odb: $(ECO)/final/inputs.sha
	STAGE_INPUT=$(ECO)/3_route/ttag.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl > $(@D)/finish.out 2>&1 || (tail -20 $(@D)/finish.out; exit 1)
	@cat $(@D)/summary.rpt

# TIMING OF THE RESULT
# One corner to a session, on the final stage's extraction. The stage stops
# on a miss of the release's setup or hold target.
ECO_SETUP_LIMIT := 20
ECO_HOLD_LIMIT := 5
ECO_CORNER_LIBS_SS := $(SLOW_LIB_FILES)
ECO_CORNER_LIBS_TT := $(TYPICAL_LIB_FILES)
ECO_CORNER_LIBS_FF := $(FAST_LIB_FILES)
export ECO_SETUP_LIMIT ECO_HOLD_LIMIT

eco_check = STAGE_INPUT=$< STAGE_DIR=$(@D) SPEF_FILE=$(@D)/ttag.spef SDC_FILE=$(FUNC_SDC) CORNER=$(1) \
    CORNER_LIB_FILES='$(ECO_CORNER_LIBS_$(1))' $(OPENROAD) -log $(@D)/check_$(1).log eco/flow/check.tcl > /dev/null || status=1; \
    grep "^ECO check" $(@D)/check_$(1).log || status=1;

$(ECO)/final/timing.done: $(ECO)/final/ttag.odb eco/flow/check.tcl
	@status=0; $(foreach corner,SS TT FF,$(call eco_check,$(corner))) exit $$status
	touch $@

$(ECO)/final/ttag.gds: $(ECO)/final/ttag.odb
	python3 /opt/orfs/flow/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --reference-dir $(realpath $(@D))
	GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(realpath $(@D))/ttag.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r /opt/orfs/flow/util/def2stream.py \
	    > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; exit 1)
	@grep -E "ERROR|WARNING" $(@D)/stream.log | head -5 || true
# HAND-OFF VIEWS, PICTURES AND PROJECT CHECKS ON THE ECO DATABASE
# The base's targets are run on the ECO's final database and its sign-off run.
# The chains are the base's, since the ECO leaves them as they were.
ECO_VIEWS := VIEWS_SOURCE=$(ECO)/final/ttag.odb VIEWS_DIR=$(ECO)/views VIEWS_SIGNOFF=$(ECO_SIGNOFF)

.PHONY: eco-image eco-layout-image eco-unit-image eco-ir-maps eco-targets eco-scan-check eco-xcheck eco-virus-enables \
    eco-floorplan eco-model-test

eco-views:
	$(MAKE) views $(ECO_VIEWS)

eco-image: $(ECO)/final/ttag.odb
	$(OPENROAD_PYTHON) eco/flow/eco_cells.py $< $(ECO)/final/eco_cells.csv > $(ECO)/final/eco_cells.log 2>&1 \
	    || (tail -20 $(ECO)/final/eco_cells.log; exit 1)
	@grep "^eco_cells" $(ECO)/final/eco_cells.log
	klayout -zz -rd rows=$(ECO)/final/eco_cells.csv -rd out=doc/eco1_cells.png \
	    -rd title="ECO 1 on release 1.1, $$(sed -n 's/^eco_cells: *\([0-9]*\) ECO cells/\1/p' $(ECO)/final/eco_cells.log) new cells" \
	    -r eco/flow/eco_image.py

eco-layout-image: $(ECO)/final/ttag.gds
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/layout.png -r flow/layout_image.py

eco-unit-image: $(ECO)/final/ttag.odb
	$(OPENROAD_PYTHON) flow/unit_cells.py $< $(ECO)/final/units.csv > $(ECO)/final/unit_cells.log 2>&1 \
	    || (tail -20 $(ECO)/final/unit_cells.log; exit 1)
	@grep "^unit_cells" $(ECO)/final/unit_cells.log
	klayout -zz -rd rows=$(ECO)/final/units.csv -rd out=doc/units.png -r flow/unit_image.py

eco-ir-maps:
	for net in VDD VSS; do \
	    python3 scripts/ir_map.py $(ECO_SIGNOFF)/ir/$$net.voltage.csv --net $$net --supply 0.7 --limit-pct $(IR_LIMIT_PCT) \
	        --def $(ECO)/final/ttag.def --out doc/ir_$$net.png; \
	done

eco-targets:
	$(MAKE) check-targets FINAL_ODB=$(ECO)/final/ttag.odb FINAL_SPEF=$(ECO)/final/ttag.spef TARGET_LOGS=$(ECO)/targets \
	    SKEW_ARGS="--limit 70 --latest-limit 280"

eco-scan-check:
	$(MAKE) scan-check SCAN_ARGS="--chains $(ECO)/views/scan_chains.tsv --netlist $(ECO)/views/ttag.v"

eco-floorplan: $(ECO)/final/ttag.odb
	status=0; $(OPENROAD_PYTHON) scripts/check_floorplan.py $< $(BUILD)/2_floorplan/ttag.odb > $(ECO)/final/check_floorplan.log 2>&1 \
	    || status=$$?; grep -E "^(PASS|FAIL)" $(ECO)/final/check_floorplan.log; exit $$status

# The patched copies of the four-state, activity and model tests run inside
# the copy, where design.json names the patched RTL.
eco-xcheck: $(ECO)/design.json
	cd $(ECO_SRC) && sh tests/xcheck/run.sh

eco-virus-enables: $(ECO)/design.json
	cd $(ECO_SRC) && python3 tests/activity/check_virus_enables.py

eco-model-test: $(ECO)/design.json
	cd $(ECO_SRC) && python3 -m pytest -q model

# RECORD
# The patch stage's lists of new cells and rerouted nets, copied into the run
# record's folder with a line naming their generator.
eco-record: $(ECO)/2_patch/ttag.odb
	(echo "# generated by eco/flow/patch.tcl (make eco-patch), copied by make eco-record"; cat $(ECO)/2_patch/patched_cells.tsv) \
	    > runs/eco1_cells.tsv
	(echo "# generated by eco/flow/patch.tcl (make eco-patch), copied by make eco-record"; cat $(ECO)/2_patch/rerouted_nets.txt) \
	    > runs/eco1_rerouted_nets.txt

include eco/formal/formal.mk
include eco/bench.mk
