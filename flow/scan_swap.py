import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import open_design

input_database, output_database = sys.argv[1:3]
tech, design = open_design(database=input_database)
block = design.getBlock()
db = design.getDb()

plain_flop = os.environ["PLAIN_FLOP"]
scan_flop = os.environ["SCAN_FLOP"]
scan_enable = block.findBTerm("scan_en").getNet()

# FLOP SWAP
# The scan flop has two pins more than the plain one, so odb cannot swap the
# master in place. Each flop is rebuilt under its own name, with its place and
# its connections. SE goes to scan_en. SI is tied to the flop's own QN until
# the chains are stitched, so the pin is never left floating and no tie cell
# has to be placed and removed again.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(plain_flop + "_")]
for inst in flops:
    name = inst.getName()
    threshold = inst.getMaster().getName()[len(plain_flop):]
    master = db.findMaster(scan_flop + threshold)
    x, y = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    if "QN" not in nets:
        sys.exit(f"scan_swap: {name} drives nothing")
    odb.dbInst_destroy(inst)

    scan = odb.dbInst_create(block, master, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(nets["QN"])
    scan.setOrient(orient)
    scan.setLocation(x, y)
    scan.setPlacementStatus(status)

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if left:
    sys.exit(f"scan_swap: {len(left)} flops without scan, first {left[0]}")
print(f"scan_swap: {len(flops)} flops replaced by {scan_flop}")
design.writeDb(output_database)
