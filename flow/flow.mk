include flow/config.mk

BUILD ?= build/ttag
NUM_THREADS ?= 14
export NUM_THREADS
export FLOW_DIR := $(CURDIR)/flow

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/ttag_func.sdc
SHIFT_SDC := constraints/ttag_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/ttag_common.tcl constraints/ttag_grades.tcl

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON := openroad -no_splash -threads $(NUM_THREADS) -python -exit
STAMP := python3 flow/stamp.py
settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: synth floorplan pdn place scan cts groute route eco final placed-image unit-image layout-image flow-ci check-floorplan sram-libs FORCE
.DELETE_ON_ERROR:
FORCE:

synth: $(BUILD)/1_synth/ttag.v
floorplan: $(BUILD)/2_floorplan/ttag.odb
pdn: $(BUILD)/3_pdn/ttag.odb
place: $(BUILD)/4_place/ttag.odb
scan: $(BUILD)/5_scan/ttag.odb
cts: $(BUILD)/6_cts/ttag.odb
groute: $(BUILD)/7_groute/ttag.odb
route: $(BUILD)/8_route/ttag.odb
eco: $(BUILD)/10_eco/ttag.odb
final: $(BUILD)/final/ttag.gds

# SYNTHESIS
SYNTH_SETTINGS := DESIGN_NAME SYNTH_LIB_FILES SYNTH_DONT_USE SYNTH_DFF_LIB GRADE TIEHI_CELL TIELO_CELL

$(BUILD)/1_synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(SYNTH_SETTINGS))' | $(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/abc_delay.script constraints/ttag_grades.tcl

$(BUILD)/1_synth/ttag.v: $(BUILD)/1_synth/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES='$(RTL_FILES)' yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(@D)/cells.rpt

# FLOORPLAN
FLOORPLAN_SETTINGS := CORE_WIDTH CORE_HEIGHT CORE_MARGIN SITE TAP_CELL MACRO_HALO DATA_CHANNEL TAG_SPACING \
    PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PLAIN_FLOP SCAN_FLOP SPARE_PITCH_X SPARE_PITCH_Y SPARE_REACH

$(BUILD)/2_floorplan/inputs.sha: $(BUILD)/1_synth/ttag.v FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(FLOORPLAN_SETTINGS))' | $(STAMP) $@ $< flow/floorplan.py flow/spares.py flow/session.py

$(BUILD)/2_floorplan/ttag.odb: $(BUILD)/2_floorplan/inputs.sha
	$(OPENROAD_PYTHON) flow/floorplan.py $(BUILD)/1_synth/ttag.v $@ $(@D)/floorplan.rpt > $(@D)/floorplan.log 2>&1 \
	    || (tail -20 $(@D)/floorplan.log; exit 1)
	@cat $(@D)/floorplan.rpt

# POWER GRID
$(BUILD)/3_pdn/inputs.sha: $(BUILD)/2_floorplan/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,SLOW_LIB_FILES)' | $(STAMP) $@ $< flow/pdn.tcl flow/bumps.py flow/load.tcl

$(BUILD)/3_pdn/ttag.odb: $(BUILD)/3_pdn/inputs.sha
	STAGE_INPUT=$(BUILD)/2_floorplan/ttag.odb STAGE_OUTPUT=$(@D)/grid.odb \
	    $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl > /dev/null || (tail -20 $(@D)/pdn.log; exit 1)
	$(OPENROAD_PYTHON) flow/bumps.py $(@D)/grid.odb $@ $(@D)/power_sources.toml > $(@D)/bumps.log 2>&1 \
	    || (tail -20 $(@D)/bumps.log; exit 1)
	@tail -1 $(@D)/bumps.log

# PLACEMENT
PLACE_SETTINGS := GRADE SLOW_LIB_FILES DONT_USE_CELLS PLACE_DENSITY MAX_FANOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

$(BUILD)/4_place/inputs.sha: $(BUILD)/3_pdn/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(PLACE_SETTINGS))' | $(STAMP) $@ $< flow/global_place.tcl flow/load.tcl $(SDC_FILES)

