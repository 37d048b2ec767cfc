#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=build/bench_failonce
ring_case=tests/cases/ttag_ring_release11.sv
short_sync_case=tests/cases/ttag_ring_short_sync.sv
test_args="+test=ring_reset_update +seed=12"

. tests/bench/bench.sh

# FAILING INPUTS
[ -f $ring_case ] || fail "$ring_case is missing"
[ -f $short_sync_case ] || fail "$short_sync_case is missing"
case_rtl=$(echo "$main_rtl" | sed "s#rtl/ttag_ring\.sv#$ring_case#")
echo "$case_rtl" | grep -q "$ring_case" || fail "design.json does not name rtl/ttag_ring.sv"
short_sync_rtl=$(echo "$main_rtl" | sed "s#rtl/ttag_ring\.sv#$short_sync_case#")

# RELEASE 1.1 RING
# The first case of the test makes an update the first command after a ring reset, so S[1] = 0 clears predictor
# enable and the read-out of S shows the old reset value.
build release11_ring "$case_rtl"
run release11_ring || fail "the run with release 1.1's ring ended abnormally, see $work/release11_ring.log"
grep -q '^BENCH FAIL' $work/release11_ring.log || fail "the test passed with release 1.1's ring"
grep -q '^BENCH PASS' $work/release11_ring.log && fail "the run with release 1.1's ring printed BENCH PASS"
expected='^ERROR ring_reset_update: .*update at edge 3): S read out as 0*, expected 0*2$'
grep -q "$expected" $work/release11_ring.log || fail "release 1.1's ring failed, but without the S[1] reset value message"
grep -m 1 "$expected" $work/release11_ring.log

# SHORT RESET SYNCHRONIZER
# With one flop the ring leaves reset one edge early, so a shift of a 1 at release edge 2 moves S[1] = 1 into
# S[0]. The first error of the run must be that check, in a case that shifts at both release edges. Edge 1 is
# still absorbed, so an error there would point at a different fault.
build short_sync "$short_sync_rtl"
run short_sync || fail "the run with the short synchronizer ended abnormally, see $work/short_sync.log"
grep -q '^BENCH FAIL' $work/short_sync.log || fail "the test passed with the short synchronizer"
grep -q '^BENCH PASS' $work/short_sync.log && fail "the run with the short synchronizer printed BENCH PASS"
expected='^ERROR ring_reset_update: .*: reset case [0-9]* (shifts at release edges 1 and 2, .*): ring_out 1 after release edge 2, expected 0$'
grep -m 1 '^ERROR' $work/short_sync.log | grep -q "$expected" ||
  fail "the short synchronizer failed, but not first on the release edge 2 shift, see $work/short_sync.log"
grep -q 'after release edge 1, expected' $work/short_sync.log && fail "the short synchronizer also let a release edge 1 command act"
grep -m 1 "$expected" $work/short_sync.log

# MAIN RTL
build main "$main_rtl"
run main || fail "the run on rtl/ ended abnormally, see $work/main.log"
grep -q '^BENCH FAIL\|^ERROR' $work/main.log && fail "the test failed on rtl/, see $work/main.log"
[ "$(grep '^BENCH ' $work/main.log | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS on rtl/"

echo "PASS: ring_reset_update fails with release 1.1's ring and with a one-flop ring reset synchronizer, and passes on rtl/"
