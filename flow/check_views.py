import csv
import hashlib
import json
import os
import re
import subprocess
import sys

import odb

database_path, views, signoff = sys.argv[1:4]
grades = sys.argv[4:]
if not grades:
    sys.exit("check_views: no speed grade given after the sign-off folder")
corners = ["SS", "TT", "FF"]
modes = ["func", "shift"]
signal_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
supplies = {"VDD": "primary_power", "VSS": "primary_ground"}
checks = 0
failures = 0


def report(passed, name, detail):
    global checks, failures
    checks += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def problems_text(problems, limit=4):
    return "; ".join(problems[:limit]) + (f"; and {len(problems) - limit} more" if len(problems) > limit else "")


def judge(name, problems, detail):
    report(not problems, name, problems_text(problems) if problems else detail)


def path(name):
    return os.path.join(views, name)


def read(name):
    with open(path(name)) as file:
        return file.read()


def plain(name):
    return name.replace("\\", "")


def digest(file_path):
    hasher = hashlib.sha256()
    with open(file_path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# A part that cannot run fails with the reason, and the others go on.
def run(name, part):
    try:
        part()
    except Exception as error:
        report(False, name, f"could not be checked ({type(error).__name__}: {error})")


# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_um = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)

ports = {}
port_shapes = {}
for term in block.getBTerms():
    ports[term.getName()] = (term.getIoType(), term.getSigType())
    for pin in term.getBPins():
        for box in pin.getBoxes():
            rect = tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            port_shapes.setdefault(term.getName(), set()).add((box.getTechLayer().getName(), rect))
signal_ports = {name: kind for name, kind in ports.items() if kind[1] not in ("POWER", "GROUND")}
supply_ports = {name: kind for name, kind in ports.items() if kind[1] in ("POWER", "GROUND")}

masters = {}
for library in database.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = {term.getName(): term.getIoType() for term in master.getMTerms()
                                     if term.getSigType() not in ("POWER", "GROUND")}
logic_instances = {plain(inst.getName()): inst.getMaster().getName() for inst in block.getInsts()
                   if masters[inst.getMaster().getName()]}
physical_instances = {plain(inst.getName()) for inst in block.getInsts()} - set(logic_instances)
routed_nets = {plain(net.getName()) for net in block.getNets() if not net.isSpecial() and net.getWire() is not None}
database_pins = set(signal_ports)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            database_pins.add(f"{plain(inst.getName())}.{iterm.getMTerm().getName()}")


def side(shapes):
    x = sum((rect[0] + rect[2]) / 2 for _, rect in shapes) / len(shapes)
    y = sum((rect[1] + rect[3]) / 2 for _, rect in shapes) / len(shapes)
    distances = {"west": x - die_um[0], "east": die_um[2] - x, "south": y - die_um[1], "north": die_um[3] - y}
    return min(distances, key=distances.get)


# FILES
names = ["ttag.odb", "ttag.gds", "ttag.lef", "ttag.v", "ttag_power.v", "scan_chains.tsv", "ttag_virus_activity.tcl"]
names += [f"ttag_{corner}.spef" for corner in corners]
names += [f"ttag_{grade}_{mode}.sdc" for grade in grades for mode in modes]
names += [f"ttag_{grade}_{corner}.lib" for grade in grades for corner in corners]
for name in names:
    size = os.path.getsize(path(name)) if os.path.exists(path(name)) else 0
    report(size > 0, name, f"{size} bytes")


# ROUTED DATABASE
def check_database():
    same = digest(path("ttag.odb")) == digest(database_path)
    report(same, "odb", "a copy of the final database" if same else f"differs from {database_path}")


# ABSTRACT
# Rectangles are compared in um to 1 nm. Obstructions are judged by area:
# M1 to M7 must be covered everywhere except within 0.5 um of a pin on the
# layer, and no obstruction may touch a pin.
def subtract(base, cuts):
    cuts = [(max(c[0], base[0]), max(c[1], base[1]), min(c[2], base[2]), min(c[3], base[3])) for c in cuts]
    cuts = [c for c in cuts if c[0] < c[2] and c[1] < c[3]]
    edges = sorted({base[1], base[3]} | {c[1] for c in cuts} | {c[3] for c in cuts})
    pieces = []
    for low, high in zip(edges, edges[1:]):
        x = base[0]
        for start, end in sorted((c[0], c[2]) for c in cuts if c[1] <= low and c[3] >= high):
            if start > x:
                pieces.append((x, low, start, high))
            x = max(x, end)
        if x < base[2]:
            pieces.append((x, low, base[2], high))
    return pieces


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def parse_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match[2]
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[match[1]] = {"direction": direction[1] if direction else None, "use": use[1] if use else None,
                          "shapes": layer_rects(body)}
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructions = {}
    for layer, rect in layer_rects(obstruction[1] if obstruction else ""):
        obstructions.setdefault(layer, []).append(rect)
    return (float(size[1]), float(size[2])) if size else None, pins, obstructions


def layer_rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(round(float(value) + die_um[index % 2], 3) for index, value in enumerate(words[1:5]))))
    return shapes


