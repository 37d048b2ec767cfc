# HAND-OFF VIEWS
# The views are read from the final database as it stands. No stage is rebuilt
# from here, so run the flow to the final stage first. The power-virus
# activity comes from one whole sign-off run on that database, by default the
# run of the 1000 MHz grade that the layout is built for.
VIEWS_SOURCE ?= $(BUILD)/final/ttag.odb
VIEWS_GDS ?= $(patsubst %.odb,%.gds,$(VIEWS_SOURCE))
VIEWS_SCAN_CHAINS ?= $(BUILD)/6_cts/scan_chains.tsv
VIEWS_SIGNOFF ?= build/signoff/ttag_1ghz
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_GRADES := 1000 850
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

VIEWS_LIBS_SS := $(SLOW_LIB_FILES)
VIEWS_LIBS_TT := $(call vt_libs,$(call CORNER_LIBS,TT)) $(MACRO_LIB_FILES)
VIEWS_LIBS_FF := $(FAST_LIB_FILES)

VIEWS_RUN := $(VIEWS_DIR)/run
VIEWS_OPENROAD := NUM_THREADS=$(VIEWS_THREADS) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) \
    openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,ttag.odb ttag.gds ttag.lef ttag.v ttag_power.v scan_chains.tsv ttag_virus_activity.tcl \
    $(foreach corner,$(VIEWS_CORNERS),ttag_$(corner).spef) \
    $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),ttag_$(grade)_$(mode).sdc)) \
    $(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),ttag_$(grade)_$(corner).lib)))

# READ-BACK CHECK
# The GDS part of the check runs in the Python that has KLayout's module. A
# check that stops before its verdict line fails. The arguments are the views
# folder and the log.
views_check_run = KLAYOUT_PYTHON=$${PYTHON_EXE:-python3} openroad -no_init -no_splash -threads 1 -python -exit \
    flow/check_views.py $(VIEWS_SOURCE) $(1) $(VIEWS_SIGNOFF) $(VIEWS_GRADES) > $(2) 2>&1
VIEWS_CHECK = mkdir -p $(VIEWS_RUN); status=0; $(call views_check_run,$(VIEWS_DIR),$(VIEWS_RUN)/check.log) || status=$$?; \
    grep -E "^(PASS|FAIL)" $(VIEWS_RUN)/check.log || true; \
    grep -qE "^(PASS|FAIL) views:" $(VIEWS_RUN)/check.log || { echo "FAIL views: the check stopped, see $(VIEWS_RUN)/check.log"; exit 1; }; \
    exit $$status

.PHONY: views views-check views-source views-selftest

views: $(VIEWS_FILES)
	@$(VIEWS_CHECK)

views-check:
	@$(VIEWS_CHECK)

# STAMPS
# Each stamp covers the content of its sources, so the views follow a change
# of the database and never its date alone. The grade is part of the settings
# of every view that depends on it.
views-source:
	@test -f $(VIEWS_SOURCE) || (echo "views: $(VIEWS_SOURCE) is missing, run the flow to the final stage first"; exit 1)
	@mkdir -p $(VIEWS_RUN)

$(VIEWS_RUN)/source.sha: views-source
	@echo | $(STAMP) $@ $(VIEWS_SOURCE)

$(VIEWS_RUN)/lef.sha: views-source
	@echo | $(STAMP) $@ $(VIEWS_SOURCE) flow/views_lef.py

$(VIEWS_RUN)/layout.sha: views-source
	@echo '$(call settings,VIEWS_SOURCE)' | $(STAMP) $@ $(VIEWS_SOURCE) flow/views_layout.tcl

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RUN)/spef_$(corner).sha): $(VIEWS_RUN)/spef_%.sha: views-source
	@echo '$(call settings,VIEWS_SOURCE VIEWS_LIBS_$*)' | $(STAMP) $@ $(VIEWS_SOURCE) flow/views.tcl

# The GDS is streamed by the final stage. One older than the database is stale.
$(VIEWS_RUN)/gds.sha: views-source
	@test $(VIEWS_GDS) -nt $(VIEWS_SOURCE) || (echo "views: $(VIEWS_GDS) is missing or older than $(VIEWS_SOURCE)"; exit 1)
	@echo | $(STAMP) $@ $(VIEWS_GDS)

$(VIEWS_RUN)/scan.sha: views-source
	@test -f $(VIEWS_SCAN_CHAINS) || (echo "views: $(VIEWS_SCAN_CHAINS) is missing, run the clock tree stage first"; exit 1)
	@echo | $(STAMP) $@ $(VIEWS_SCAN_CHAINS) flow/views_chains.py

