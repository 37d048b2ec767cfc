import os
import re
import sys

import odb

TARGET_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02
TARGET_ASPECT = 1.4
ASPECT_TOLERANCE = 0.05
MIN_HALO_UM = 2.0
MIN_ROWS_BESIDE_COLUMN_UM = 14.0
CHANNEL_UM = (14.0, 18.0)
TAG_SPACING_UM = 4.0
SCAN_CHAINS_CLK = 16

failures = []


def verdict(name, problems):
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {len(problems)} problems")
        for problem in problems[:20]:
            print(f"    {problem}")
    else:
        print(f"PASS {name}")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"FAIL cannot read {path}")
    return database.getChip().getBlock()


def settings(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL cannot read {path}")
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match[1]] = match[2]
    return values


placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "..", "2_floorplan", "ttag.odb")
config = settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"))
block = read(placed_path)
floorplan = read(floorplan_path)
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


core = block.getCoreArea()
die = block.getDieArea()
core_width = um(core.dx())
core_height = um(core.dy())

# UTILIZATION AND OUTLINE
# Utilization is judged on the floorplan's synthesized cells, with each plain
# flop counted as the scan flop that replaces it, and the macros.
problems = []
area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("TAPCELL"):
        continue
    name = master.getName()
    if name.startswith("DFFHQNx1_"):
        master = floorplan.getDb().findMaster(name.replace("DFFHQNx1", "SDFHx1", 1))
    area += um(master.getWidth()) * um(master.getHeight())
utilization = area / (core_width * core_height)
if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
    problems.append(f"utilization at the floorplan {utilization:.3f}, target {TARGET_UTILIZATION}")
aspect = core_height / core_width
if abs(aspect / TARGET_ASPECT - 1) > ASPECT_TOLERANCE:
    problems.append(f"core aspect {aspect:.3f}, target {TARGET_ASPECT} within 5%")
if um(floorplan.getCoreArea().dx()) != core_width or um(floorplan.getCoreArea().dy()) != core_height:
    problems.append("the placed core differs from the floorplan's")
