# SPARE CELLS
SPARE_CHECK := $(OPENROAD_PYTHON) scripts/check_spares.py
SPARE_LOGS := $(BUILD)/spares
FLOORPLAN_ODB ?= $(BUILD)/2_floorplan/ttag.odb
FINAL_ODB ?= $(BUILD)/final/ttag.odb
PLACED_ODB ?= $(BUILD)/4_place/ttag.odb
SPARE_IMAGE ?= doc/spares.png
SPARE_TABLE ?= doc/spare_groups.rst

.PHONY: check-spares check-spares-selftest spare-image spare-table

check-spares: $(FLOORPLAN_ODB) $(FINAL_ODB)
	@mkdir -p $(SPARE_LOGS)
	status=0; $(SPARE_CHECK) $(FLOORPLAN_ODB) $(FINAL_ODB) > $(SPARE_LOGS)/check.log 2>&1 || status=$$?; \
	    grep -E "^(PASS|FAIL|    )" $(SPARE_LOGS)/check.log; exit $$status

# Placement is the last stage that CI builds, so the bad copies are made from it.
check-spares-selftest: $(FLOORPLAN_ODB) $(PLACED_ODB)
	@mkdir -p $(SPARE_LOGS)
	status=0; $(SPARE_CHECK) --selftest $(FLOORPLAN_ODB) $(PLACED_ODB) > $(SPARE_LOGS)/selftest.log 2>&1 || status=$$?; \
	    grep -E "^(PASS|FAIL|    )" $(SPARE_LOGS)/selftest.log; exit $$status

spare-image: $(FINAL_ODB)
	@mkdir -p $(SPARE_LOGS)
	$(OPENROAD_PYTHON) flow/spare_cells.py $< $(SPARE_LOGS)/cells.csv > $(SPARE_LOGS)/spare_cells.log 2>&1 \
	    || (tail -20 $(SPARE_LOGS)/spare_cells.log; exit 1)
	@grep "^spare_cells" $(SPARE_LOGS)/spare_cells.log
	klayout -zz -rd rows=$(SPARE_LOGS)/cells.csv -rd source=$< -rd out=$(SPARE_IMAGE) -r flow/spare_image.py

spare-table: $(FLOORPLAN_ODB)
	@mkdir -p $(SPARE_LOGS)
	$(OPENROAD_PYTHON) scripts/spare_table.py $< $(SPARE_TABLE) > $(SPARE_LOGS)/spare_table.log 2>&1 \
	    || (tail -20 $(SPARE_LOGS)/spare_table.log; exit 1)
	@grep "^spare_table" $(SPARE_LOGS)/spare_table.log
