import math

import odb

PREFIX = "spare_"

# GROUP CONTENTS
# Two rows a group. Every input is tied low through the tie cell named with
# it, and every output is left open, so a metal-only change can take any cell.
# A tie net must not share its tie cell's name, or Yosys cannot read the
# netlist.
ROWS = [
    [("ff0", "SDFHx1_ASAP7_75t_L", "tie0"), ("ff1", "SDFHx1_ASAP7_75t_L", "tie1"),
     ("aoi22", "AOI22x1_ASAP7_75t_R", "tie0"), ("oai22", "OAI22x1_ASAP7_75t_R", "tie1"),
     ("tie0", "TIELOx1_ASAP7_75t_R", None), ("tie1", "TIELOx1_ASAP7_75t_R", None)],
    [("inv0", "INVx2_ASAP7_75t_R", "tie2"), ("inv1", "INVx2_ASAP7_75t_R", "tie2"),
     ("inv2", "INVx2_ASAP7_75t_R", "tie2"), ("nand0", "NAND2x1_ASAP7_75t_R", "tie2"),
     ("nand1", "NAND2x1_ASAP7_75t_R", "tie2"), ("nor0", "NOR2x1_ASAP7_75t_R", "tie2"),
     ("nor1", "NOR2x1_ASAP7_75t_R", "tie2"), ("tie2", "TIELOx1_ASAP7_75t_R", None),
     ("tie3", "TIELOx1_ASAP7_75t_R", None), ("aoi21", "AOI21x1_ASAP7_75t_R", "tie3"),
     ("oai21", "OAI21x1_ASAP7_75t_R", "tie3"), ("and2", "AND2x2_ASAP7_75t_R", "tie3"),
     ("or2", "OR2x2_ASAP7_75t_R", "tie3"), ("xor2", "XOR2x2_ASAP7_75t_R", "tie3"),
     ("buf", "BUFx2_ASAP7_75t_R", "tie3")],
]


def is_spare(inst):
    return inst.getName().startswith(PREFIX)


def column_targets(box, pitch_x, pitch_y):
    x0, y0, x1, y1 = box
    columns = max(1, math.ceil((x1 - x0) / pitch_x))
    rows = max(1, math.ceil((y1 - y0) / pitch_y))
    return [(x0 + (column + 0.5) * (x1 - x0) / columns, y0 + (row + 0.5) * (y1 - y0) / rows)
            for column in range(columns) for row in range(rows)]


def place_groups(block, regions, obstacles, pitch_x, pitch_y, reach):
    """Places a group near each target of each region and returns report lines."""
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    rows = list(block.getRows())
    masters = {}
    for row_cells in ROWS:
        for _, name, _ in row_cells:
            masters[name] = db.findMaster(name)
            if masters[name] is None:
                raise RuntimeError(f"spares: no master {name}")
    widths = [sum(masters[name].getWidth() for _, name, _ in row_cells) for row_cells in ROWS]
    site_width = rows[0].getSite().getWidth()

    # Existing cells and macro halos are obstacles, in DBU.
    blocked = [tuple(round(value * dbu) for value in box) for box in obstacles]
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def inside(point, box):
        return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

    lines = []
    centres = []
    index = 0
    for region_name, box in regions:
        for target in column_targets(box, pitch_x, pitch_y):
            if any(inside(target, obstacle) for obstacle in obstacles):
                lines.append(f"spares: {region_name} target ({target[0]:.1f}, {target[1]:.1f}) lies under a macro, no group")
                continue
            near = [blocker for blocker in blocked
                    if abs((blocker[0] + blocker[2]) / 2 / dbu - target[0]) < 30
                    and abs((blocker[1] + blocker[3]) / 2 / dbu - target[1]) < 30]
            spot = find_spot(rows, widths, site_width, dbu, target, box,
                             lambda x0, y0, x1, y1: all(x1 <= bx0 or x0 >= bx1 or y1 <= by0 or y0 >= by1
                                                        for bx0, by0, bx1, by1 in near))
            if spot is None:
                raise RuntimeError(f"spares: no room near ({target[0]:.1f}, {target[1]:.1f}) in {region_name}")
            name = f"{PREFIX}g{index:02d}"
            cells = build_group(block, masters, name, spot)
            for inst in cells:
                box_inst = inst.getBBox()
                blocked.append((box_inst.xMin(), box_inst.yMin(), box_inst.xMax(), box_inst.yMax()))
            x0 = min(inst.getBBox().xMin() for inst in cells) / dbu
            y0 = min(inst.getBBox().yMin() for inst in cells) / dbu
            x1 = max(inst.getBBox().xMax() for inst in cells) / dbu
            y1 = max(inst.getBBox().yMax() for inst in cells) / dbu
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
            lines.append(f"spares: {name} {region_name} ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f}) {len(cells)} cells")
            index += 1

    # REACH
    # Every site that a function cell can take must lie within reach of a group.
    worst = (0.0, None)
    for row in rows:
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2 / dbu
        x = box.xMin() / dbu
        while x <= box.xMax() / dbu:
            point = (x, y)
            if not any(inside(point, obstacle) for obstacle in obstacles):
                distance = min(math.hypot(point[0] - cx, point[1] - cy) for cx, cy in centres)
                if distance > worst[0]:
                    worst = (distance, point)
            x += 0.5
    lines.append(f"spares: {index} groups, farthest site {worst[0]:.1f} um from a group at "
                 f"({worst[1][0]:.1f}, {worst[1][1]:.1f}), reach {reach:.1f} um")
    if worst[0] > reach:
        raise RuntimeError(lines[-1])
    return lines


