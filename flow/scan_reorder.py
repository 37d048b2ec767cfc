import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import open_design, tcl
import spares

input_database, output_database, stage_dir = sys.argv[1:4]
tech, design = open_design(database=input_database)
block = design.getBlock()

core_chains = int(os.environ["SCAN_CHAINS_CLK"])
scan_flop = os.environ["SCAN_FLOP"]
clocks = ["clk"] * core_chains + ["ring_clk"]
# Spare flops stay off the chains with their inputs tied.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith(scan_flop) and not spares.is_spare(inst)]


def fail(message):
    print(f"scan_reorder: {message}")
    sys.exit(1)


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return drivers[0] if len(drivers) == 1 else None


def point(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x, y


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# CLOCK DOMAINS AND LEAVES
# A flop's leaf is the tap above its leaf cell, a gate clone or a flop leaf
# buffer, and the flops of each leaf cell are kept as a group of their own
# within the leaf. The ring clock's flops hang on leaf buffers of the tree
# builder, which are their leaves.
def clock_port(net):
    for hop in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        output = driver(net)
        if output is None:
            return None
        inst = output.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        if inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def leaf(flop):
    output = driver(flop.findITerm("CLK").getNet())
    if output is None:
        fail(f"{flop.getName()} has no clock tree above it")
    gate = output.getInst()
    if gate.getMaster().getName().startswith("ICG") or gate.getName().startswith("clkbuf_flop_"):
        pin = "CLK" if gate.getMaster().getName().startswith("ICG") else "A"
        output = driver(gate.findITerm(pin).getNet())
        if output is None:
            fail(f"{gate.getName()} has no clock tree above it")
        return output.getInst().getName(), gate.getName()
    return gate.getName(), gate.getName()


domain = {}
for inst in flops:
    domain[inst.getName()] = clock_port(inst.findITerm("CLK").getNet())
leaves = {inst.getName(): leaf(inst) for inst in flops}

# A synchronizer's first stage must never drive a scan output, since that
# would carry an unsynchronized crossing out of the block.
first_stages = {inst.getName() for inst in flops if inst.getName().endswith("first_stage$_DFF_P_")}


# CHAIN TRACE
# Each SI pin is followed back through buffers and inverters to the QN of the
# flop before it or to a scan input. Any other cell on the way, a lockup
# latch included, ends the trace and fails the chain.
def source(net, load):
    inversions = 0
    for hop in range(64):
        if net is None:
            return None
        output = driver(net)
        if output is None:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return (ports[0].getName(), load, inversions) if ports else None
        inst = output.getInst()
        master = inst.getMaster().getName()
        if master.startswith(scan_flop) and output.getMTerm().getName() == "QN":
            return inst.getName(), load, inversions
        if not master.startswith(("BUF", "HB", "INV")):
            return None
        inversions += master.startswith("INV")
        load = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())
        net = load.getNet()
    return None


def trace():
    following = {}
    problems = []
    for inst in flops:
        found = source(inst.findITerm("SI").getNet(), inst.findITerm("SI"))
        if found is None:
            problems.append(f"SI of {inst.getName()} comes from no flop or scan input")
            continue
        if found[0] in following:
            problems.append(f"{found[0]} feeds SI of both {following[found[0]][0]} and {inst.getName()}")
        following[found[0]] = (inst.getName(), found[2])

    chains = []
    for index, clock in enumerate(clocks):
        scan_out = block.findBTerm(f"scan_out[{index}]")
        end = source(scan_out.getNet(), None) if scan_out else None
        chain = []
        inverted = 0
        name = f"scan_in[{index}]"
        while name in following and len(chain) <= len(flops):
            name, inversions = following[name]
            inverted = (inverted + inversions) % 2 if not chain else (inverted + 1 + inversions) % 2
            chain.append((name, inverted))
        if not chain:
            problems.append(f"chain {index} is empty")
        elif end is None or end[0] != chain[-1][0]:
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        chains.append({"flops": chain, "end": end})
    return chains, problems


