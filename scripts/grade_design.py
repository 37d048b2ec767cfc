#!/usr/bin/env python3
"""Writes the design description of one speed grade: design.json with the core clock's period and target
taken from constraints/ttag_grades.tcl.

Usage: scripts/grade_design.py GRADE OUTPUT
"""
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
GRADES = ROOT / "constraints" / "ttag_grades.tcl"


def grade_table():
    grades = {}
    for line in GRADES.read_text().splitlines():
        match = re.fullmatch(r"dict set grades (\d+) \{([^}]*)\}", line.strip())
        if match:
            words = match.group(2).split()
            if len(words) % 2:
                sys.exit(f"grade_design: odd entry for grade {match.group(1)} in {GRADES}")
            grades[match.group(1)] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    if not grades:
        sys.exit(f"grade_design: no grade found in {GRADES}")
    return grades


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    grade, output = sys.argv[1], pathlib.Path(sys.argv[2])
    grades = grade_table()
    if grade not in grades:
        sys.exit(f"grade_design: {grade} is not one of the grades {sorted(grades)} in {GRADES}")
    period_ns = grades[grade]["period"] / 1000
    design = json.loads((ROOT / "design.json").read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: design.json has no single clk entry")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: grade {grade}, clk {period_ns} ns, {output}")


main()