def find_spot(rows, widths, site_width, dbu, target, region, free):
    """Lower and upper row and x in DBU of the free two-row spot nearest the target."""
    width = max(widths)
    levels = {}
    for row in rows:
        levels.setdefault(row.getOrigin()[1], []).append(row)
    heights = sorted(levels)
    best = None
    for lower_y, upper_y in zip(heights, heights[1:]):
        lower_box = levels[lower_y][0].getBBox()
        if upper_y != lower_box.yMax():
            continue
        y_mid = (lower_y + levels[upper_y][0].getBBox().yMax()) / 2 / dbu
        if not region[1] <= y_mid <= region[3] or abs(y_mid - target[1]) > 10:
            continue
        for lower in levels[lower_y]:
            for upper in levels[upper_y]:
                x_min = max(lower.getBBox().xMin(), upper.getBBox().xMin(), round(region[0] * dbu),
                            round((target[0] - 10) * dbu - width / 2))
                x_max = min(lower.getBBox().xMax(), upper.getBBox().xMax(), round(region[2] * dbu),
                            round((target[0] + 10) * dbu - width / 2)) - width
                if x_min > x_max:
                    continue
                origin = lower.getOrigin()[0]
                first = origin + math.ceil((x_min - origin) / site_width) * site_width
                for x in range(first, x_max + 1, site_width):
                    if not free(x, lower_y, x + width, upper.getBBox().yMax()):
                        continue
                    distance = math.hypot((x + width / 2) / dbu - target[0], y_mid - target[1])
                    if best is None or distance < best[0]:
                        best = (distance, lower, upper, x)
    if best is None:
        return None
    return best[1], best[2], best[3]


def supply_net(block, name, kind):
    net = block.findNet(name) or odb.dbNet_create(block, name)
    net.setSpecial()
    net.setSigType(kind)
    return net


def build_group(block, masters, name, spot):
    lower, upper, x = spot
    nets = {}
    cells = []
    for row, row_cells in zip((lower, upper), ROWS):
        left = x
        for role, master_name, _ in row_cells:
            inst = odb.dbInst_create(block, masters[master_name], f"{name}_{role}")
            inst.setOrient(row.getOrient())
            inst.setLocation(left, row.getOrigin()[1])
            inst.setPlacementStatus("FIRM")
            left += masters[master_name].getWidth()
            cells.append(inst)
    by_role = {inst.getName()[len(name) + 1:]: inst for inst in cells}
    for row_cells in ROWS:
        for role, _, tie in row_cells:
            if tie is None:
                net = odb.dbNet_create(block, f"{name}_{role}_low")
                by_role[role].findITerm("L").connect(net)
                nets[role] = net
    for row_cells in ROWS:
        for role, _, tie in row_cells:
            if tie is None:
                continue
            for iterm in by_role[role].getITerms():
                if iterm.isInputSignal():
                    iterm.connect(nets[tie])
    # Global connection skips dont_touch cells, so the supplies are joined here.
    supplies = {"POWER": supply_net(block, "VDD", "POWER"), "GROUND": supply_net(block, "VSS", "GROUND")}
    for inst in cells:
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])
        inst.setDoNotTouch(True)
    for net in nets.values():
        net.setDoNotTouch(True)
    return cells
