#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=build/bench_predictor_hold
kit=/opt/orfs/flow/platforms/asap7/verilog
top_case=tests/cases/ttag_release13.sv
test_args="+test=predictor_hold +seed=13"

fail() {
  echo "FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f $kit/fakeram_256x128.v ] || fail "no kit model $kit/fakeram_256x128.v"
[ -f $top_case ] || fail "$top_case is missing"
grep -q '"predictor_hold"' tb/ttag_tb.sv || fail "the bench has no predictor_hold test"
rm -rf $work
mkdir -p $work

# The kit model ORs each write into the old word. A run-time copy with plain writes is made here.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $kit/fakeram_256x128.v > $work/fakeram_256x128.v
grep -q 'mem\[addr_in\] <= wd_in;' $work/fakeram_256x128.v || fail "the kit model's write was not corrected"

# FILE LISTS
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || fail "no clock period in design.json"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || fail "no bench files in design.json"
main_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "no RTL files in design.json"
[ -n "$main_rtl" ] || fail "design.json names no RTL files"
case_rtl=$(echo "$main_rtl" | sed "s#rtl/ttag\.sv#$top_case#")
echo "$case_rtl" | grep -q "$top_case" || fail "design.json does not name rtl/ttag.sv"

# Verilator with the sign-off bench's options. The C++ is compiled without optimization, since the bench's largest
# file takes over ten minutes at -O1 and the run itself lasts a few seconds.
build() {
  name=$1
  rtl=$2
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $work/$name --cc --main --exe --prefix Vbench --top-module ttag_tb \
    -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    $work/fakeram_256x128.v tb/models/fakeram7_64x28.sv tests/xcheck/ICGx1_ASAP7_75t_R.v $rtl \
    $bench_files > $work/$name.build.log 2>&1 || fail "verilator on the $name RTL, see $work/$name.build.log"
  make -s -C $work/$name -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 OBJCACHE= \
    > $work/$name.compile.log 2>&1 || fail "compiling the $name bench, see $work/$name.compile.log"
  [ -x $work/$name/bench ] || fail "no $name bench was built"
}

# Exit status of the simulation, which a crash or a time-out makes non-zero
run() {
  name=$1
  timeout 300 $work/$name/bench +verilator+seed+1 $test_args +period_ns=$period > $work/$name.log 2>&1
  status=$?
  echo "$name RTL: exit $status, $(grep -c '^ERROR' $work/$name.log) errors, last verdict: $(grep '^BENCH ' $work/$name.log | tail -1)"
  return $status
}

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