# The activity can only come from sign-off's own workload run, so that run
# must have judged this database.
$(VIEWS_RUN)/activity.sha: views-source
	@test -f $(VIEWS_SIGNOFF)/activity/activity.tcl || (echo "views: $(VIEWS_SIGNOFF)/activity/activity.tcl is missing," \
	    "run the whole sign-off (make signoff) on $(VIEWS_SOURCE) first"; exit 1)
	@echo | $(STAMP) $@ $(VIEWS_SOURCE) $(VIEWS_SIGNOFF)/report.json $(VIEWS_SIGNOFF)/activity/activity.tcl \
	    $(VIEWS_SIGNOFF)/activity/run.log flow/views_activity.py

# DATABASE, LAYOUT, ABSTRACT AND NETLISTS
$(VIEWS_DIR)/ttag.odb: $(VIEWS_RUN)/source.sha
	cp $(VIEWS_SOURCE) $@

$(VIEWS_DIR)/ttag.gds: $(VIEWS_RUN)/gds.sha
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/ttag.lef: $(VIEWS_RUN)/lef.sha
	openroad -no_init -no_splash -threads 1 -python -exit flow/views_lef.py $(VIEWS_SOURCE) $@ > $(VIEWS_RUN)/lef.log 2>&1 \
	    || (tail -20 $(VIEWS_RUN)/lef.log; exit 1)
	@grep "^views_lef" $(VIEWS_RUN)/lef.log

$(VIEWS_DIR)/ttag.v $(VIEWS_DIR)/ttag_power.v &: $(VIEWS_RUN)/layout.sha
	$(VIEWS_OPENROAD) -log $(VIEWS_RUN)/layout.log flow/views_layout.tcl > /dev/null || (tail -20 $(VIEWS_RUN)/layout.log; exit 1)

$(VIEWS_DIR)/scan_chains.tsv: $(VIEWS_RUN)/scan.sha
	python3 flow/views_chains.py $(VIEWS_SCAN_CHAINS) $@

$(VIEWS_DIR)/ttag_virus_activity.tcl: $(VIEWS_RUN)/activity.sha
	python3 flow/views_activity.py $(VIEWS_SIGNOFF) $(VIEWS_SOURCE) $@

# PARASITICS
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ttag_$(corner).spef): $(VIEWS_DIR)/ttag_%.spef: $(VIEWS_RUN)/spef_%.sha
	CORNER=$* CORNER_LIB_FILES='$(VIEWS_LIBS_$*)' SPEF_OUTPUT=$@ \
	    $(VIEWS_OPENROAD) -log $(VIEWS_RUN)/spef_$*.log flow/views.tcl > /dev/null || (tail -20 $(VIEWS_RUN)/spef_$*.log; exit 1)

# TIMING MODELS
# The copy of the constraints drops set_driving_cell, which write_timing_model
# would count into every arc. The test fails if the command has moved.
$(VIEWS_RUN)/model_sdc/ttag_func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	grep -q "^set_driving_cell" constraints/ttag_common.tcl
	cp $(FUNC_SDC) constraints/ttag_grades.tcl $(@D)
	sed "/^set_driving_cell/d" constraints/ttag_common.tcl > $(@D)/ttag_common.tcl
	! grep -q "set_driving_cell" $@ $(@D)/ttag_common.tcl $(@D)/ttag_grades.tcl

# One session a model, because with several corners loaded every model gets
# the slow clock-to-output. Arguments are the grade and the corner.
define views_model
$(VIEWS_RUN)/model_$(1)_$(2).sha: views-source $(VIEWS_DIR)/ttag_$(2).spef
	@echo '$$(call settings,VIEWS_SOURCE VIEWS_LIBS_$(2)) GRADE=$(1)' | $$(STAMP) $$@ $$(VIEWS_SOURCE) $(VIEWS_DIR)/ttag_$(2).spef \
	    flow/views.tcl flow/views_liberty.py $$(SDC_FILES)

$(VIEWS_DIR)/ttag_$(1)_$(2).lib: $(VIEWS_RUN)/model_$(1)_$(2).sha $(VIEWS_RUN)/model_sdc/ttag_func.sdc
	GRADE=$(1) CORNER=$(2) CORNER_LIB_FILES='$$(VIEWS_LIBS_$(2))' SPEF_FILE=$(VIEWS_DIR)/ttag_$(2).spef \
	    SDC_FILE=$(VIEWS_RUN)/model_sdc/ttag_func.sdc MODEL_OUTPUT=$(VIEWS_RUN)/model_$(1)_$(2).lib \
	    $$(VIEWS_OPENROAD) -log $(VIEWS_RUN)/model_$(1)_$(2).log flow/views.tcl > /dev/null \
	    || (tail -20 $(VIEWS_RUN)/model_$(1)_$(2).log; exit 1)
	python3 flow/views_liberty.py $(VIEWS_RUN)/model_$(1)_$(2).lib $$@ $(1) $(2)