$(BUILD)/4_place/1_global.odb: $(BUILD)/4_place/inputs.sha
	STAGE_INPUT=$(BUILD)/3_pdn/ttag.odb STAGE_OUTPUT=$@ SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl > /dev/null || (tail -20 $(@D)/global_place.log; exit 1)

$(BUILD)/4_place/scan.sha: $(BUILD)/4_place/1_global.odb FORCE
	@echo '$(call settings,PLAIN_FLOP SCAN_FLOP MAX_FANOUT)' | $(STAMP) $@ $< flow/scan_swap.py flow/session.py flow/detail_place.tcl

$(BUILD)/4_place/ttag.odb: $(BUILD)/4_place/scan.sha
	$(OPENROAD_PYTHON) flow/scan_swap.py $(@D)/1_global.odb $(@D)/2_scan.odb > $(@D)/scan_swap.log 2>&1 \
	    || (tail -20 $(@D)/scan_swap.log; exit 1)
	STAGE_INPUT=$(@D)/2_scan.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/detail_place.log flow/detail_place.tcl > /dev/null || (tail -20 $(@D)/detail_place.log; exit 1)
	@cat $(@D)/summary.rpt

# SCAN CHAINS
$(BUILD)/5_scan/inputs.sha: $(BUILD)/4_place/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,SCAN_FLOP SCAN_CHAINS_CLK SCAN_PORT_BUFFER)' | $(STAMP) $@ $< flow/scan_stitch.py flow/session.py

$(BUILD)/5_scan/ttag.odb: $(BUILD)/5_scan/inputs.sha
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(BUILD)/4_place/ttag.odb $@ $(@D) > $(@D)/scan_stitch.log 2>&1 \
	    || (tail -20 $(@D)/scan_stitch.log; exit 1)
	@grep "^scan_stitch" $(@D)/scan_stitch.log

# CLOCK TREE
CTS_SETTINGS := GRADE SLOW_LIB_FILES FAST_LIB_FILES REPAIR_DONT_USE MAX_FANOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
    CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CELL CTS_GATE_FANOUT CTS_GATE_SIZES \
    CTS_FLOP_FANOUT CTS_LEAF_SPAN CTS_FLOP_LEAF_CELLS CTS_SRAM_LEAF_CELLS CTS_TREE_FANOUTS CTS_TAP_PASSES CTS_TAP_MAX_CELLS CTS_MACRO_KEEPOUT CTS_TAP_CELLS CTS_TAP_MAX_CAP CTS_TRUNK_CELL CTS_ROOT_CELL CTS_ARM_OFFSET \
    CTS_SIZE_LATE CTS_SIZE_EARLY CTS_BALANCE_ROUNDS PORT_BUFFER_CELLS PORT_BUFFER_CAP SETUP_MARGIN TNS_END_PERCENT

$(BUILD)/6_cts/inputs.sha: $(BUILD)/5_scan/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(CTS_SETTINGS))' | $(STAMP) $@ $< flow/cts.tcl flow/clock_sizing.tcl flow/load_corners.tcl

$(BUILD)/6_cts/1_tree.odb: $(BUILD)/6_cts/inputs.sha
	STAGE_INPUT=$(BUILD)/5_scan/ttag.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl > $(@D)/cts.out 2>&1 || (tail -20 $(@D)/cts.out; exit 1)
	@grep -E "^(clock gates|leaf loads|balance round)" $(@D)/cts.out

# Scan chains are ordered again by clock leaf once the tree stands.
$(BUILD)/6_cts/reorder.sha: $(BUILD)/6_cts/1_tree.odb FORCE
	@echo '$(call settings,SCAN_FLOP SCAN_CHAINS_CLK)' | $(STAMP) $@ $< flow/scan_reorder.py flow/session.py

$(BUILD)/6_cts/2_reorder.odb: $(BUILD)/6_cts/reorder.sha
	$(OPENROAD_PYTHON) flow/scan_reorder.py $(@D)/1_tree.odb $@ $(@D) > $(@D)/scan_reorder.log 2>&1 \
	    || (tail -20 $(@D)/scan_reorder.log; exit 1)
	@grep "^scan_reorder" $(@D)/scan_reorder.log

