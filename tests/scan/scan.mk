# SCAN CHAIN FLUSH
# The newest scan_chains.tsv under build/ttag is flushed with the ttag.v beside it.
# SCAN_ARGS can name other files (--chains, --netlist) or pick --simulator icarus.
SCAN_ARGS ?=
SCAN_BREAK_CHAIN ?= 9

.PHONY: scan-check scan-check-break

scan-check:
	python3 tests/scan/run_scan_shift.py $(SCAN_ARGS)

# A netlist with two SI connections swapped must fail on that chain alone,
# in the path trace and in the shift run.
scan-check-break:
	@mkdir -p build/scan
	if python3 tests/scan/run_scan_shift.py $(SCAN_ARGS) --break $(SCAN_BREAK_CHAIN) > build/scan/break.log; then \
	    cat build/scan/break.log; echo "scan-check-break: the broken netlist passed"; exit 1; fi
	cat build/scan/break.log
	grep -q "^FAIL chain $(SCAN_BREAK_CHAIN) .*comes from.*shift:" build/scan/break.log
	test $$(grep -c "^FAIL" build/scan/break.log) -eq 1
	test $$(grep -c "^PASS chain" build/scan/break.log) -gt 0
