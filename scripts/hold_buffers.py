import os
import re
import sys

import odb

database_path = sys.argv[1]
if not os.path.isfile(database_path):
    sys.exit(f"hold_buffers: no database {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

# HOLD BUFFERS
# repair_timing -hold names every buffer it inserts hold<number>, at the clock
# tree, at global routing and in every ECO round alike.
buffers = {inst.getName(): inst for inst in block.getInsts() if re.fullmatch(r"hold\d+", inst.getName())}
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and not master.getName().startswith(("TAPCELL", "FILL")):
        cells += 1


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        sys.exit(f"hold_buffers: {inst.getName()} ({inst.getMaster().getName()}) is not a buffer")
    return outputs[0].getNet()


# ENDPOINT KINDS
# A buffer serves the endpoints that its output reaches, through later hold
# buffers and any logic between, since repair also places buffers in front of
# gates and port buffers.
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")


def endpoint_kind(iterm):
    master = iterm.getInst().getMaster().getName()
    pin = iterm.getMTerm().getName()
    if master.startswith("ICG"):
        return "clock gate enable"
    return {"SI": "scan input (SI)", "D": "flop data (D)", "SE": "scan enable"}.get(pin, "other flop pin")


def served(inst):
    kinds = set()
    nets = [output_net(inst)]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if len(seen) > 4096:
            return {"large cone"}
        if net.getBTerms():
            kinds.add("output port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock():
                kinds.add("SRAM input")
            elif master.getName().startswith(SEQUENTIAL):
                kinds.add(endpoint_kind(iterm))
            else:
                nets += [item.getNet() for item in iterm.getInst().getITerms() if item.isOutputSignal()]
    return kinds or {"unconnected"}


def following(inst):
    net = output_net(inst)
    if net is None:
        return []
    return [iterm.getInst() for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getName() in buffers]


# Each buffer is counted once, by the kind of endpoint that it serves. A
# buffer that drives another hold buffer stands earlier in a string.
rows = ["scan input (SI)", "flop data (D)", "SRAM input", "output port", "clock gate enable", "scan enable",
        "other flop pin", "mixed", "large cone", "unconnected"]
last = dict.fromkeys(rows, 0)
earlier = dict.fromkeys(rows, 0)
for inst in buffers.values():
    kinds = served(inst)
    name = kinds.pop() if len(kinds) == 1 else "mixed"
    if following(inst):
        earlier[name] += 1
    else:
        last[name] += 1


# STRINGS
# A string starts at a hold buffer that no hold buffer drives.
def string_length(inst, depth=0):
    later = following(inst)
    if not later or depth >= 64:
        return 1
    return 1 + max(string_length(other, depth + 1) for other in later)


driven = {other.getName() for inst in buffers.values() for other in following(inst)}
strings = [string_length(inst) for name, inst in buffers.items() if name not in driven and following(inst)]

print(f"hold_buffers: {database_path}")
print(f"{'endpoint':<20}{'last':>8}{'earlier':>10}{'total':>8}")
for name in rows:
    if last[name] or earlier[name] or name in rows[:4]:
        print(f"{name:<20}{last[name]:>8}{earlier[name]:>10}{last[name] + earlier[name]:>8}")
print(f"{'all':<20}{sum(last.values()):>8}{sum(earlier.values()):>10}{len(buffers):>8}")
print(f"strings of several buffers {len(strings)}, longest {max(strings, default=0)}")
print(f"cells {cells}")
