import os
import re
import sys

import odb

database_path, views = sys.argv[1:3]
corners = ["SS", "TT", "FF"]
failures = 0


def report(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def read(name):
    with open(os.path.join(views, name)) as file:
        return file.read()


database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
ports = {term.getName() for term in block.getBTerms()}

# FILES
names = ["ttag.gds", "ttag.lef", "ttag.v", "ttag_power.v", "ttag_func.sdc", "ttag_shift.sdc", "scan_chains.tsv"]
names += [f"ttag_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
for name in names:
    path = os.path.join(views, name)
    size = os.path.getsize(path) if os.path.exists(path) else 0
    report(size > 0, name, f"{size} bytes")

# LIBERTY PORTS
# A bus is written as bus(NAME) with one pin(NAME[i]) for each bit, and the
# supplies are pins too.
for corner in corners:
    text = read(f"ttag_{corner}.lib")
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))
    pins = {pin.replace("\\", "") for pin in pins}
    missing = sorted(ports - pins)
    extra = sorted(pins - ports)
    report(not missing and not extra, f"liberty {corner}",
           f"{len(pins)} pins for {len(ports)} ports" + (f", missing {missing[:5]}" if missing else "")
           + (f", extra {extra[:5]}" if extra else ""))

# LEF OUTLINE
text = read("ttag.lef")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
width, height = die.dx() / dbu, die.dy() / dbu
found = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
report(abs(found[0] - width) < 1e-3 and abs(found[1] - height) < 1e-3, "lef size",
       f"{found[0]:.3f} x {found[1]:.3f} um for a die of {width:.3f} x {height:.3f} um")
lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
missing = sorted(ports - lef_pins)
report(not missing, "lef pins", f"{len(lef_pins)} pins" + (f", missing {missing[:5]}" if missing else ""))

sys.exit(1 if failures else 0)
