import csv
import re
import sys

import odb

database_path, csv_path = sys.argv[1:3]
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None:
    sys.exit(f"eco_cells: cannot read {database_path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# CELL CLASSES
RULES = [
    (r"^eco1_", "ECO cells"),
    (r"^u_counters\.(hit|mispredict|miss)_count", "counter flops"),
    (r"^u_ring\.", "ring"),
]

counts = {}
with open(csv_path, "w", newline="") as file:
    writer = csv.writer(file)
    die = block.getDieArea()
    writer.writerow(["die", "", die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu])
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
        if master.isBlock():
            writer.writerow(["macro", inst.getName()] + corners)
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ENDCAP"):
            continue
        kind = next((kind for pattern, kind in RULES if re.match(pattern, inst.getName())), "other cells")
        counts[kind] = counts.get(kind, 0) + 1
        writer.writerow(["cell", kind] + corners)
for kind, count in sorted(counts.items()):
    print(f"eco_cells: {count:6d} {kind}")
if not counts.get("ECO cells"):
    sys.exit("eco_cells: no ECO cell in the database")