def check_lef():
    size, pins, obstructions = parse_lef(read("ttag.lef"))
    width, height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    report(size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3, "lef outline",
           f"{size} um for a die of {width:.3f} x {height:.3f} um")

    problems = [f"{name} missing" for name in sorted(set(ports) - set(pins))]
    problems += [f"{name} is no port of the database" for name in sorted(set(pins) - set(ports))]
    for name in sorted(set(ports) & set(pins)):
        expected = ports[name]
        if (pins[name]["direction"], pins[name]["use"]) != expected:
            problems.append(f"{name} is {pins[name]['direction']} {pins[name]['use']}, the database has {expected[0]} {expected[1]}")
    judge("lef ports", problems, f"{len(pins)} pins with the database's directions and uses")

    problems = []
    tally = {}
    for name in sorted(set(signal_ports) & set(pins)):
        if not pins[name]["shapes"] or name not in port_shapes:
            problems.append(f"{name} has no shape")
            continue
        found, expected = side(pins[name]["shapes"]), side(port_shapes[name])
        tally[found] = tally.get(found, 0) + 1
        if found != expected:
            problems.append(f"{name} is on the {found} edge, the database places it on the {expected}")
    judge("lef pin sides", problems, ", ".join(f"{count} {edge}" for edge, count in sorted(tally.items())))

    problems = []
    for name in sorted(set(ports) & set(pins)):
        if set(pins[name]["shapes"]) != port_shapes.get(name, set()):
            problems.append(f"{name} has {sorted(pins[name]['shapes'])[:2]}, the database {sorted(port_shapes.get(name, set()))[:2]}")
    judge("lef pin shapes", problems, "every pin shape as placed in the database")

    problems = [] if supply_ports else ["the database has no supply port"]
    for name in supply_ports:
        layers = {layer for layer, _ in pins.get(name, {}).get("shapes", [])}
        if layers != {"M9"}:
            problems.append(f"{name} on {sorted(layers)}")
    high = [name for name in signal_ports if name in pins and {layer for layer, _ in pins[name]["shapes"]} - set(signal_layers)]
    problems += [f"signal pin {name} above M7" for name in high]
    judge("lef supply pins", problems, ", ".join(f"{name} {len(pins[name]['shapes'])} shapes on M9" for name in sorted(supply_ports)))

    problems = []
    die_rect = tuple(round(value, 3) for value in die_um)
    for layer, rects in sorted(obstructions.items()):
        outside = [rect for rect in rects if subtract(rect, [die_rect])]
        if outside:
            problems.append(f"{layer} obstruction {outside[0]} leaves the die")
    for layer in signal_layers + ["M8", "M9"]:
        pin_rects = [rect for shapes in pins.values() for shape_layer, rect in shapes["shapes"] if shape_layer == layer]
        touching = [(rect, pin) for rect in obstructions.get(layer, []) for pin in pin_rects if overlaps(rect, pin)]
        if touching:
            problems.append(f"{layer} obstruction {touching[0][0]} covers the pin at {touching[0][1]}")
    for layer in signal_layers:
        if layer not in obstructions:
            problems.append(f"no obstruction on {layer}")
            continue
        near = [(r[0] - 0.5, r[1] - 0.5, r[2] + 0.5, r[3] + 0.5)
                for shapes in pins.values() for shape_layer, r in shapes["shapes"] if shape_layer == layer]
        open_area = [piece for gap in subtract(die_rect, obstructions[layer]) for piece in subtract(gap, near)]
        if open_area:
            problems.append(f"{layer} is open away from pins at {open_area[0]}")
    problems += [f"obstruction on {layer}" for layer in sorted(obstructions) if layer not in signal_layers + ["M8", "M9"]]
    counts = ", ".join(f"{layer} {len(obstructions.get(layer, []))}" for layer in signal_layers + ["M8", "M9"])
    judge("lef obstructions", problems, f"M1 to M7 cover the die with the pins cut out; rectangles {counts}")


