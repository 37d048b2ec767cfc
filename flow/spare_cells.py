import csv
import re
import sys

import odb

database_path, csv_path = sys.argv[1:3]
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None or database.getChip() is None:
    sys.exit(f"spare_cells: cannot read {database_path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def corners(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP")


# CELLS, MACROS, GROUPS
groups = {}
cells = 0
with open(csv_path, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["die", ""] + corners(block.getDieArea()))
    for inst in block.getInsts():
        master = inst.getMaster()
        match = re.fullmatch(r"(spare_g\d+)_\w+", inst.getName())
        if master.isBlock():
            writer.writerow(["macro", inst.getName()] + corners(inst.getBBox()))
        elif match:
            box = corners(inst.getBBox())
            group = groups.setdefault(match[1], box)
            group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
        elif not physical_only(master) and inst.isPlaced():
            writer.writerow(["cell", ""] + corners(inst.getBBox()))
            cells += 1
    for name, box in sorted(groups.items()):
        writer.writerow(["group", name] + box)
if not groups:
    sys.exit(f"spare_cells: no spare cells in {database_path}")
print(f"spare_cells: {len(groups)} groups, {cells} placed cells from {database_path}")