print(f"     utilization {utilization:.3f}, core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
verdict("utilization and outline", problems)

# MACROS
problems = []
data = {}
tags = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    match = re.fullmatch(r"u_data_bank(\d)\.u_half(\d)\.u_sram", inst.getName())
    if master == "fakeram_256x128" and match:
        data[(int(match[1]), int(match[2]))] = inst
    match = re.fullmatch(r"u_tag_bank(\d)\.u_part(\d)\.u_sram", inst.getName())
    if master == "fakeram7_64x28" and match:
        tags[(int(match[1]), int(match[2]))] = inst
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(data) != 4 or len(tags) != 6 or len(macros) != 10:
    verdict("macros", [f"found {len(data)} data, {len(tags)} tag and {len(macros)} macros in all"])
    sys.exit(1)

# Bank 0 faces east and bank 1 west. The upper macro of each column is flipped.
expected = {(0, 0): "MY", (0, 1): "R180", (1, 0): "R0", (1, 1): "MX"}
for key, inst in data.items():
    if inst.getOrient() != expected[key]:
        problems.append(f"{inst.getName()} is {inst.getOrient()}, expected {expected[key]}")
for inst in tags.values():
    if inst.getOrient() != "R0":
        problems.append(f"{inst.getName()} is {inst.getOrient()}, expected R0 (pins west)")


def box(inst):
    bbox = inst.getBBox()
    return um(bbox.xMin()), um(bbox.yMin()), um(bbox.xMax()), um(bbox.yMax())


for bank in (0, 1):
    lower = box(data[(bank, 0)])
    upper = box(data[(bank, 1)])
    if abs(lower[0] - upper[0]) > 0.01 or upper[1] < lower[3] - 0.01 or upper[1] - lower[3] > 0.5:
        problems.append(f"bank {bank} macros do not form one column")
    below = lower[1] - um(core.yMin())
    above = um(core.yMax()) - upper[3]
    for gap, side in ((below, "below"), (above, "above")):
        if 0.01 < gap < MIN_ROWS_BESIDE_COLUMN_UM:
            problems.append(f"bank {bank} column leaves {gap:.2f} um of rows {side}, neither flush nor 14 um")
channel = box(data[(1, 0)])[0] - box(data[(0, 0)])[2]
if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
    problems.append(f"channel between the data columns is {channel:.2f} um")
centre = (um(core.xMin()) + um(core.xMax())) / 2
channel_centre = (box(data[(1, 0)])[0] + box(data[(0, 0)])[2]) / 2
if abs(channel_centre - centre) > 5.0:
    problems.append(f"channel centre at {channel_centre:.1f} um, core centre at {centre:.1f} um")

tag_boxes = sorted(box(inst) for inst in tags.values())
tag_boxes.sort(key=lambda item: item[1])
if len({round(item[0], 3) for item in tag_boxes}) != 1:
    problems.append("tag macros are not in one column")
for first, second in zip(tag_boxes, tag_boxes[1:]):
    if abs(second[1] - first[3] - TAG_SPACING_UM) > 0.1:
        problems.append(f"tag macros {second[1] - first[3]:.3f} um apart, expected {TAG_SPACING_UM}")
if tag_boxes[0][2] > box(data[(0, 0)])[0]:
    problems.append("tag column is not west of the bank 0 column")

grid = block.getTech().getManufacturingGrid()
for inst in macros:
    bbox = inst.getBBox()
    if bbox.xMin() % grid or bbox.yMin() % grid:
        problems.append(f"{inst.getName()} is off the manufacturing grid")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        problems.append(f"{inst.getName()} is not fixed")
    if bbox.xMin() < core.xMin() or bbox.yMin() < core.yMin() or bbox.xMax() > core.xMax() or bbox.yMax() > core.yMax():
        problems.append(f"{inst.getName()} lies outside the core")
verdict("macro placement and orientation", problems)

# HALOS
# Each macro carries a halo, and no cell is placed inside it.
problems = []
keepouts = []
for inst in macros:
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < MIN_HALO_UM * dbu:
        problems.append(f"{inst.getName()} has no halo of {MIN_HALO_UM} um")
        continue
    bbox = inst.getBBox()
    keepouts.append((inst.getName(), bbox.xMin() - halo.xMin(), bbox.yMin() - halo.yMin(),
                     bbox.xMax() + halo.xMax(), bbox.yMax() + halo.yMax()))
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    bbox = inst.getBBox()
    for name, x0, y0, x1, y1 in keepouts:
        if bbox.xMin() < x1 and x0 < bbox.xMax() and bbox.yMin() < y1 and y0 < bbox.yMax():
            problems.append(f"{inst.getName()} lies in the halo of {name}")
verdict("halos", problems)

# PIN SIDES
# Each interface has its edge and, where the plan says so, its part of it.
data_west = box(data[(0, 0)])[0]
data_east = box(data[(1, 0)])[2]
die_x = um(die.xMax())
die_y = um(die.yMax())
sides = [
    (r"req_.*", "west", None),
    (r"clk|rst_n", "west", (0.4 * die_y, 0.6 * die_y)),
    (r"quad_.*", "east", None),
    (r"miss_.*|fill_.*", "north", (data_west - 10, data_east + 10)),
    (r"load_in_data.*", "north", (die_x / 2, die_x)),
    (r"load_out_data.*", "south", (die_x / 2, die_x)),
    (r"ring_.*|scan_.*", "south", (0, die_x / 2)),
]
problems = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    rule = next((rule for rule in sides if re.fullmatch(rule[0], re.sub(r"\[\d+\]$", "", name))), None)
    if rule is None:
        problems.append(f"{name} belongs to no interface")
        continue
    pins = bterm.getBPins()
    if not pins or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
        problems.append(f"{name} is not placed")
        continue
    pin = pins[0].getBBox()
    x = um(pin.xMin() + pin.xMax()) / 2
    y = um(pin.yMin() + pin.yMax()) / 2
    edge = {pin.xMin() <= die.xMin(): "west", pin.xMax() >= die.xMax(): "east",
            pin.yMin() <= die.yMin(): "south", pin.yMax() >= die.yMax(): "north"}.get(True)
    if edge != rule[1]:
        problems.append(f"{name} on the {edge} edge, expected {rule[1]}")
        continue
    if rule[2]:
        position = y if edge in ("west", "east") else x
        if not rule[2][0] <= position <= rule[2][1]:
            problems.append(f"{name} at {position:.1f} um, outside {rule[2][0]:.1f} to {rule[2][1]:.1f} um of the {edge} edge")
verdict("pin sides", problems)

# ROUTING LAYERS
# Signals stay on M1 to M7. M8 and M9 carry only the supply straps.
problems = []
tech = block.getTech()
order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
if config.get("MAX_ROUTING_LAYER") != "M7":
    problems.append(f"flow settings route signals up to {config.get('MAX_ROUTING_LAYER')}")
if order.get(config.get("MIN_ROUTING_LAYER"), 0) < order["M1"]:
    problems.append(f"flow settings route signals from {config.get('MIN_ROUTING_LAYER')}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            level = order.get(shape.getTechLayer().getName(), 0)
            if bterm.getSigType() in ("POWER", "GROUND"):
                if shape.getTechLayer().getName() != "M9":
                    problems.append(f"supply pin {bterm.getName()} on {shape.getTechLayer().getName()}")
            elif level > order["M7"]:
                problems.append(f"port {bterm.getName()} on {shape.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and order.get(layer.getName(), 0) > order["M7"]:
                problems.append(f"net {net.getName()} routed on {layer.getName()}")
                break
            step = decoder.next()
    for swire in net.getSWires():
        problems.append(f"signal net {net.getName()} has special wiring")
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    layers = set()
    for swire in net.getSWires() if net else []:
        for shape in swire.getWires():
            if not shape.isVia():
                layers.add(shape.getTechLayer().getName())
    for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
        if layer not in layers:
            problems.append(f"{name} has no straps on {layer}")
verdict("routing layers", problems)

# SCAN
# Every register is a scan flop with SE on scan_en. Once chains are stitched,
# there are 16 on clk, balanced within one flop, and one on ring_clk.
problems = []
scan_enable = block.findBTerm("scan_en").getNet()


def behind_buffers(net):
    for hop in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return net
        net = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()][0].getNet()
    return net


flops = {}
spare_flops = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith(("DFF", "DHL", "DLL")):
        problems.append(f"{inst.getName()} ({master}) has no scan")
    if master.startswith("SDF") and inst.getName().startswith("spare_"):
        spare_flops += 1
        if inst.findITerm("SE").getNet() == scan_enable:
            problems.append(f"spare flop {inst.getName()} has SE on scan_en")
        continue
    if master.startswith("SDF"):
        flops[inst.getName()] = inst
        if behind_buffers(inst.findITerm("SE").getNet()) != scan_enable:
            problems.append(f"{inst.getName()}/SE is not on scan_en")
own = sum(1 for inst in flops.values() if inst.findITerm("SI").getNet() == inst.findITerm("QN").getNet())
ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
if ports != SCAN_CHAINS_CLK + 1:
    problems.append(f"{ports} scan inputs, expected {SCAN_CHAINS_CLK + 1} chains")
if own == len(flops):
    problems.append(f"chains not stitched: all {len(flops)} scan flops hold SI on their own QN")
else:
    # Hold buffers may stand between two flops of a chain, beside repair
    # buffers on the same net, so the search goes through every buffer.
    def search(net, found):
        nets = [net]
        for hop in range(8):
            following = []
            for net in nets:
                if net is None:
                    continue
                result = found(net)
                if result is not None:
                    return result
                for iterm in net.getITerms():
                    if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                        following += [item.getNet() for item in iterm.getInst().getITerms() if item.isOutputSignal()]
            nets = following
        return None

    def next_flop(net):
        return search(net, lambda net: next((iterm.getInst() for iterm in net.getITerms()
                                             if iterm.getMTerm().getName() == "SI"), None))

    def port_after(net):
        return search(net, lambda net: net.getBTerms()[0].getName() if net.getBTerms() else None)

    def clock_port(net):
        for hop in range(64):
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
            if inst.findITerm(pin) is None:
                return None
            net = inst.findITerm(pin).getNet()
        return None

    # A chain ends at its own scan_out, stays in one clock domain, and never
    # ends on a synchronizer's first stage.
    lengths = []
    for index in range(SCAN_CHAINS_CLK + 1):
        expected_clock = "clk" if index < SCAN_CHAINS_CLK else "ring_clk"
        inst = next_flop(block.findBTerm(f"scan_in[{index}]").getNet())
        seen = set()
        last = None
        while inst is not None and inst.getName() not in seen:
            seen.add(inst.getName())
            if inst.getName().startswith("spare_"):
                problems.append(f"chain {index} holds the spare flop {inst.getName()}")
            clock = clock_port(inst.findITerm("CLK").getNet())
            if clock != expected_clock:
                problems.append(f"chain {index} holds {inst.getName()} on {clock}, expected {expected_clock}")
            last = inst
            inst = next_flop(inst.findITerm("QN").getNet())
        if inst is not None:
            problems.append(f"chain {index} loops at {inst.getName()}")
        if last is None:
            problems.append(f"chain {index} is empty")
        else:
            if port_after(last.findITerm("QN").getNet()) != f"scan_out[{index}]":
                problems.append(f"chain {index} does not end at scan_out[{index}]")
            if last.getName().endswith("first_stage$_DFF_P_"):
                problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
        lengths.append(len(seen))
    clk_lengths = lengths[:SCAN_CHAINS_CLK]
    if max(clk_lengths) - min(clk_lengths) > 1:
        problems.append(f"clk chains range from {min(clk_lengths)} to {max(clk_lengths)} flops")
    if sum(lengths) != len(flops):
        problems.append(f"chains hold {sum(lengths)} of {len(flops)} scan flops")
    print(f"     chain lengths {clk_lengths} and {lengths[-1]} on ring_clk, {spare_flops} spare flops off the chains")
verdict("scan", problems)

if failures:
    print(f"FAIL {len(failures)} checks failed: {', '.join(failures)}")
    sys.exit(1)
print("PASS floorplan and scan targets")