# TIMING MODELS
# The reader takes the subset of Liberty that write_timing_model writes:
# groups, complex attributes and simple attributes, one statement a line or
# several on one line, with backslash continuations. Anything else is an
# error, so a file it cannot read fails its checks.
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
COMPLEX = re.compile(r'(\w+)\s*\(([^()]*)\)\s*;')
SIMPLE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;"{}]*?)\s*(?:;|$)')
liberty_cache = {}


def liberty_arguments(text):
    return [quoted or bare for quoted, bare in re.findall(r'"([^"]*)"|([^,\s"]+)', text)]


def read_liberty(name):
    if name in liberty_cache:
        return liberty_cache[name]
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), read(name), flags=re.S)
    root = {"name": None, "args": [], "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        line = pending + line.strip()
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        pending = ""
        while line:
            group, simple = GROUP.match(line), SIMPLE.match(line)
            complex_attribute = COMPLEX.match(line)
            if group:
                node = {"name": group[1], "args": liberty_arguments(group[2]), "attributes": {}, "complex": {},
                        "groups": [], "line": start}
                stack[-1]["groups"].append(node)
                stack.append(node)
                line = line[group.end():].strip()
            elif line.startswith("}"):
                if len(stack) == 1:
                    raise ValueError(f"{name} line {start}: a brace closes no group")
                stack.pop()
                line = line[1:].strip()
            elif complex_attribute:
                stack[-1]["complex"].setdefault(complex_attribute[1], []).append(liberty_arguments(complex_attribute[2]))
                line = line[complex_attribute.end():].strip()
            elif simple:
                stack[-1]["attributes"][simple[1]] = simple[2].strip('"')
                line = line[simple.end():].strip()
            else:
                raise ValueError(f"{name} line {start}: cannot read {line[:60]!r}")
    if pending or len(stack) != 1:
        raise ValueError(f"{name}: the file ends inside group {stack[-1]['name']} of line {stack[-1].get('line')}")
    libraries = [node for node in root["groups"] if node["name"] == "library"]
    if len(root["groups"]) != 1 or len(libraries) != 1 or root["attributes"] or root["complex"]:
        raise ValueError(f"{name}: holds {len(libraries)} library groups and {len(root['groups'])} groups in all, not one library")
    liberty_cache[name] = libraries[0]
    return libraries[0]


def liberty_cell(library):
    cells = [node for node in library["groups"] if node["name"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"library {library['args']} has {len(cells)} cells, not one")
    return cells[0]


# Pins stand in the cell or in its bus groups.
def liberty_pins(group):
    for node in group["groups"]:
        if node["name"] in ("pin", "pg_pin"):
            yield node
        elif node["name"] == "bus":
            yield from liberty_pins(node)


def check_liberty(grade, corner):
    library = read_liberty(f"ttag_{grade}_{corner}.lib")
    cell = liberty_cell(library)
    pins = {}
    for node in liberty_pins(cell):
        value = node["attributes"].get("pg_type" if node["name"] == "pg_pin" else "direction")
        pins[plain(node["args"][0])] = (node["name"], value)
    problems = []
    if library["args"] != [f"ttag_{grade}_{corner}"] or cell["args"] != ["ttag"]:
        problems.append(f"library {library['args']} cell {cell['args']}")
    problems += [f"{name} missing" for name in sorted(set(ports) - set(pins))]
    problems += [f"{name} is no port of the database" for name in sorted(set(pins) - set(ports))]
    for name in sorted(set(signal_ports) & set(pins)):
        expected = ("pin", signal_ports[name][0].lower())
        if pins[name] != expected:
            problems.append(f"{name} is {pins[name][0]} {pins[name][1]}, the database has {expected[1]}")
    for name in sorted(set(supply_ports) & set(pins)):
        expected = ("pg_pin", supplies.get(name))
        if pins[name] != expected:
            problems.append(f"supply {name} is {pins[name][0]} {pins[name][1]}")
    arcs = sum(1 for node in liberty_pins(cell) for group in node["groups"] if group["name"] == "timing")
    judge(f"liberty {grade} {corner} ports", problems,
          f"{len(pins) - len(supply_ports)} signal pins and {len(supply_ports)} pg_pins as in the database, {arcs} timing groups")


# An arc is a timing group, named by its pin and its own attributes
# (related_pin, timing_type, timing_sense and any other), numbered where one
# pin repeats a name. Each holds its tables by group name.
def liberty_arcs(library):
    arcs = {}
    repeats = {}
    for pin in liberty_pins(liberty_cell(library)):
        for group in pin["groups"]:
            if group["name"] != "timing":
                continue
            name = (plain(pin["args"][0]), tuple(sorted(group["attributes"].items())))
            number = repeats[name] = repeats.get(name, -1) + 1
            tables = {}
            for table in group["groups"]:
                if table["name"] in tables:
                    raise ValueError(f"{name[0]} has two {table['name']} tables in one timing group")
                shape = tuple((key, tuple(map(tuple, table["complex"][key]))) for key in sorted(table["complex"]) if key != "values")
                values = [float(value) for row in table["complex"].get("values", []) for text in row for value in text.split(",")]
                tables[table["name"]] = (table["args"], shape, values)
            arcs[name + (number,)] = tables
    return arcs


def arc_text(key):
    attributes = dict(key[1])
    related = f" from {attributes['related_pin']}" if "related_pin" in attributes else ""
    return f"{key[0]} {attributes.get('timing_type', 'arc')}{related}"


# ORDER ACROSS CORNERS
# Every delay and transition value must be largest at SS and smallest at FF:
# each is a sum of cell and wire delays, which all shrink from SS to FF. A
# setup, hold, recovery or removal constraint is compared for presence, table
# template and index only. It is a data path less a clock path plus the
# register's own constraint, and the two paths scale by different amounts
# between corners, so neither the value nor the sum of a setup and its hold
# (the window) has an order. Release 1.5's first view check held windows to
# the delay order and failed on one of 1,202 per grade, at req_line_addr0[16]
# from clk: 89.366, 58.229 and 58.802 ps at SS, TT and FF, the hold rising by
# 8.6 ps from TT to FF while the setup fell by 8.0. A model written with the
# wrong corner's libraries loaded is still caught, by its clock-to-output and
# other delay arcs.
ORDERED_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}


def check_corners(grade):
    arcs = {corner: liberty_arcs(read_liberty(f"ttag_{grade}_{corner}.lib")) for corner in corners}
    names = sorted(set().union(*arcs.values()))
    common = [key for key in names if all(key in arcs[corner] for corner in corners)]
    problems = []
    for key in names:
        if key not in common:
            present = [corner for corner in corners if key in arcs[corner]]
            missing = [corner for corner in corners if key not in arcs[corner]]
            problems.append(f"{arc_text(key)} is at {'/'.join(present)} and missing at {'/'.join(missing)}")

    disorder = []
    ordered_values = 0

    def order(label, triple):
        if not triple[0] >= triple[1] >= triple[2]:
            disorder.append(f"{label} is {triple[0]:g}/{triple[1]:g}/{triple[2]:g} at SS/TT/FF")

    # Tables of one arc must agree in template and index before values are compared.
    constrained = []
    for key in common:
        tables = [arcs[corner][key] for corner in corners]
        kinds = sorted(set().union(*tables))
        for kind in kinds:
            if any(kind not in table for table in tables):
                at = "/".join(corner for corner, table in zip(corners, tables) if kind in table)
                problems.append(f"{arc_text(key)} has {kind} at {at} only")
            elif len({(tuple(table[kind][0]), table[kind][1]) for table in tables}) != 1:
                problems.append(f"{arc_text(key)} {kind} differs in template or index between corners")
            elif len({len(table[kind][2]) for table in tables}) != 1 or not tables[0][kind][2]:
                problems.append(f"{arc_text(key)} {kind} has {[len(table[kind][2]) for table in tables]} values at SS/TT/FF")
            elif kind in ORDERED_TABLES:
                for index, triple in enumerate(zip(*(table[kind][2] for table in tables))):
                    ordered_values += 1
                    order(f"{arc_text(key)} {kind}[{index}]", triple)
            elif kind not in CONSTRAINT_TABLES:
                problems.append(f"{arc_text(key)} has a {kind} table, for which the check has no rule")
        if CONSTRAINT_TABLES & set(kinds):
            constrained.append(key)

    if disorder:
        problems.insert(0, f"{len(disorder)} values out of the order SS >= TT >= FF, first " + "; ".join(disorder[:3]))
    judge(f"liberty {grade} across corners", problems,
          f"{len(common)} arcs compared at SS, TT and FF; {ordered_values} delay and transition values in the order "
          f"SS >= TT >= FF; {len(constrained)} constraint arcs compared for presence, template and index")


# NETLISTS
def parse_netlist(text):
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", header[3], re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{name}[{bit}]"] = direction
            else:
                declared[name] = direction
    cells = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", header[3], re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[plain(name.lstrip("\\"))] = (master, connections)
    return header[1], declared, cells


