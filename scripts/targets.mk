# PHYSICAL TARGETS THAT SIGN-OFF DOES NOT MEASURE
CHECK_THREADS ?= 4
TARGET_CHECK := openroad -no_splash -threads $(CHECK_THREADS) -python -exit scripts/check_targets.py
TARGET_LOGS := $(BUILD)/targets
SKEW_ARGS ?=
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
