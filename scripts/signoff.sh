#!/bin/bash
# Rebuilds the base and ECO 1 to GDS, then runs both sign-offs and the project's own checks.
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

# BASE: RELEASE 1.1 AS IT WAS
step build make final sram-libs

# SIGN-OFF OF THE BASE
# SIGNOFF_ARGS passes --record for a run that renews the records.
step signoff signoff run signoff/ttag.toml -j "${SIGNOFF_CORES:-8}" --out build/signoff/ttag ${SIGNOFF_ARGS:-}
step targets make check-targets
step floorplan make check-floorplan

# ECO 1 ON THE BASE'S FINAL DATABASE
step eco make eco-synth eco-final
step eco-signoff signoff run signoff/ttag_eco1.toml -j "${SIGNOFF_CORES:-8}" --out build/signoff/ttag_eco1 ${SIGNOFF_ARGS:-}

# HAND-OFF VIEWS FROM THE ECO DATABASE
# The activity view is taken from the ECO's sign-off run, so the views follow it.
step views make eco-views

# PICTURES
# The IR maps come from the ECO's sign-off run's per-pin voltages.
step ir-maps make eco-ir-maps
step layout-image make eco-layout-image
step unit-image make eco-unit-image
step eco-image make eco-image

# PROJECT CHECKS ON THE ECO DATABASE AND THE PATCHED SOURCES
step eco-targets make eco-targets
# The chains and the netlist are the ECO's hand-off views.
step eco-scan make eco-scan-check
step eco-floorplan make eco-floorplan
step eco-xcheck make eco-xcheck
step eco-virus-enables make eco-virus-enables
step eco-formal make eco-formal
step eco-formal-unpatched make eco-formal-unpatched
step eco-bench-unpatched make eco-bench-unpatched

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