netlist_cells = {}


def check_netlist(name, with_supplies):
    module, declared, cells = parse_netlist(read(name))
    expected = {port: kind[0].lower() for port, kind in (ports if with_supplies else signal_ports).items()}
    problems = [] if module == "ttag" else [f"module {module}"]
    problems += [f"{port} missing" for port in sorted(set(expected) - set(declared))]
    problems += [f"{port} is no port of the database" for port in sorted(set(declared) - set(expected))]
    problems += [f"{port} is {declared[port]}, the database has {expected[port]}"
                 for port in sorted(set(expected) & set(declared)) if declared[port] != expected[port]]
    judge(f"netlist {name} ports", problems, f"{len(declared)} ports with the database's directions")

    missing = sorted(set(logic_instances) - set(cells))
    extra = sorted(set(cells) - set(logic_instances))
    changed = sorted(inst for inst in set(cells) & set(logic_instances) if cells[inst][0] != logic_instances[inst])
    problems = [f"{inst} missing" for inst in missing[:3]]
    problems += [f"{inst} is {'a fill or tap cell' if inst in physical_instances else 'not in the database'}" for inst in extra[:3]]
    problems += [f"{len(missing) + len(extra)} instances differ in all"] if len(missing) + len(extra) > 3 else []
    problems += [f"{inst} is {cells[inst][0]}, the database has {logic_instances[inst]}" for inst in changed[:3]]
    judge(f"netlist {name} instances", problems, f"{len(cells)} instances, every logic cell of the database")
    if not with_supplies:
        netlist_cells.update(cells)