endef
$(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(grade),$(corner)))))

# CONSTRAINTS AS READ
# Arguments are the grade and the mode.
define views_sdc
$(VIEWS_RUN)/sdc_$(1)_$(2).sha: views-source $(VIEWS_DIR)/ttag_SS.spef
	@echo '$$(call settings,VIEWS_SOURCE SLOW_LIB_FILES) GRADE=$(1)' | $$(STAMP) $$@ $$(VIEWS_SOURCE) $(VIEWS_DIR)/ttag_SS.spef \
	    flow/views_sdc.tcl $$(SDC_FILES)

$(VIEWS_DIR)/ttag_$(1)_$(2).sdc: $(VIEWS_RUN)/sdc_$(1)_$(2).sha
	GRADE=$(1) SDC_FILE=constraints/ttag_$(2).sdc SDC_OUTPUT=$$@ SLOW_SPEF=$(VIEWS_DIR)/ttag_SS.spef \
	    $$(VIEWS_OPENROAD) -log $(VIEWS_RUN)/sdc_$(1)_$(2).log flow/views_sdc.tcl > /dev/null \
	    || (tail -20 $(VIEWS_RUN)/sdc_$(1)_$(2).log; exit 1)
endef
$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(grade),$(mode)))))

# SELF-TEST OF THE CROSS-CORNER COMPARISON
# The check must pass on the views, and on a copy whose SS and FF models of
# one grade have traded places it must reach its verdict with that grade's
# cross-corner item failing and the other grade's passing.
VIEWS_SELFTEST := $(BUILD)/views_selftest
VIEWS_SELFTEST_GRADE := $(firstword $(VIEWS_GRADES))

views-selftest: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_RUN)
	@status=0; $(call views_check_run,$(VIEWS_DIR),$(VIEWS_RUN)/check.log) || status=$$?; \
	    grep -E "^(PASS|FAIL) (liberty [0-9]+ across corners|views):" $(VIEWS_RUN)/check.log || true; \
	    if [ $$status != 0 ] || ! grep -q "^PASS views:" $(VIEWS_RUN)/check.log; then \
	        echo "FAIL views-selftest: the check does not pass on $(VIEWS_DIR), see $(VIEWS_RUN)/check.log"; exit 1; fi
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	cp $(VIEWS_FILES) $(VIEWS_SELFTEST)
	mv $(VIEWS_SELFTEST)/ttag_$(VIEWS_SELFTEST_GRADE)_SS.lib $(VIEWS_SELFTEST)/swap.lib
	mv $(VIEWS_SELFTEST)/ttag_$(VIEWS_SELFTEST_GRADE)_FF.lib $(VIEWS_SELFTEST)/ttag_$(VIEWS_SELFTEST_GRADE)_SS.lib
	mv $(VIEWS_SELFTEST)/swap.lib $(VIEWS_SELFTEST)/ttag_$(VIEWS_SELFTEST_GRADE)_FF.lib
	@status=0; $(call views_check_run,$(VIEWS_SELFTEST),$(VIEWS_SELFTEST)/check.log) || status=$$?; \
	    grep -E "^(PASS|FAIL) (liberty [0-9]+ across corners|views):" $(VIEWS_SELFTEST)/check.log || true; \
	    log=$(VIEWS_SELFTEST)/check.log; grade=$(VIEWS_SELFTEST_GRADE); \
	    if [ $$status != 1 ] || ! grep -q "^FAIL views:" $$log; then \
	        echo "FAIL views-selftest: the check on the swapped copy exited $$status with no FAIL verdict, see $$log"; exit 1; fi; \
	    if ! grep "^FAIL liberty $$grade across corners:" $$log | grep -v "could not be checked" > /dev/null; then \
	        echo "FAIL views-selftest: the cross-corner comparison did not catch SS and FF of grade $$grade swapped, see $$log"; exit 1; fi; \
	    for other in $(filter-out $(VIEWS_SELFTEST_GRADE),$(VIEWS_GRADES)); do \
	        grep -q "^PASS liberty $$other across corners:" $$log \
	            || { echo "FAIL views-selftest: grade $$other failed its cross-corner comparison on the copy, see $$log"; exit 1; }; \
	    done; \
	    echo "PASS views-selftest: the check passes on $(VIEWS_DIR) and fails on grade $$grade's SS and FF models swapped"
