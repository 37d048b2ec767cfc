#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=build/bench_predictor_hold
top_case=tests/cases/ttag_release13.sv
test_args="+test=predictor_hold +seed=13"

. tests/bench/bench.sh

# FAILING INPUT
[ -f $top_case ] || fail "$top_case is missing"
grep -q '"predictor_hold"' tb/ttag_tb.sv || fail "the bench has no predictor_hold test"
case_rtl=$(echo "$main_rtl" | sed "s#rtl/ttag\.sv#$top_case#")
echo "$case_rtl" | grep -q "$top_case" || fail "design.json does not name rtl/ttag.sv"

# RELEASE 1.3 TOP
# Release 1.3 writes the entries with the enable at 0. The first hold case trains {1, not confident}, and its
# mispredict in way 2 with the enable at 0 writes way 2, so the lookup to way 1 mispredicts once the enable is 1
# again. That count must be the run's first error.
build release13 "$case_rtl"
run release13 || fail "the run on release 1.3's top ended abnormally, see $work/release13.log"
grep -q '^BENCH FAIL' $work/release13.log || fail "predictor_hold passed on release 1.3's top"
grep -q '^BENCH PASS' $work/release13.log && fail "the run on release 1.3's top printed BENCH PASS"
expected='^ERROR predictor_hold: cycle [0-9]*, [0-9.]* ns: hit in way 2 on {1, not confident} with the enable at 0, lookups after the enable returned to 1: counters gained 0 hits, 1 mispredicts and 0 misses, expected 1, 0 and 0$'
grep -m 1 '^ERROR' $work/release13.log | grep -q "$expected" ||
  fail "release 1.3's top failed, but not first on the kept entry of the first hold case, see $work/release13.log"
grep -m 1 "$expected" $work/release13.log

# MAIN RTL
build main "$main_rtl"
run main || fail "the run on rtl/ ended abnormally, see $work/main.log"
grep -q '^BENCH FAIL\|^ERROR' $work/main.log && fail "predictor_hold failed on rtl/, see $work/main.log"
[ "$(grep '^BENCH ' $work/main.log | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS on rtl/"

echo "PASS: predictor_hold fails on release 1.3's top and passes on rtl/"