# SCAN CHAINS
# Each SI pin is followed back through buffers and inverters to a scan
# flop's output or a scan input port, and each clock pin back through the
# tree and clock gates to a clock port.
def check_chains():
    if not netlist_cells:
        raise RuntimeError("the netlist could not be read")
    drivers = {}
    for inst, (master, connections) in netlist_cells.items():
        for pin, net in connections.items():
            if masters.get(master, {}).get(pin) == "OUTPUT" and net:
                drivers[net] = (inst, pin)
    input_ports = {name for name, kind in signal_ports.items() if kind[0] == "INPUT"}

    def back(net):
        inversions = 0
        for _ in range(64):
            if net in input_ports:
                return net, inversions
            if net not in drivers:
                return None, inversions
            inst, pin = drivers[net]
            master, connections = netlist_cells[inst]
            if "SI" in masters[master]:
                return inst, inversions + (pin == "QN")
            if not master.startswith(("BUF", "HB", "INV")):
                return None, inversions
            inversions += master.startswith("INV")
            net = connections["A"]
        return None, inversions

    def clock_port(net):
        for _ in range(64):
            if net in input_ports:
                return net
            if net not in drivers:
                return None
            inst, _ = drivers[net]
            master, connections = netlist_cells[inst]
            if master.startswith("ICG"):
                net = connections.get("CLK")
            elif master.startswith(("BUF", "INV")):
                net = connections.get("A")
            else:
                return None
        return None

    # Spare flops have SI tied low and belong to no chain.
    flops = {inst for inst, (master, _) in netlist_cells.items() if "SI" in masters.get(master, {})}
    spares = {inst for inst in flops if inst.startswith("spare_")}
    flops -= spares
    following = {}
    problems = []
    for inst in sorted(spares):
        source, _ = back(netlist_cells[inst][1].get("SI"))
        if source is not None:
            problems.append(f"the spare flop {inst} takes SI from {source}")
    for inst in sorted(flops):
        source, inversions = back(netlist_cells[inst][1].get("SI"))
        if source is None:
            problems.append(f"SI of {inst} comes from no flop or scan input")
        elif source in following:
            problems.append(f"{source} feeds two SI pins")
        else:
            following[source] = (inst, inversions)

    traced = []
    index = 0
    while f"scan_in[{index}]" in ports:
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        flops_found = []
        name, inverted = scan_in, 0
        while name in following and len(flops_found) <= len(flops):
            name, inversions = following[name]
            inverted = (inverted + inversions) % 2
            flops_found.append((name, inverted))
        last, _ = back(scan_out)
        if not flops_found or last != flops_found[-1][0]:
            problems.append(f"chain from {scan_in} does not reach {scan_out}")
        clocks = sorted({str(clock_port(netlist_cells[flop][1].get("CLK"))) for flop, _ in flops_found})
        traced.append({"scan_in": scan_in, "scan_out": scan_out, "flops": flops_found, "clocks": clocks})
        index += 1
    stitched = sum(len(chain["flops"]) for chain in traced)
    if stitched != len(flops):
        problems.append(f"the chains hold {stitched} of {len(flops)} scan flops")
    judge("scan chains in the netlist", problems,
          f"{len(traced)} chains trace from scan_in to scan_out through {len(flops)} scan flops, "
          f"{len(spares)} spare flops on none")

    with open(path("scan_chains.tsv")) as file:
        reader = csv.DictReader(file, delimiter="\t")
        rows = list(reader)
    columns = ["chain", "scan_in", "scan_out", "clock", "length", "position", "instance", "inverted"]
    if reader.fieldnames != columns:
        raise RuntimeError(f"scan_chains.tsv has the columns {reader.fieldnames}, not {columns}")
    listed = {}
    for row in rows:
        listed.setdefault(int(row["chain"]), []).append(row)
    length_problems, clock_problems, order_problems = [], [], []
    if sorted(listed) != list(range(len(traced))):
        length_problems.append(f"the file lists chains {sorted(listed)[:3]}..., the netlist has {len(traced)}")
    for number, chain in enumerate(traced):
        rows = sorted(listed.get(number, []), key=lambda row: int(row["position"]))
        lengths = {int(row["length"]) for row in rows} | {len(rows)}
        if lengths != {len(chain["flops"])}:
            length_problems.append(f"chain {number} is {sorted(lengths)} long in the file and {len(chain['flops'])} in the netlist")
        ends = {(row["scan_in"], row["scan_out"]) for row in rows}
        if ends != {(chain["scan_in"], chain["scan_out"])}:
            order_problems.append(f"chain {number} runs {sorted(ends)} in the file")
        clocks = sorted({row["clock"] for row in rows})
        if clocks != chain["clocks"]:
            clock_problems.append(f"chain {number} is on {clocks} in the file and {chain['clocks']} in the netlist")
        file_order = [(row["instance"], int(row["inverted"])) for row in rows]
        if file_order != chain["flops"]:
            first = next((position for position, (a, b) in enumerate(zip(file_order, chain["flops"])) if a != b),
                         min(len(file_order), len(chain["flops"])))
            order_problems.append(f"chain {number} differs from position {first}")
    lengths = [len(chain["flops"]) for chain in traced]
    judge("scan chain lengths", length_problems, f"{lengths}")
    domains = {}
    for number, chain in enumerate(traced):
        domains.setdefault("/".join(chain["clocks"]), []).append(number)
    judge("scan chain clocks", clock_problems, "; ".join(f"{clock} for chains {numbers}" for clock, numbers in domains.items()))
    judge("scan chain order", order_problems, "every flop and its inversion in the netlist's order")


