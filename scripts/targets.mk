# PHYSICAL TARGETS THAT SIGN-OFF DOES NOT MEASURE
CHECK_THREADS ?= 4
TARGET_CHECK := openroad -no_splash -threads $(CHECK_THREADS) -python -exit scripts/check_targets.py
TARGET_LOGS := $(BUILD)/targets
# Release 1.3's skew and latest-sink targets
SKEW_ARGS ?= --limit 70 --latest-limit 280
FLOORPLAN_ODB := $(BUILD)/2_floorplan/ttag.odb
FINAL_ODB := $(BUILD)/final/ttag.odb
FINAL_SPEF := $(wildcard $(BUILD)/final/ttag.spef)
export TYPICAL_LIB_FILES := $(call vt_libs,$(call CORNER_LIBS,TT)) $(MACRO_LIB_FILES)

# Each check writes its own log. The PASS and FAIL lines and their details are
# shown, and every check runs before the status is returned.
target_check = $(TARGET_CHECK) $(2) > $(TARGET_LOGS)/$(1).log 2>&1 || status=1; \
    grep -E "^(PASS|FAIL|    )" $(TARGET_LOGS)/$(1).log || status=1;

.PHONY: check-targets check-targets-selftest

check-targets: $(FLOORPLAN_ODB) $(FINAL_ODB)
	@mkdir -p $(TARGET_LOGS)
	@status=0; \
	$(call target_check,outline,outline $(FLOORPLAN_ODB)) \
	$(call target_check,slvt,slvt $(FINAL_ODB)) \
	$(call target_check,skew,skew $(FINAL_ODB) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) $(SKEW_ARGS)) \
	$(foreach mode,func shift,$(foreach corner,SS TT FF, \
	    $(call target_check,clock_slew_$(mode)_$(corner),clock-slew $(FINAL_ODB) --mode $(mode) --corner $(corner) \
	        $(if $(FINAL_SPEF),--spef $(FINAL_SPEF))))) \
	exit $$status

# Each check is shown to fail once on a bad input. The skew case needs a
# database with a clock tree.
check-targets-selftest: $(FLOORPLAN_ODB) $(BUILD)/4_place/ttag.odb
	@mkdir -p $(TARGET_LOGS)
	status=0; $(TARGET_CHECK) selftest $(BUILD)/4_place/ttag.odb $(FLOORPLAN_ODB) \
	    $(if $(wildcard $(BUILD)/6_cts/ttag.odb),--tree $(BUILD)/6_cts/ttag.odb) > $(TARGET_LOGS)/selftest.log 2>&1 || status=$$?; \
	    grep -E "^(PASS|FAIL|    )" $(TARGET_LOGS)/selftest.log; exit $$status

# FINAL TIMING
# One corner and one mode to a session on the final stage's extraction, as
# sign-off reads them. The worst paths go into the run record.
TIMING_DIR := $(BUILD)/final/timing
TIMING_LIBS_SS = $(SLOW_LIB_FILES)
TIMING_LIBS_TT = $(TYPICAL_LIB_FILES)
TIMING_LIBS_FF = $(FAST_LIB_FILES)
TIMING_TOLERANCE ?= 2.0

final_timing = STAGE_INPUT=$(BUILD)/final/ttag.odb STAGE_DIR=$(TIMING_DIR) SPEF_FILE=$(BUILD)/final/ttag.spef \
    SDC_FILE=constraints/ttag_$(2).sdc CORNER=$(1) MODE=$(2) CORNER_LIB_FILES='$(TIMING_LIBS_$(1))' \
    $(OPENROAD) -log $(TIMING_DIR)/$(1)_$(2).log flow/final_timing.tcl > /dev/null || status=1;

.PHONY: final-timing final-timing-selftest timing-agreement timing-agreement-selftest