$(BUILD)/6_cts/repair.sha: $(BUILD)/6_cts/2_reorder.odb FORCE
	@echo '$(call settings,$(CTS_SETTINGS))' | $(STAMP) $@ $< flow/cts_repair.tcl flow/load_corners.tcl flow/stage_report.tcl $(SDC_FILES)

$(BUILD)/6_cts/ttag.odb: $(BUILD)/6_cts/repair.sha
	STAGE_INPUT=$(@D)/2_reorder.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/cts_repair.log flow/cts_repair.tcl > $(@D)/cts_repair.out 2>&1 || (tail -20 $(@D)/cts_repair.out; exit 1)
	@cat $(@D)/summary.rpt

# GLOBAL ROUTE
$(BUILD)/7_groute/inputs.sha: $(BUILD)/6_cts/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(CTS_SETTINGS))' | $(STAMP) $@ $< flow/global_route.tcl flow/load_tree.tcl flow/load_corners.tcl flow/clock_skew.tcl \
	    flow/stage_report.tcl $(SDC_FILES)

$(BUILD)/7_groute/ttag.odb: $(BUILD)/7_groute/inputs.sha
	STAGE_INPUT=$(BUILD)/6_cts/ttag.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl > $(@D)/global_route.out 2>&1 \
	    || (tail -20 $(@D)/global_route.out; exit 1)
	@cat $(@D)/summary.rpt

# DETAILED ROUTE
$(BUILD)/8_route/inputs.sha: $(BUILD)/7_groute/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER)' \
	    | $(STAMP) $@ $< flow/detail_route.tcl flow/load_corners.tcl

$(BUILD)/8_route/ttag.odb: $(BUILD)/8_route/inputs.sha
	STAGE_INPUT=$(BUILD)/7_groute/ttag.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/detail_route.log flow/detail_route.tcl > $(@D)/detail_route.out 2>&1 \
	    || (tail -20 $(@D)/detail_route.out; exit 1)
	@grep -E "Total wire length|Total number of vias|violations" $(@D)/detail_route.log | tail -3

# ECO ON THE ROUTED DATABASE
# Setup, hold and electrical misses are repaired with extracted parasitics,
# and only the nets of changed cells are routed again. Hold is repaired here
# alone, on the routed clock. The first round resizes the routed tree's leaf
# cells and taps once more before its repair. The second starts from the
# first one's route and leaves the clock alone, so that its hold repair at FF
# reads every clock net routed and extracted.
#
# The router can stop on a pin without an access point (DRT-1231). The ECO
# route takes the wires off the nets known to cause it before it starts, and
# after a stop it is tried once more with the nets of the pins named in the
# log routed again as well. A third attempt adds the pins of a second stop.
ECO_SETTINGS := GRADE SLOW_LIB_FILES FAST_LIB_FILES REPAIR_DONT_USE MAX_FANOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
    ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_FAST_HOLD_MARGIN HOLD_BUFFER_CELLS CTS_GATE_SIZES CTS_FLOP_LEAF_CELLS CTS_SRAM_LEAF_CELLS CTS_TAP_CELLS ECO_SIZE_LATE ECO_SIZE_EARLY ECO_BALANCE_ROUNDS \
    ECO_TRUNK_SIZES ECO_TRUNK_WINDOW ECO_TRUNK_ROOM ECO_TRUNK_SLEW ECO_TRUNK_ROUNDS ECO_TAP_WEAKEST

define eco_round
$(BUILD)/$(1)/extract.sha: $(2) FORCE
	@mkdir -p $$(@D)
	@echo '$$(call settings,GRADE SLOW_LIB_FILES FAST_LIB_FILES)' | $$(STAMP) $$@ $$< flow/extract.tcl flow/load_corners.tcl $$(SDC_FILES)

$(BUILD)/$(1)/routed.spef: $(BUILD)/$(1)/extract.sha
	STAGE_INPUT=$(2) SPEF_OUTPUT=$$@ SDC_FILE=$$(FUNC_SDC) \
	    $$(OPENROAD) -log $$(@D)/extract.log flow/extract.tcl > /dev/null || (tail -20 $$(@D)/extract.log; exit 1)

