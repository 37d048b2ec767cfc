#!/bin/bash
# Rebuilds every stage to GDS, then runs the whole sign-off and the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "=== $name: FAIL in $((SECONDS - start)) s"
    fi
}

# BUILD
step build make final sram-libs

# SIGN-OFF
# SIGNOFF_ARGS passes --record for a run that renews runs/signoff.csv.
step signoff signoff run signoff/ttag.toml -j "${SIGNOFF_CORES:-8}" --out build/signoff/ttag ${SIGNOFF_ARGS:-}
step targets make check-targets
step floorplan make check-floorplan
step spares make check-spares
step final-timing make final-timing
step timing-agreement make timing-agreement
step timing-agreement-selftest make timing-agreement-selftest
step clock-report make clock-report

# HAND-OFF VIEWS
# The activity view is taken from the sign-off run, so the views follow it.
step views make views

# PICTURES
# The IR maps come from the sign-off run's per-pin voltages.
step ir-maps make ir-maps
step layout-image make layout-image
step unit-image make unit-image
step spare-image make spare-image
step spare-table make spare-table

# PROJECT CHECKS
step xcheck make xcheck
# The chains and the netlist are the hand-off views.
step scan make scan-check SCAN_ARGS="--chains build/ttag/views/scan_chains.tsv --netlist build/ttag/views/ttag.v"
step virus-enables make virus-enables
step formal make formal
step formal-failonce make formal-failonce
step bench-failonce make bench-failonce

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
