#!/usr/bin/env python3
"""Shows from a simulation's activity file that every data SRAM is enabled in every cycle of the virus window.

Builds the bench's workload run with a recording top in Verilator, reads the window from the run's FIGURE lines,
and counts the rising clock edges in the window at which each data SRAM's ce_in is low.
Usage: check_virus_enables.py [--vcd FILE --log FILE]   (given files are read instead of simulating)
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "activity"
KIT_MODEL = "/opt/orfs/flow/platforms/asap7/verilog/fakeram_256x128.v"
NAMES = ["bank 0 low", "bank 0 high", "bank 1 low", "bank 1 high"]


def simulate():
    WORK.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    model = WORK / "fakeram_256x128.v"
    text = pathlib.Path(KIT_MODEL).read_text()
    text = re.sub(r"^\s*specify.*?endspecify", "", text, flags=re.S | re.M)
    text, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != 1:
        sys.exit("FAIL: the kit's fakeram_256x128 model no longer has the expected write line")
    model.write_text(text)
    sources = [str(ROOT / "tests" / "xcheck" / "ICGx1_ASAP7_75t_R.v"), str(model), str(ROOT / "tb" / "models" / "fakeram7_64x28.sv")]
    sources += [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
    sources.append(str(ROOT / "tests" / "activity" / "ttag_activity.sv"))
    build = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
             "--top-module", "ttag_activity", "--Mdir", str(WORK / "obj"), "-o", "activity", *sources]
    subprocess.run(build, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    run = subprocess.run([str(WORK / "obj" / "activity"), "+test=workload", "+period_ns=1.176"], cwd=ROOT,
                         capture_output=True, text=True, timeout=600)
    (WORK / "workload.log").write_text(run.stdout + run.stderr)
    return WORK / "enables.vcd", WORK / "workload.log"


def window(log):
    figures = dict(re.findall(r"^FIGURE (virus_start_ns|virus_end_ns) ([\d.]+)\s*$", log.read_text(), re.M))
    if not re.search(r"^BENCH PASS$", log.read_text(), re.M) or "BENCH FAIL" in log.read_text():
        sys.exit("FAIL: the workload run did not pass")
    if len(figures) != 2:
        sys.exit("FAIL: the workload run printed no virus window")
    return float(figures["virus_start_ns"]), float(figures["virus_end_ns"])


def read_vcd(path):
    """Yields (time in ns, clk, enables) at each rising clock edge."""
    codes, time, values, clock, pending = {}, 0, {}, None, ""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    text = path.read_text()
    header, _, body = text.partition("$enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not match:
        sys.exit("FAIL: no timescale in the activity file")
    scale = int(match[1]) * units[match[2]]
    # The recording top's own signals come first; deeper signals may share their codes.
    for kind, width, code, name in re.findall(r"\$var\s+(\w+)\s+(\d+)\s+(\S+)\s+(\w+)", header):
        codes.setdefault(name, code)
    if "clk" not in codes or "data_enable" not in codes:
        sys.exit("FAIL: the activity file lacks clk or data_enable")
    clk_code, enable_code = codes["clk"], codes["data_enable"]
    tokens = iter(body.split())
    for token in tokens:
        if token[0] == "#" and token[1:].isdigit():
            time = int(token[1:]) * scale
        elif token[0] in "bBrR":
            code = next(tokens)
            if code == enable_code:
                values["data_enable"] = token[1:].rjust(4, "0")
        elif token[0] in "01xzXZ" and token[1:] == clk_code:
            level = token[0]
            if clock == "0" and level == "1":
                yield time, values.get("data_enable")
            clock = level

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", type=pathlib.Path)
    parser.add_argument("--log", type=pathlib.Path)
    args = parser.parse_args()
    vcd, log = (args.vcd, args.log) if args.vcd else simulate()
    start, end = window(log)
    cycles = 0
    idle = [0, 0, 0, 0]
    for time, enables in read_vcd(vcd):
        if start <= time < end:
            cycles += 1
            if enables is None or len(enables) != 4:
                sys.exit(f"FAIL: unknown enables at {time} ns")
            for index in range(4):
                if enables[3 - index] != "1":
                    idle[index] += 1
    if cycles == 0:
        sys.exit("FAIL: no clock edge inside the virus window")
    print(f"virus window {start} to {end} ns, {cycles} cycles")
    for name, count in zip(NAMES, idle):
        print(f"data SRAM {name}: enabled in {cycles - count} of {cycles} cycles ({100.0 * (cycles - count) / cycles:.1f}%)")
    if any(idle):
        print("FAIL: a data SRAM is idle in some cycle of the virus window")
        return 1
    print("PASS: every data SRAM is enabled in every cycle of the virus window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