$(BUILD)/$(1)/inputs.sha: $(2) $(BUILD)/$(1)/routed.spef FORCE
	@echo '$$(call settings,$$(ECO_SETTINGS)) clock=$(3) last=$(4)' \
	    | $$(STAMP) $$@ $$< $(BUILD)/$(1)/routed.spef flow/eco.tcl flow/skew_eco.tcl flow/clock_sizing.tcl flow/way_bits.tcl flow/eco_hold_fast.tcl flow/eco_slow_check.tcl \
	    flow/eco_load.tcl flow/eco_legalize.tcl $$(SDC_FILES)

# Each corner is read in a session of its own: repair at SS, hold repair at FF,
# then SS timing again, which fails the last round if a hold buffer broke setup.
$(BUILD)/$(1)/1_repaired.odb: export ECO_CLOCK = $(3)
$(BUILD)/$(1)/1_repaired.odb: export ECO_LAST = $(4)
$(BUILD)/$(1)/1_repaired.odb: $(BUILD)/$(1)/inputs.sha
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$(@D)/1_slow.odb STAGE_DIR=$$(@D) SPEF_FILE=$$(@D)/routed.spef SDC_FILE=$$(FUNC_SDC) \
	    CORNER_LIB_FILES='$$(SLOW_LIB_FILES)' \
	    $$(OPENROAD) -log $$(@D)/eco.log flow/eco.tcl > $$(@D)/eco.out 2>&1 || (tail -20 $$(@D)/eco.out; exit 1)
	STAGE_INPUT=$$(@D)/1_slow.odb STAGE_OUTPUT=$$@ STAGE_DIR=$$(@D) SPEF_FILE=$$(@D)/routed.spef SDC_FILE=$$(FUNC_SDC) \
	    CORNER_LIB_FILES='$$(FAST_LIB_FILES)' \
	    $$(OPENROAD) -log $$(@D)/eco_hold_fast.log flow/eco_hold_fast.tcl > $$(@D)/eco_hold_fast.out 2>&1 \
	    || (tail -20 $$(@D)/eco_hold_fast.out; exit 1)
	STAGE_INPUT=$$@ STAGE_DIR=$$(@D) SPEF_FILE=$$(@D)/routed.spef SDC_FILE=$$(FUNC_SDC) \
	    CORNER_LIB_FILES='$$(SLOW_LIB_FILES)' \
	    $$(OPENROAD) -log $$(@D)/eco_slow_check.log flow/eco_slow_check.tcl > $$(@D)/eco_slow_check.out 2>&1 \
	    || (tail -20 $$(@D)/eco_slow_check.out; exit 1)
	@grep -h -E "^ECO|^worst slack|^tns" $$(@D)/eco.log $$(@D)/eco_hold_fast.log $$(@D)/eco_slow_check.log

$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/1_repaired.odb FORCE
	@echo '$$(call settings,SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER)' \
	    | $$(STAMP) $$@ $$< flow/eco_route.tcl flow/load_corners.tcl

$(BUILD)/$(1)/ttag.odb: $(BUILD)/$(1)/route.sha
	rm -f $$(@D)/reroute_pins $$(@D)/route_*.log
	for attempt in 1 2 3; do \
	    STAGE_INPUT=$$(@D)/1_repaired.odb STAGE_OUTPUT=$$@ STAGE_DIR=$$(@D) SDC_FILE=$$(FUNC_SDC) \
	        $$(OPENROAD) -log $$(@D)/route_$$$$attempt.log flow/eco_route.tcl > /dev/null && break; \
	    if [ $$$$attempt = 3 ] || ! grep -q 'DRT-1231' $$(@D)/route_$$$$attempt.log; then \
	        tail -20 $$(@D)/route_$$$$attempt.log; exit 1; \
	    fi; \
	    sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        $$(@D)/route_$$$$attempt.log >> $$(@D)/reroute_pins; \
	done
	test -f $$@
	@grep -E "violations =" $$(@D)/route_*.log | tail -1
endef

$(eval $(call eco_round,9_eco,$(BUILD)/8_route/ttag.odb,1,0))
$(eval $(call eco_round,10_eco,$(BUILD)/9_eco/ttag.odb,0,1))