final-timing: $(BUILD)/final/ttag.odb
	@mkdir -p $(TIMING_DIR)
	@status=0; $(foreach corner,SS TT FF,$(foreach mode,func shift,$(call final_timing,$(corner),$(mode)))) \
	    cat $(TIMING_DIR)/paths_*.txt $(TIMING_DIR)/scan_en_*.txt; \
	    grep -h -E "^(PASS|FAIL|    )" $(TIMING_DIR)/*_shift.log; exit $$status

# The scan enable check must fail at FF in shift with the hold check from
# scan_en to the ring_clk chain cut, as it was before the chain's own timing.
final-timing-selftest: $(BUILD)/final/ttag.odb
	@mkdir -p $(TIMING_DIR)/selftest
	@status=0; SCAN_EN_HOLD_CUT=1 STAGE_INPUT=$(BUILD)/final/ttag.odb STAGE_DIR=$(TIMING_DIR)/selftest \
	    SPEF_FILE=$(BUILD)/final/ttag.spef SDC_FILE=$(SHIFT_SDC) CORNER=FF MODE=shift CORNER_LIB_FILES='$(TIMING_LIBS_FF)' \
	    $(OPENROAD) -log $(TIMING_DIR)/selftest/FF_shift.log flow/final_timing.tcl > /dev/null || status=$$?; \
	    grep -h -E "^(PASS|FAIL|    )" $(TIMING_DIR)/selftest/FF_shift.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL scan_en at FF: 106 checks missing" $(TIMING_DIR)/selftest/FF_shift.log; then \
	        echo "PASS final-timing self-test: the check fails with the hold cut"; \
	    else echo "FAIL final-timing self-test: the check did not fail with the hold cut"; exit 1; fi

# The flow's own worst FF hold must agree with sign-off's within 2 ps.
timing-agreement:
	python3 scripts/timing_agreement.py $(TIMING_DIR) $(SIGNOFF_OUT)/report.json --tolerance $(TIMING_TOLERANCE)

timing-agreement-selftest:
	python3 scripts/timing_agreement.py $(TIMING_DIR) $(SIGNOFF_OUT)/report.json --tolerance $(TIMING_TOLERANCE) --selftest

# CLOCK TREE REPORT AND BALANCE TRIAL
# Arrivals at every trunk buffer and tap of the final database, on its
# extraction (flow/clock_report.tcl). The trial runs the first ECO round's
# clock balance on the routed database and the extraction that round reads,
# and reports the tree before and after it; it saves nothing.
CLOCK_REPORT_DB ?= $(FINAL_ODB)
CLOCK_REPORT_SPEF ?= $(BUILD)/final/ttag.spef
BALANCE_TRIAL_DB ?= $(BUILD)/8_route/ttag.odb
BALANCE_TRIAL_SPEF ?= $(BUILD)/9_eco/routed.spef
CLOCK_REPORT_RUN = mkdir -p $(TARGET_LOGS); STAGE_INPUT=$(1) SPEF_FILE=$(2) REPORT_FILE=$(TARGET_LOGS)/$(3).txt BALANCE_TRIAL=$(4) \
    SDC_FILE=$(FUNC_SDC) CORNER_LIB_FILES='$(SLOW_LIB_FILES)' $(OPENROAD) -log $(TARGET_LOGS)/$(3).log flow/clock_report.tcl \
    > /dev/null || (tail -20 $(TARGET_LOGS)/$(3).log; exit 1); grep -E "clk sinks" $(TARGET_LOGS)/$(3).log

.PHONY: clock-report balance-trial

clock-report:
	@$(call CLOCK_REPORT_RUN,$(CLOCK_REPORT_DB),$(CLOCK_REPORT_SPEF),clock_report,0)

balance-trial:
	@$(call CLOCK_REPORT_RUN,$(BALANCE_TRIAL_DB),$(BALANCE_TRIAL_SPEF),balance_trial,1)

# PATH CLASSES
# The worst path of each class of the specification's timing budget, at SS in
# functional mode, split into cell, wire and SRAM delay, and the check that
# each of the stage's 50 worst setup endpoints falls in some class
# (flow/path_classes.tcl, scripts/path_classes.py). The defaults read the
# final database on its extraction with the tree's clocks. For a stage before
# routing, set PATH_CLASSES_SPEF empty (placement parasitics, clock wires on
# M5), and PATH_CLASSES_TREE empty before the tree is built.
PATH_CLASSES_DB ?= $(FINAL_ODB)
PATH_CLASSES_SPEF ?= $(BUILD)/final/ttag.spef
PATH_CLASSES_TREE ?= 1
PATH_CLASSES_DIR ?= $(TARGET_LOGS)/path_classes
PATH_CLASSES_THREADS ?= 4
PATH_CLASSES_DROP_TEST := replay_to_way
path_classes_run = rm -rf $(1); mkdir -p $(1); STAGE_INPUT=$(PATH_CLASSES_DB) NUM_THREADS=$(PATH_CLASSES_THREADS) \
    $(if $(PATH_CLASSES_SPEF),SPEF_FILE=$(PATH_CLASSES_SPEF)) $(if $(PATH_CLASSES_TREE),TREE_BUILT=1) \
    SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(1) $(2) openroad -no_init -no_splash -threads $(PATH_CLASSES_THREADS) -exit \
    -log $(1)/run.log flow/path_classes.tcl > /dev/null || { tail -20 $(1)/run.log; echo "FAIL path classes: the session stopped"; exit 1; }

.PHONY: path-classes path-classes-selftest

path-classes: $(PATH_CLASSES_DB)
	@$(call path_classes_run,$(PATH_CLASSES_DIR))
	@python3 scripts/path_classes.py $(PATH_CLASSES_DIR) | tee $(PATH_CLASSES_DIR)/classes.txt; exit $${PIPESTATUS[0]}

# The coverage must pass on the database and fail once the replay read
# pointer's class, which holds the worst way bit paths, is left out.
path-classes-selftest: path-classes
	@$(call path_classes_run,$(PATH_CLASSES_DIR)_drop,CLASS_DROP=$(PATH_CLASSES_DROP_TEST))
	@status=0; python3 scripts/path_classes.py $(PATH_CLASSES_DIR)_drop > $(PATH_CLASSES_DIR)_drop/classes.txt || status=$$?; \
	    grep "class coverage" $(PATH_CLASSES_DIR)_drop/classes.txt; \
	    if [ $$status != 1 ] || ! grep -q "^FAIL class coverage: .* fall in no class" $(PATH_CLASSES_DIR)_drop/classes.txt; then \
	        echo "FAIL path-classes-selftest: leaving out $(PATH_CLASSES_DROP_TEST) did not fail the coverage"; exit 1; fi; \
	    echo "PASS path-classes-selftest: the coverage passes with every class and fails without $(PATH_CLASSES_DROP_TEST)"
