#!/bin/bash
# Runs the CI steps in order and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "=== $name: FAIL"
    fi
}

# FUNCTION
step function make mutants
step model make model-test
step xcheck make xcheck
step formal make formal
step formal-failonce make formal-failonce
step bench-failonce make bench-failonce
step formal-survivors make formal-survivors

# FLOW THROUGH GLOBAL PLACEMENT
step flow make flow-ci
step place make place
step early make early
step floorplan make check-floorplan
step spares-selftest make check-spares-selftest

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