# FILL, HAND-OFF VIEWS AND GDS
$(BUILD)/final/inputs.sha: $(BUILD)/10_eco/ttag.odb FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,GRADE SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY)' \
	    | $(STAMP) $@ $< flow/finish.tcl flow/load_corners.tcl flow/stage_report.tcl flow/clock_skew.tcl $(SDC_FILES)

$(BUILD)/final/ttag.odb: $(BUILD)/final/inputs.sha
	STAGE_INPUT=$(BUILD)/10_eco/ttag.odb STAGE_OUTPUT=$@ STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl > $(@D)/finish.out 2>&1 || (tail -20 $(@D)/finish.out; exit 1)
	@cat $(@D)/summary.rpt

# The technology file finds the LEFs relative to the DEF's folder.
$(BUILD)/final/ttag.gds: $(BUILD)/final/ttag.odb
	python3 /opt/orfs/flow/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --reference-dir $(realpath $(@D))
	GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(realpath $(@D))/ttag.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r /opt/orfs/flow/util/def2stream.py \
	    > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; exit 1)
	@grep -E "ERROR|WARNING" $(@D)/stream.log | head -5 || true

# The placed picture shows the stitched placement before the clock tree.
placed-image: $(BUILD)/5_scan/ttag.odb
	echo 'read_db $<; write_def $(BUILD)/5_scan/ttag.def' | $(OPENROAD) > /dev/null
	klayout -zz -rd design=$(BUILD)/5_scan/ttag.def -rd lefs="$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)" \
	    -rd out=doc/layout_placed.png -r flow/placed_image.py

# The README's picture: standard cells shaded by the unit that owns them.
unit-image: $(BUILD)/final/ttag.odb
	$(OPENROAD_PYTHON) flow/unit_cells.py $< $(BUILD)/final/units.csv > $(BUILD)/final/unit_cells.log 2>&1 \
	    || (tail -20 $(BUILD)/final/unit_cells.log; exit 1)
	@grep "^unit_cells" $(BUILD)/final/unit_cells.log
	klayout -zz -rd rows=$(BUILD)/final/units.csv -rd out=doc/units.png -r flow/unit_image.py

layout-image: $(BUILD)/final/ttag.gds
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/layout.png -r flow/layout_image.py

# CI: THROUGH GLOBAL PLACEMENT
# Functional mode gets every check. Shift mode only has its names checked,
# because the chains are stitched after global placement and its scan paths
# do not exist yet.
flow-ci: $(BUILD)/4_place/1_global.odb
	status=0; STAGE_INPUT=$< SDC_FILE=$(FUNC_SDC) MODE=func \
	    $(OPENROAD) -log $(BUILD)/4_place/ci_func.log flow/ci_checks.tcl > /dev/null || status=$$?; \
	    grep -E "^(PASS|FAIL)" $(BUILD)/4_place/ci_func.log; [ $$status -eq 0 ]
	status=0; STAGE_INPUT=$< SDC_FILE=$(SHIFT_SDC) MODE=shift \
	    $(OPENROAD) -log $(BUILD)/4_place/ci_shift.log flow/ci_checks.tcl > /dev/null || status=$$?; \
	    grep -E "^(PASS|FAIL)" $(BUILD)/4_place/ci_shift.log; [ $$status -eq 0 ]

check-floorplan: $(BUILD)/5_scan/ttag.odb
	status=0; $(OPENROAD_PYTHON) scripts/check_floorplan.py $< $(BUILD)/2_floorplan/ttag.odb > $(BUILD)/5_scan/check_floorplan.log 2>&1 || status=$$?; \
	    grep -E "^(PASS|FAIL)" $(BUILD)/5_scan/check_floorplan.log; exit $$status

# SRAM VIEWS FOR THE IR RUN
SRAM_LIB_DIR := $(BUILD)/sram_lib
sram-libs: $(foreach name,$(MACRO_NAMES),$(SRAM_LIB_DIR)/$(name).lib)

$(SRAM_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/strip_sram_power.py
	@mkdir -p $(@D)
	python3 scripts/strip_sram_power.py $< $@

early: sram-libs
