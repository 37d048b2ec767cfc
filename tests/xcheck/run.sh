#!/bin/sh
# Four-state simulation of the RTL in which no control output may be unknown after reset and the tag clear.
# Usage: tests/xcheck/run.sh [--unknown-reset]   (the option holds rst_n at X, and the check must then fail)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/xcheck
mkdir -p $work
kit=/opt/orfs/flow/platforms/asap7/verilog

# Icarus cannot parse the kit model's edge-sensitive specify path, and the model ORs each write into the old word.
# A run-time copy without the specify block and with plain writes is made here.
sed -e '/^ *specify/,/^ *endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  $kit/fakeram_256x128.v > $work/fakeram_256x128.v
grep -q 'mem\[addr_in\] <= wd_in;' $work/fakeram_256x128.v

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gsupported-assertions -s ttag_xcheck_tb -o $work/xcheck.vvp \
  tests/xcheck/ICGx1_ASAP7_75t_R.v $work/fakeram_256x128.v tb/models/fakeram7_64x28.sv $files tests/xcheck/ttag_xcheck_tb.sv

plusargs=""
if [ "$1" = "--unknown-reset" ]; then
  plusargs="+unknown_reset"
fi
vvp -n $work/xcheck.vvp $plusargs | tee $work/xcheck.log
! grep -q "XCHECK FAIL" $work/xcheck.log
grep -qx "XCHECK PASS" $work/xcheck.log