# DESIGN REVIEW R5
# 16 chains on clk balanced within one flop, one on ring_clk, no chain across
# domains, and no chain ending on a synchronizer's first stage.
def check(chains, problems):
    problems = list(problems)
    names = [name for chain in chains for name, _ in chain["flops"]]
    if len(names) != len(flops) or len(set(names)) != len(flops):
        problems.append(f"chains hold {len(set(names))} of {len(flops)} scan flops")
    for index, chain in enumerate(chains):
        foreign = [name for name, _ in chain["flops"] if domain[name] != clocks[index]]
        if foreign:
            problems.append(f"chain {index} holds {len(foreign)} flops off {clocks[index]}, first {foreign[0]}")
        if chain["flops"] and chain["flops"][-1][0] in first_stages:
            problems.append(f"chain {index} ends on the synchronizer stage {chain['flops'][-1][0]}")
    lengths = [len(chain["flops"]) for chain in chains[:core_chains]]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"clk chains range from {min(lengths)} to {max(lengths)} flops")
    return problems


# FIGURES
# Wire is the half-perimeter of each scan link alone, from the driving pin
# (QN or port buffer) to the SI pin or scan output buffer.
def figures(chains):
    wire = 0
    crossings = 0
    gate_crossings = 0
    for index, chain in enumerate(chains):
        names = [name for name, _ in chain["flops"]]
        first = block.findInst(names[0]).findITerm("SI")
        wire += distance(point(driver(first.getNet())), point(first))
        for previous, name in zip(names, names[1:]):
            load = block.findInst(name).findITerm("SI")
            wire += distance(point(driver(load.getNet())), point(load))
            crossings += leaves[previous][0] != leaves[name][0]
            gate_crossings += leaves[previous][1] != leaves[name][1]
        _, load, _ = chain["end"]
        wire += distance(point(driver(load.getNet())), point(load))
    dbu = block.getDbUnitsPerMicron()
    return wire / dbu, crossings, gate_crossings


chains, problems = trace()
problems = check(chains, problems)
if problems:
    fail("input chains: " + "; ".join(problems[:5]))
wire, crossings, gate_crossings = figures(chains)
links = sum(len(chain["flops"]) - 1 for chain in chains)
print(f"scan_reorder: before {wire:.1f} um of SI wire, {crossings} of {links} flop-to-flop links "
      f"change leaf ({gate_crossings} change clock driver)")


# CHAIN ORDER
# The clk leaves are walked along a serpentine of horizontal bands from the
# south-west corner, next to the scan ports. Within a leaf each gate group is
# taken whole, nearest first, and its flops by nearest neighbour. The one
# sequence is then cut into balanced chains, so that only a cut or a change
# of leaf puts two clock leaves on one link.
groups = {}
for chain in chains[:core_chains]:
    for name, _ in chain["flops"]:
        buffer, gate = leaves[name]
        groups.setdefault(buffer, {}).setdefault(gate, []).append(name)
si_points = {name: point(block.findInst(name).findITerm("SI")) for name in domain}
qn_points = {name: point(block.findInst(name).findITerm("QN")) for name in domain}
leaf_centres = {}
for name, gates in groups.items():
    points = [si_points[flop] for group in gates.values() for flop in group]
    leaf_centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
core = block.getCoreArea()


