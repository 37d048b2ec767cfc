# FORMAL PROOF OF THE EVENT COUNTERS
FORMAL_DIR := build/formal

.PHONY: formal formal-failonce

formal:
	formal/run.sh rtl/ttag_counters.sv $(FORMAL_DIR)/counters

# Release 1.1's counters wrap, so the same proof must fail on them with a
# counterexample on the wrap property. This shows the check can see the fault.
formal-failonce:
	formal/run.sh --expect-wrap-failure tests/cases/ttag_counters_release11.sv $(FORMAL_DIR)/counters_release11