# PARASITICS
def check_spef(corner):
    names = {}
    nets = set()
    spef_ports = {}
    design = None
    section = None
    with open(path(f"ttag_{corner}.spef")) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.split()[0]
            elif line.startswith("*D_NET"):
                section = None
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
            elif section == "*NAME_MAP" and line.startswith("*"):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "*PORTS" and line.strip():
                name, direction = line.split()[:2]
                spef_ports[plain(names.get(name, name))] = direction
    problems = [] if design == "ttag" else [f"design {design}"]
    missing, extra = sorted(routed_nets - nets), sorted(nets - routed_nets)
    problems += [f"{len(missing)} routed nets missing, first {missing[0]}"] if missing else []
    problems += [f"{len(extra)} nets not routed in the database, first {extra[0]}"] if extra else []
    letters = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    wrong = [name for name, kind in signal_ports.items() if spef_ports.get(name) != letters[kind[0]]]
    problems += [f"{len(wrong)} ports missing or of another direction, first {wrong[0]}"] if wrong else []
    judge(f"spef {corner} nets", problems, f"{len(nets)} nets for {len(routed_nets)} routed signal nets in the database")


# CONSTRAINTS
def parse_sdc(text):
    units = re.search(r"^set_units\s.*-time\s+(\w+)", text, re.M)
    clocks = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
    constrained = set()
    for line in re.findall(r"^set_(?:input|output)_delay .*$", text, re.M):
        for group in re.findall(r"\[get_ports \{([^}]+)\}\]", line):
            constrained.update(group.split())
    return units[1] if units else None, clocks, references, constrained


