#!/usr/bin/env python3
"""Compares the virus-window power of two sign-off runs by cell kind and threshold voltage.

Usage: scripts/power_compare.py BASE_SIGNOFF BASE_MHZ NEW_SIGNOFF NEW_MHZ

Each folder is a sign-off run's output with power/instances.tsv and report.json.
The base's internal and switching power is scaled to the new run's clock, and
its leakage is kept, so that each row's difference is what the new layout adds
at the new clock.
"""
import csv
import json
import pathlib
import re
import sys

KINDS = [
    ("clock network", lambda name, cell: name.startswith("clkbuf_") or name.startswith("clkload") or cell.startswith("ICG")),
    ("hold buffers", lambda name, cell: re.fullmatch(r"hold\d+", name)),
    ("repair buffers", lambda name, cell: re.fullmatch(r"(place|fanout|wire|load_slew|rebuffer|split)\d+", name)),
    ("port buffers", lambda name, cell: re.fullmatch(r"(input|output|scan_in_buffer|scan_out_buffer)\d+", name)),
    ("SRAM macros", lambda name, cell: cell.startswith("fakeram")),
    ("flops", lambda name, cell: cell.startswith(("SDF", "DFF", "DHL", "DLL"))),
    ("taps and fill", lambda name, cell: cell.startswith(("TAPCELL", "FILL", "DECAP"))),
    ("logic", lambda name, cell: True),
]
THRESHOLDS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def fail(message):
    print(f"power_compare: {message}")
    sys.exit(1)


def threshold(cell):
    for suffix, name in THRESHOLDS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro"


def read_run(folder):
    folder = pathlib.Path(folder)
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"cannot read {path}")
    rows = {}
    with open(table, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in (reader.fieldnames or []):
                fail(f"{table} has no column {field}")
        for line in reader:
            name = line["instance"].replace("\\", "")
            cell = line["cell"]
            kind = next(kind for kind, match in KINDS if match(name, cell))
            try:
                dynamic = float(line["internal_w"]) + float(line["switching_w"])
                leakage = float(line["leakage_w"])
            except ValueError:
                fail(f"unreadable power in {table} for {name}")
            keys = [(kind, None)]
            # Taps and fill have no power, and their threshold voltage says nothing of the logic.
            if kind != "taps and fill":
                keys.append((None, threshold(cell)))
            for key in keys:
                entry = rows.setdefault(key, [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += dynamic * 1e3
                entry[2] += leakage * 1e3
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    return rows, figures["power_mw"]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base, base_mhz = read_run(sys.argv[1]), float(sys.argv[2])
    new, new_mhz = read_run(sys.argv[3]), float(sys.argv[4])
    scale = new_mhz / base_mhz
    base_rows, base_total = base
    new_rows, new_total = new
    print(f"power_compare: base {base_total:.3f} mW at {base_mhz:g} MHz, scaled {base_total * scale:.3f} mW; "
          f"new {new_total:.3f} mW at {new_mhz:g} MHz")
    print(f"{'group':16} {'base cells':>10} {'new cells':>10} {'base dyn':>9} {'x clock':>9} {'new dyn':>9} "
          f"{'base leak':>10} {'new leak':>10} {'added':>8}")
    for title, keys in (("by cell kind", [(kind, None) for kind, match in KINDS]),
                        ("by threshold voltage", [(None, name) for name in list(THRESHOLDS.values()) + ["macro"]])):
        print(title)
        added_sum = 0.0
        for key in keys:
            old = base_rows.get(key, [0, 0.0, 0.0])
            now = new_rows.get(key, [0, 0.0, 0.0])
            added = now[1] + now[2] - old[1] * scale - old[2]
            added_sum += added
            label = key[0] or key[1]
            print(f"{label:16} {old[0]:10d} {now[0]:10d} {old[1]:9.3f} {old[1] * scale:9.3f} {now[1]:9.3f} "
                  f"{old[2]:10.4f} {now[2]:10.4f} {added:+8.3f}")
        # The SRAM power that sign-off sets on the macros is in power_mw and not in the instance table.
        # Taps and fill, left out of the threshold voltage rows, draw none.
        old_set = base_total - sum(base_rows[key][1] + base_rows[key][2] for key in keys if key in base_rows)
        now_set = new_total - sum(new_rows[key][1] + new_rows[key][2] for key in keys if key in new_rows)
        added = now_set - old_set * scale
        added_sum += added
        print(f"{'SRAM power set':16} {'':10} {'':10} {old_set:9.3f} {old_set * scale:9.3f} {now_set:9.3f} "
              f"{'':10} {'':10} {added:+8.3f}")
        print(f"{'sum':16} {'':10} {'':10} {'':9} {'':9} {'':9} {'':10} {'':10} {added_sum:+8.3f}")


main()
