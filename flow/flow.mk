include flow/config.mk

BUILD ?= build/ttag
NUM_THREADS ?= 8
export NUM_THREADS
export FLOW_DIR := $(CURDIR)/flow

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/ttag_func.sdc
SHIFT_SDC := constraints/ttag_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/ttag_common.tcl

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON := openroad -no_splash -threads $(NUM_THREADS) -python -exit
STAMP := python3 flow/stamp.py
settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: synth floorplan pdn place flow-ci check-floorplan sram-libs FORCE
.DELETE_ON_ERROR:
FORCE:

synth: $(BUILD)/1_synth/ttag.v
floorplan: $(BUILD)/2_floorplan/ttag.odb
pdn: $(BUILD)/3_pdn/ttag.odb
place: $(BUILD)/4_place/ttag.odb

# SYNTHESIS
SYNTH_SETTINGS := DESIGN_NAME SLOW_LIB_FILES SYNTH_DONT_USE SYNTH_DFF_LIB CLOCK_PERIOD_PS TIEHI_CELL TIELO_CELL

$(BUILD)/1_synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(SYNTH_SETTINGS))' | $(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/abc_delay.script

$(BUILD)/1_synth/ttag.v: $(BUILD)/1_synth/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES='$(RTL_FILES)' yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(@D)/cells.rpt

# FLOORPLAN
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE TAP_CELL MACRO_HALO DATA_CHANNEL TAG_SPACING \
    PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PLAIN_FLOP SCAN_FLOP

$(BUILD)/2_floorplan/inputs.sha: $(BUILD)/1_synth/ttag.v FORCE
	@mkdir -p $(@D)
	@echo '$(call settings,$(FLOORPLAN_SETTINGS))' | $(STAMP) $@ $< flow/floorplan.py flow/session.py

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
PLACE_SETTINGS := SLOW_LIB_FILES DONT_USE_CELLS PLACE_DENSITY MAX_FANOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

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

# CI: THROUGH GLOBAL PLACEMENT
# Functional mode gets every check. Shift mode only has its names checked,
# because OpenSTA leaves registers behind a clock gate with SE held high untimed.
flow-ci: $(BUILD)/4_place/1_global.odb
	STAGE_INPUT=$< SDC_FILE=$(FUNC_SDC) MODE=func \
	    $(OPENROAD) -log $(BUILD)/4_place/ci_func.log flow/ci_checks.tcl > /dev/null; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/4_place/ci_func.log; [ $$status -eq 0 ]
	STAGE_INPUT=$< SDC_FILE=$(SHIFT_SDC) MODE=shift \
	    $(OPENROAD) -log $(BUILD)/4_place/ci_shift.log flow/ci_checks.tcl > /dev/null; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/4_place/ci_shift.log; [ $$status -eq 0 ]

check-floorplan: $(BUILD)/4_place/ttag.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< > $(BUILD)/4_place/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/4_place/check_floorplan.log; exit $$status

# SRAM VIEWS FOR THE IR RUN
SRAM_LIB_DIR := $(BUILD)/sram_lib
sram-libs: $(foreach name,$(MACRO_NAMES),$(SRAM_LIB_DIR)/$(name).lib)

$(SRAM_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/strip_sram_power.py
	@mkdir -p $(@D)
	python3 scripts/strip_sram_power.py $< $@

early: sram-libs