# A grade is named by its core clock in MHz, so its functional clk period is
# 1e6 / grade ps to within 1 ps of rounding.
def grade_period(grade):
    return 1e6 / int(grade)


def check_sdc(grade, mode):
    text = read(f"ttag_{grade}_{mode}.sdc")
    units, clocks, references, constrained = parse_sdc(text)
    named = re.search(r"^# Grade (\w+) ", text, re.M)
    problems = [] if units == "ps" else [f"time unit {units}, the kit's Liberty is in ps"]
    if not named or named[1] != grade:
        problems.append(f"the header names grade {named[1] if named else None}")
    if mode == "func" and abs(clocks.get("clk", 0) - grade_period(grade)) > 1:
        problems.append(f"clk period {clocks.get('clk')} ps, grade {grade} needs {grade_period(grade):.0f} ps")
    problems += [f"clock {name} has no port" for name in clocks if name not in ports]
    clock_ports = set(clocks)
    loose = sorted(set(signal_ports) - constrained - clock_ports)
    problems += [f"{len(loose)} ports without a delay, first {loose[0]}"] if loose else []
    for reference in sorted(references):
        inst, _, pin = reference.rpartition("/")
        if f"{plain(inst)}.{pin}" not in database_pins:
            problems.append(f"reference pin {reference} is not in the database")
    judge(f"sdc {grade} {mode}", problems, f"clocks {', '.join(f'{name} {period:g} ps' for name, period in clocks.items())}, "
                                           f"{len(constrained)} ports constrained, reference pins {sorted(references)}")

    # Sign-off writes what it read in ns. The run was made in one grade, found
    # from its functional clk period. The other grades differ from it only in
    # that period and the budgets, so for them the functional clk is left out.
    def effective(run_mode):
        with open(os.path.join(signoff, "timing", run_mode, "SS", "effective.sdc")) as file:
            return parse_sdc(file.read())

    signoff_period = 1000 * effective("func")[1].get("clk", 0)
    signoff_grades = [name for name in grades if abs(signoff_period - grade_period(name)) <= 1]
    _, signoff_clocks, signoff_references, signoff_constrained = effective(mode)
    problems = [] if len(signoff_grades) == 1 else [f"sign-off read clk at {signoff_period:g} ps, the period of {len(signoff_grades)} grades"]
    for name in sorted(set(clocks) | set(signoff_clocks)):
        if mode == "func" and name == "clk" and signoff_grades != [grade]:
            continue
        if abs(clocks.get(name, 0) - 1000 * signoff_clocks.get(name, 0)) > 1e-3:
            problems.append(f"clock {name} {clocks.get(name)} ps, sign-off {signoff_clocks.get(name)} ns")
    if references != signoff_references:
        problems.append(f"reference pins {sorted(references)}, sign-off {sorted(signoff_references)}")
    if constrained != signoff_constrained:
        problems.append(f"{len(constrained ^ signoff_constrained)} ports constrained differently")
    compared = "clocks" if signoff_grades == [grade] or mode != "func" else "clocks other than clk"
    judge(f"sdc {grade} {mode} against sign-off", problems,
          f"{compared}, constrained ports and reference pins as sign-off read them at SS in grade {'/'.join(signoff_grades)}")


