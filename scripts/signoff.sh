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

# CHECKS THAT READ NO LAYOUT
# The four-state, activity, formal and failing-input checks simulate or prove
# the RTL alone. They run beside the build, at a lower priority, because
# synthesis and several flow steps leave most cores idle, and their verdicts
# are counted at the end.
mkdir -p build
rtl_log=build/signoff_rtl_checks.log
rtl_checks() {
    step xcheck make xcheck
    step virus-enables make virus-enables
    step formal make formal
    step formal-failonce make formal-failonce
    step bench-failonce make bench-failonce
    step formal-survivors make formal-survivors
}
nice -n 10 bash -c "$(declare -f step rtl_checks); passed=0; failed=0; names=(); rtl_checks" > $rtl_log 2>&1 &
rtl_pid=$!

# BUILD
# One layout, built for the 1000 MHz grade
step build make final sram-libs grade-designs

# SIGN-OFF OF BOTH GRADES
# SIGNOFF_ARGS passes --record for a run that renews runs/signoff.csv.
step signoff-1ghz signoff run signoff/ttag_1ghz.toml -j "${SIGNOFF_CORES:-8}" --out build/signoff/ttag_1ghz ${SIGNOFF_ARGS:-}
step signoff signoff run signoff/ttag.toml -j "${SIGNOFF_CORES:-8}" --out build/signoff/ttag ${SIGNOFF_ARGS:-}

# PROJECT CHECKS OF THE LAYOUT
step targets make check-targets
step floorplan make check-floorplan
step spares make check-spares
step final-timing make final-timing
step final-timing-selftest make final-timing-selftest
step timing-agreement make timing-agreement
step timing-agreement-selftest make timing-agreement-selftest
step clock-report make clock-report

# HAND-OFF VIEWS
# The activity view is taken from the 1000 MHz sign-off run, so the views follow it.
step views make views
step views-selftest make views-selftest
step scan make scan-check SCAN_ARGS="--chains build/ttag/views/scan_chains.tsv --netlist build/ttag/views/ttag.v"

# PICTURES
# The IR maps come from each grade's sign-off run's per-pin voltages.
step ir-maps make ir-maps
step layout-image make layout-image
step unit-image make unit-image
step spare-image make spare-image
step spare-table make spare-table

# The layout-free checks' verdicts
wait $rtl_pid
cat $rtl_log
for name in $(sed -n 's/^=== \([^:]*\): PASS in [0-9]* s$/\1/p' $rtl_log); do
    passed=$((passed + 1))
done
for name in $(sed -n 's/^=== \([^:]*\): FAIL in [0-9]* s$/\1/p' $rtl_log); do
    failed=$((failed + 1))
    names+=("$name")
done
if [ "$(grep -cE '^=== [^:]*: (PASS|FAIL) in' $rtl_log)" -ne 6 ]; then
    failed=$((failed + 1))
    names+=("layout-free checks ended early")
fi

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
