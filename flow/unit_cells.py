import collections
import csv
import re
import sys

import odb

database_path, csv_path = sys.argv[1:3]
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None:
    sys.exit(f"unit_cells: cannot read {database_path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# UNITS BY REGISTER NAME
# Flat synthesis keeps the names of registers and wrappers only. Each rule maps
# a name to the unit that owns it, first match first.
RULES = [
    (r"^(clkbuf|clkload|clknet)", "clock tree"),
    (r"^u_assemble\.(g_queue|read_pointer|write_pointer|count)", "output queue"),
    (r"^(u_crossbar|u_assemble)\.", "crossbar and assembly"),
    (r"^u_predictor\.", "predictor"),
    (r"^u_replay\.", "replay"),
    (r"^(u_check\.|check|tag_|hit_|mispredict_)", "tag check"),
    (r"^spare_", "spare cells"),
    (r"^(u_data_bank|u_tag_bank|line)", "data banks and capture"),
    (r"^(u_miss\.|miss|replace)", "miss unit"),
    (r"^(u_load_return\.|load_)", "load-return stages"),
    (r"^(u_ring\.|u_counters\.|snapshot|predictor_enable|ring_)", "ring and counters"),
    (r"^(u_probe\.|u_request\.|request|read|pass|issue)", "request and probe"),
]


def named_unit(name):
    for pattern, unit in RULES:
        if re.match(pattern, name):
            return unit
    return None


def skipped(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ENDCAP")


# Output ports name the unit of the logic that drives them.
PORT_RULES = [
    (r"^(req_ready)", "request and probe"),
    (r"^(quad_)", "output queue"),
    (r"^(miss_|fill_ready)", "miss unit"),
    (r"^(load_out)", "load-return stages"),
    (r"^(ring_out|scan_out\[16\])", "ring and counters"),
    (r"^(scan_out)", "scan ports"),
]

units = {}
pending = collections.deque()
for inst in block.getInsts():
    if skipped(inst) and not inst.getMaster().isBlock():
        continue
    unit = named_unit(inst.getName())
    if unit:
        units[inst.getName()] = unit
        pending.append(inst)
for bterm in block.getBTerms():
    net = bterm.getNet()
    unit = next((unit for pattern, unit in PORT_RULES if re.match(pattern, bterm.getName())), None)
    if unit is None or net is None:
        continue
    for driver in net.getITerms():
        if driver.isOutputSignal() and driver.getInst().getName() not in units:
            units[driver.getInst().getName()] = unit
            pending.append(driver.getInst())

# UNNAMED LOGIC
# A gate or buffer takes the unit of the nearest named cell that it feeds,
# found by a search backwards from every named cell through the drivers of its
# inputs. The clock tree stops the search.
while pending:
    inst = pending.popleft()
    unit = units[inst.getName()]
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            source = driver.getInst()
            if skipped(source) or source.getName() in units:
                continue
            units[source.getName()] = unit
            pending.append(source)

with open(csv_path, "w", newline="") as file:
    writer = csv.writer(file)
    die = block.getDieArea()
    writer.writerow(["die", "", die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu])
    counts = collections.Counter()
    for inst in block.getInsts():
        box = inst.getBBox()
        corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
        if inst.getMaster().isBlock():
            writer.writerow(["macro", inst.getName()] + corners)
        elif not skipped(inst):
            unit = units.get(inst.getName(), "other")
            counts[unit] += 1
            writer.writerow(["cell", unit] + corners)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            writer.writerow(["pin", bterm.getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
for unit, count in counts.most_common():
    print(f"unit_cells: {count:6d} {unit}")
