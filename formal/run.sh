#!/bin/bash
set -uo pipefail

expect_failure=0
if [ "${1:-}" = "--expect-wrap-failure" ]; then
    expect_failure=1
    shift
fi
if [ $# -ne 2 ]; then
    echo "usage: $0 [--expect-wrap-failure] COUNTERS_RTL WORK_DIR" >&2
    exit 1
fi
counters_rtl=$1
work=$2
formal_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$formal_dir")

# Three counters with seven assertions and three covers each, and one shared
# cover. A parser that drops a property would otherwise leave a smaller proof
# that passes.
expected_asserts=21
expected_covers=10

# TOOLS AND INPUTS
for tool in sby yosys yosys-smtbmc yosys-witness z3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool is not on PATH" >&2
        exit 1
    fi
done

# The synchronizer always comes from rtl/, also for a case under tests/cases.
sync_rtl=$root/rtl/ttag_sync.sv
for file in "$counters_rtl" "$sync_rtl"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file not found" >&2
        exit 1
    fi
done

# STAGING
# The configuration names its sources without a folder, so the RTL under check
# is copied beside it and one configuration serves both the main RTL and the
# failing case.
rm -rf "$work"
mkdir -p "$work"
cp "$formal_dir/ttag_counters.sby" "$formal_dir/ttag_counters_properties.sv" "$work/"
cp "$counters_rtl" "$work/ttag_counters.sv"
cp "$sync_rtl" "$work/ttag_sync.sv"

if [ $expect_failure -eq 1 ]; then
    tasks=prove
else
    tasks="prove cover"
fi

# PROOF
cd "$work"
echo "checking $counters_rtl (tasks: $tasks)"
timeout --kill-after=10 150 sby -f -j 2 ttag_counters.sby $tasks > sby.log 2>&1
sby_status=$?
grep -E "summary: (Elapsed clock|engine_0|successful|counterexample|  failed|  reached|  unreached)|induction in step|Temporal induction|DONE|ERROR" sby.log

# PROPERTY TABLE
sby --status --statusfmt csv --latest ttag_counters_prove > status.csv 2> /dev/null
grep -E '^[0-9.]+,' status.csv | awk -F, '{ printf "%-8s %-58s %-7s %s\n", $2, $5, $8, $10 }' | sed 's/ttag_counters\.\\properties\.//'

count_rows() {
    grep -E '^[0-9.]+,' status.csv | awk -F, -v task="$1" -v kind="$2" -v status="$3" \
        '$2 == task && $7 == kind && $8 == status { n++ } END { print n + 0 }'
}

# RESULT
if [ $expect_failure -eq 1 ]; then
    wrap_failures=$(grep -E '^[0-9.]+,' status.csv | awk -F, '$2 == "prove" && $7 == "ASSERT" && $8 == "FAIL" && $5 ~ /\.wrap$/ && $9 != "" { n++ } END { print n + 0 }')
    trace=ttag_counters_prove/engine_0/trace.yw
    if [ $sby_status -ne 2 ] || [ "$wrap_failures" -eq 0 ] || [ ! -s "$trace" ]; then
        echo "FAIL: expected a counterexample on the wrap property (sby status $sby_status, wrap failures $wrap_failures)"
        exit 1
    fi
    echo "counterexample on $trace:"
    yosys-witness display "$trace" | grep -E '#[0-9]+ (rst|hit_increment|mispredict_increment|miss_increment|hit_count|mispredict_count|miss_count)\['
    echo "PASS: the wrap property fails with a counterexample, as expected"
    exit 0
fi

assert_pass=$(count_rows prove ASSERT PASS)
cover_pass=$(count_rows cover COVER PASS)
if [ $sby_status -ne 0 ] || [ "$assert_pass" -ne $expected_asserts ] || [ "$cover_pass" -ne $expected_covers ]; then
    echo "FAIL: sby status $sby_status, $assert_pass of $expected_asserts assertions proved, $cover_pass of $expected_covers covers reached"
    exit 1
fi
echo "PASS: $assert_pass assertions proved by induction, $cover_pass covers reached"