# LAYOUT
def check_gds():
    technology = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")
    result = subprocess.run([os.environ.get("KLAYOUT_PYTHON", "python3"), os.path.join(os.path.dirname(__file__), "check_views_gds.py"),
                             path("ttag.gds"), technology], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else f"exit {result.returncode}")
    facts = json.loads(result.stdout)

    outline = facts["outline"]
    good = facts["tops"] == ["ttag"] and outline is not None and all(abs(a - b) < 1e-3 for a, b in zip(outline, die_um))
    report(good, "gds top cell", f"top cells {facts['tops']}, die area {outline}")

    # Above M7 only the supply grid may appear: M8, M9 and their vias, and
    # the M9 supply pins with their labels.
    allowed = {"V7", "M8", "V8", "M9", "M9.PIN", "M9.LABEL"}
    upper_numbers = {int(key.split("/")[0]) for name, key in facts["numbers"].items() if name.split(".")[0] in ("V7", "M8", "V8", "M9", "V9")}
    problems = [f"{key} {name}".strip() for key, name in sorted(facts["layers"].items())
                if int(key.split("/")[0]) in upper_numbers and name not in allowed]
    for metal in ("M8", "M9"):
        nets = facts["upper"].get(metal, {}).get("nets", {})
        if not nets.get("VDD") or not nets.get("VSS"):
            problems.append(f"{metal} holds no grid of both supplies ({nets})")
    layers = sorted({name for name in facts["layers"].values() if name})
    judge("gds layers", problems, f"{', '.join(layers)}")

    problems = []
    for metal in ("M8", "M9"):
        foreign = facts["upper"].get(metal, {}).get("foreign", [])
        problems += [f"{metal} shape of net {shape}" for shape in foreign]
    for layer in ("V7", "M8", "V8", "M9"):
        count = facts["upper"].get(layer, {}).get("outside_count", 0)
        if count:
            problems.append(f"{count} {layer} shapes off the supply straps, first at {facts['upper'][layer]['outside'][0]}")
    judge("gds above M7", problems, "M8 and M9 hold VDD and VSS alone, and every via there lies on a strap")

    problems = []
    labelled = {}
    for layer, texts in facts["labels"].items():
        for text in texts:
            labelled.setdefault(text, set()).add(layer)
    for name, shapes in port_shapes.items():
        layers = {layer for layer, _ in shapes}
        if labelled.get(name) != layers:
            problems.append(f"{name} labelled on {sorted(labelled.get(name, []))}, placed on {sorted(layers)}")
    problems += [f"label {name} is no port" for name in sorted(set(labelled) - set(port_shapes))]
    problems += [f"pin shape of {net} on {layer}" for layer in ("M8", "M9") for net in facts["pins"].get(layer, [])
                 if net not in supply_ports]
    judge("gds pins", problems, f"{len(labelled)} port labels on their database layers")


# POWER-VIRUS ACTIVITY
def check_activity():
    text = read("ttag_virus_activity.tcl")
    window = re.search(r"^# window_ns (\S+) (\S+)$", text, re.M)
    source = re.search(r"^# database sha256 (\w+)$", text, re.M)
    names = re.findall(r'^set "::so::activity\((.+?)\)" \{(\S+) (\S+)\}$', text, re.M)
    problems = []
    if not window or float(window[1]) >= float(window[2]):
        problems.append(f"no window in the header ({window[0] if window else None})")
    if not source or source[1] != digest(database_path):
        problems.append("the activity was not counted on this database")
    if not names:
        problems.append("no activity")
    unknown = sorted({plain(name) for name, _, _ in names} - database_pins)
    if unknown:
        problems.append(f"{len(unknown)} names are no pin of the database, first {unknown[0]}")
    with open(os.path.join(signoff, "activity", "run.log")) as file:
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", file.read(), re.M))
    expected = (figures.get("virus_start_ns"), figures.get("virus_end_ns"))
    if window and (window[1], window[2]) != expected:
        problems.append(f"window {window[1]} to {window[2]} ns, the run's virus window is {expected[0]} to {expected[1]} ns")
    judge("activity", problems, f"{len(names)} pins and ports over {window[1]} to {window[2]} ns, the run's virus window"
          if window else "")


run("odb", check_database)
run("lef", check_lef)
for grade in grades:
    for corner in corners:
        run(f"liberty {grade} {corner} ports", lambda: check_liberty(grade, corner))
    run(f"liberty {grade} across corners", lambda: check_corners(grade))
run("netlist ttag.v", lambda: check_netlist("ttag.v", False))
run("netlist ttag_power.v", lambda: check_netlist("ttag_power.v", True))
run("scan chains", check_chains)
for corner in corners:
    run(f"spef {corner}", lambda: check_spef(corner))
for grade in grades:
    for mode in modes:
        run(f"sdc {grade} {mode}", lambda: check_sdc(grade, mode))
run("gds", check_gds)
run("activity", check_activity)

if failures:
    print(f"FAIL views: {failures} of {checks} checks failed")
else:
    print(f"PASS views: {checks} checks")
sys.exit(1 if failures else 0)
