# The caller sets work and test_args and runs from the project's root.
kit=/opt/orfs/flow/platforms/asap7/verilog

fail() {
  echo "FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f $kit/fakeram_256x128.v ] || fail "no kit model $kit/fakeram_256x128.v"
[ -n "$work" ] && [ -n "$test_args" ] || fail "work and test_args must be set before tests/bench/bench.sh"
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

# Verilator with the sign-off bench's options. The C++ is compiled without optimization, since the bench's largest
# file takes over ten minutes at -O1 and a run itself lasts a few seconds.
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

