#!/usr/bin/env python3
"""Splits the worst path of each class into cell, wire and SRAM delay.

Usage: scripts/path_classes.py REPORT_DIR

Each REPORT_DIR/CLASS.rpt is one report_checks path with input pins. The
delay at an input pin is wire, at an output pin cell, and at an SRAM output
pin SRAM access. The launch clock network and an input port's outside delay are left out.

REPORT_DIR/coverage.txt lists the stage's worst setup endpoints with the
classes that hold each (flow/path_classes.tcl). The script fails when a class
has no path, when the coverage list is missing, short or unreadable, or when
an endpoint falls in no class.
"""
import pathlib
import re
import sys

LINE = re.compile(r"^\s*(\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
SRAM = ("fakeram_256x128", "fakeram7_64x28")


def split(text):
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", text, re.M)
    if slack is None:
        return None
    delays = {"cell": 0.0, "wire": 0.0, "sram": 0.0}
    cells = 0
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    arrival = text.split("data arrival time")[0]
    points = []
    for line in arrival.splitlines():
        match = LINE.match(line)
        if match:
            points.append((float(match.group(2)), match.group(4), match.group(5)))
    for index, (increment, pin, kind) in enumerate(points):
        if index == 0:
            continue
        if kind in SRAM and index <= 1:
            delays["sram"] += increment
        elif index > 0 and points[index - 1][1].split("/")[0] == pin.split("/")[0]:
            delays["cell"] += increment
            cells += 1
        else:
            delays["wire"] += increment
    return float(slack.group(1)), start, end, cells, delays


def main():
    folder = pathlib.Path(sys.argv[1])
    reports = sorted(folder.glob("*.rpt"))
    if not reports:
        sys.exit(f"path_classes: no reports in {folder}")
    status = 0
    print(f"{'class':26} {'slack':>8} {'cells':>5} {'cell':>7} {'wire':>7} {'sram':>7}  start -> end")
    for report in reports:
        result = split(report.read_text())
        if result is None:
            print(f"{report.stem:26} no path found")
            status = 1
            continue
        slack, start, end, cells, delays = result
        print(f"{report.stem:26} {slack:8.1f} {cells:5d} {delays['cell']:7.1f} {delays['wire']:7.1f} {delays['sram']:7.1f}  {start} -> {end}")
    return status | coverage(folder / "coverage.txt")


def coverage(path):
    """Prints the endpoints that fall in no class; 0 when every one falls in some class."""
    if not path.exists():
        print(f"FAIL class coverage: {path} is missing")
        return 1
    lines = path.read_text().splitlines()
    header = re.match(r"^# worst (\d+) setup endpoints", lines[0]) if lines else None
    if header is None:
        print(f"FAIL class coverage: {path} has no header")
        return 1
    count = int(header.group(1))
    ends, missed = [], []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4:
            print(f"FAIL class coverage: unparsed line in {path}: {line}")
            return 1
        slack, start, end, holders = float(fields[0]), fields[1], fields[2], fields[3]
        ends.append(slack)
        if holders == "-":
            missed.append(f"{slack:.1f} {start} -> {end}")
    if len(ends) != count:
        print(f"FAIL class coverage: {len(ends)} endpoints listed, {count} asked for")
        return 1
    if missed:
        print(f"FAIL class coverage: {len(missed)} of the {count} worst setup endpoints ({ends[0]:.1f} to {ends[-1]:.1f} ps) "
              f"fall in no class, first " + "; ".join(missed[:5]))
        return 1
    print(f"PASS class coverage: each of the {count} worst setup endpoints ({ends[0]:.1f} to {ends[-1]:.1f} ps) falls in a class")
    return 0


sys.exit(main())