def serpentine(bands):
    height = core.dy() / bands
    order = []
    for band in range(bands):
        members = [name for name, (x, y) in leaf_centres.items()
                   if min(int((y - core.yMin()) // height), bands - 1) == band]
        order += sorted(members, key=lambda name: leaf_centres[name][0], reverse=band % 2 == 1)
    return order


def path_length(entry, path):
    total = distance(entry, si_points[path[0]])
    return total + sum(distance(qn_points[first], si_points[second]) for first, second in zip(path, path[1:]))


def untangle(entry, path):
    best = path_length(entry, path)
    improved = True
    while improved:
        improved = False
        for first in range(len(path) - 1):
            for last in range(first + 1, len(path)):
                trial = path[:first] + path[first:last + 1][::-1] + path[last + 1:]
                length = path_length(entry, trial)
                if length < best:
                    path, best, improved = trial, length, True
    return path


def walk(order, start, improve):
    sequence = []
    here = start
    for name in order:
        gates = list(groups[name].values())
        while gates:
            group = min(gates, key=lambda group: min(distance(here, si_points[flop]) for flop in group))
            gates.remove(group)
            entry = here
            path = []
            left = list(group)
            while left:
                flop = min(left, key=lambda flop: distance(here, si_points[flop]))
                left.remove(flop)
                path.append(flop)
                here = qn_points[flop]
            if improve:
                path = untangle(entry, path)
                here = qn_points[path[-1]]
            sequence += path
    return sequence


def cut(sequence):
    size, extra = divmod(len(sequence), core_chains)
    pieces = []
    start = 0
    for index in range(core_chains):
        end = start + size + (1 if index < extra else 0)
        piece = sequence[start:end]
        position = len(piece) - 1
        while piece[position] in first_stages:
            position -= 1
        piece.append(piece.pop(position))
        pieces.append(piece)
        start = end
    return pieces


# Each chain keeps its own port buffers, found at the ends of the traced
# chain: the net on its first SI and the pin that reads its last QN.
entries = [block.findInst(chain["flops"][0][0]).findITerm("SI").getNet() for chain in chains]
exits = [chain["end"][1] for chain in chains]


def wire_length(pieces):
    total = 0
    for index, piece in enumerate(pieces):
        total += path_length(point(driver(entries[index])), piece)
        total += distance(qn_points[piece[-1]], point(exits[index]))
    return total


# The band count is the one that gives the shortest wire, tried from 2 to 40
# bands (about half a leaf tall), and the flops of each gate group are then
# untangled by 2-opt.
start = point(driver(entries[0]))
trials = {bands: wire_length(cut(walk(serpentine(bands), start, False))) for bands in range(2, 41)}
bands = min(trials, key=trials.get)
pieces = cut(walk(serpentine(bands), start, True))
print(f"scan_reorder: leaves walked in {bands} bands of {core.dy() / bands / block.getDbUnitsPerMicron():.1f} um")

# RESTITCH
# SI goes straight to the previous flop's QN, as at stitching, so the chain
# inverts at every flop and the port buffers stay where they are.
for index, piece in enumerate(pieces):
    net = entries[index]
    for name in piece:
        inst = block.findInst(name)
        inst.findITerm("SI").connect(net)
        net = inst.findITerm("QN").getNet()
    exits[index].connect(net)

ring_before = chains[core_chains]["flops"]
chains, problems = trace()
problems = check(chains, problems)
for index, piece in enumerate(pieces):
    if [name for name, _ in chains[index]["flops"]] != piece:
        problems.append(f"chain {index} does not trace as planned")
if chains[core_chains]["flops"] != ring_before:
    problems.append("the ring_clk chain has changed")
if problems:
    fail("reordered chains: " + "; ".join(problems[:5]))
wire, crossings, gate_crossings = figures(chains)
lengths = [len(chain["flops"]) for chain in chains]
print(f"scan_reorder: after {wire:.1f} um of SI wire, {crossings} of {links} flop-to-flop links "
      f"change leaf ({gate_crossings} change clock driver)")
print(f"scan_reorder: {len(flops)} flops in {len(chains)} chains, lengths {lengths[:core_chains]} on clk "
      f"and {lengths[-1]} on ring_clk, {len(groups)} clk leaves")

# CHAIN VIEW
# Same columns as at stitching. The inverted column is 1 where a flop holds
# the complement of the bit that entered at scan_in.
with open(os.path.join(stage_dir, "scan_chains.tsv"), "w") as file:
    file.write("chain\tposition\tinstance\tclock\tinverted\n")
    for index, chain in enumerate(chains):
        for position, (name, inverted) in enumerate(chain["flops"]):
            file.write(f"{index}\t{position}\t{name}\t{clocks[index]}\t{inverted}\n")

tcl(design, f"write_verilog {os.path.join(stage_dir, 'ttag.v')}")
design.writeDb(output_database)
