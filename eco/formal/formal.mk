# FORMAL CHECK OF THE SATURATING COUNTERS
# The release RTL must fail the wrap property, which shows that the check can
# see the fault the ECO removes.
ECO_FORMAL := $(ECO)/formal

.PHONY: eco-formal eco-formal-unpatched

eco-formal: $(ECO)/design.json
	eco/formal/run.sh $(ECO_SRC)/rtl/ttag_counters.sv $(ECO_FORMAL)/patched

eco-formal-unpatched:
	eco/formal/run.sh --expect-wrap-failure rtl/ttag_counters.sv $(ECO_FORMAL)/unpatched
