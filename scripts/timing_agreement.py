#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

LINE = re.compile(r"^(SS|TT|FF) (func|shift) (setup|hold) (-?[0-9.]+) ps, (\S+) to (\S+), (\d+) cells, (\S+)$")


def read_paths(folder):
    paths = {}
    for corner in ("SS", "TT", "FF"):
        for mode in ("func", "shift"):
            file = folder / f"paths_{corner}_{mode}.txt"
            if not file.exists():
                raise SystemExit(f"FAIL timing agreement: {file} is missing, run make final-timing")
            for line in file.read_text().splitlines():
                match = LINE.match(line)
                if match is None:
                    raise SystemExit(f"FAIL timing agreement: cannot read '{line}' in {file}")
                paths[(corner, mode, match[3])] = (float(match[4]), match[5], match[6])
    return paths


def compare(paths, figures, tolerance):
    problems = []
    lines = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    problems.append(f"sign-off report has no figure {key}")
                    continue
                signoff = figures[key] * 1000
                flow, start, end = paths[(corner, mode, kind)]
                lines.append(f"    {kind} {mode} {corner}: flow {flow:.1f} ps, sign-off {signoff:.1f} ps ({start} to {end})")
                if kind == "hold" and corner == "FF" and abs(flow - signoff) > tolerance:
                    problems.append(f"FF hold in {mode} mode: flow {flow:.1f} ps, sign-off {signoff:.1f} ps, "
                                    f"more than {tolerance} ps apart")
    return problems, lines


parser = argparse.ArgumentParser()
parser.add_argument("timing")
parser.add_argument("report")
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--selftest", action="store_true")
args = parser.parse_args()

paths = read_paths(pathlib.Path(args.timing))
try:
    figures = json.loads(pathlib.Path(args.report).read_text())["figures"]
except (OSError, ValueError, KeyError) as error:
    raise SystemExit(f"FAIL timing agreement: cannot read {args.report}: {error}")

if args.selftest:
    # The flow's FF hold moved by the tolerance and a picosecond more must fail.
    shifted = dict(paths)
    slack, start, end = shifted[("FF", "func", "hold")]
    shifted[("FF", "func", "hold")] = (slack + args.tolerance + 1.0, start, end)
    problems, _ = compare(shifted, figures, args.tolerance)
    if not any("FF hold in func mode" in problem for problem in problems):
        print("FAIL timing agreement selftest: a flow FF hold shifted past the tolerance passed")
        sys.exit(1)
    print("PASS timing agreement selftest: a flow FF hold shifted past the tolerance fails")
    sys.exit(0)

problems, lines = compare(paths, figures, args.tolerance)
print(("FAIL" if problems else "PASS") + f" timing agreement: FF hold of the flow and of sign-off within {args.tolerance} ps")
for line in lines + [f"    {problem}" for problem in problems]:
    print(line)
sys.exit(1 if problems else 0)
