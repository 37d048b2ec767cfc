import csv
import re

import pya

# UNITS AND COLOURS
UNITS = [
    ("tag check", 0xd62728),
    ("predictor", 0xff7f0e),
    ("replay", 0x8c564b),
    ("request and probe", 0xbcbd22),
    ("data banks and capture", 0x1f77b4),
    ("crossbar and assembly", 0x2ca02c),
    ("output queue", 0x17becf),
    ("miss unit", 0x9467bd),
    ("load-return stages", 0xe377c2),
    ("ring and counters", 0x7f7f7f),
    ("clock tree", 0x000000),
    ("scan ports", 0xaaaaaa),
    ("spare cells", 0xffd700),
]
INTERFACES = [
    (r"^req_", "request"), (r"^quad_", "quad output"), (r"^(miss_|fill_)", "miss and fill"),
    (r"^load_in", "load-return in"), (r"^load_out", "load-return out"), (r"^ring_", "ring"),
    (r"^scan_", "scan"), (r"^(clk|rst_n)$", "clk, rst_n"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ttag_units")
unit_layers = {name: layout.layer(index + 1, 0) for index, (name, colour) in enumerate(UNITS)}
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
pin_layer = layout.layer(103, 0)
generator = pya.TextGenerator.default_generator()


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def label(text, x, y, size, centre=False):
    region = generator.text(text, layout.dbu, size)
    bounds = region.bbox()
    dx = round(x * 1000) - (bounds.center().x if centre else bounds.left)
    dy = round(y * 1000) - (bounds.center().y if centre else bounds.bottom)
    top.shapes(text_layer).insert(region.moved(dx, dy))


# CELLS, MACROS, PINS
die = None
sides = {"north": set(), "south": set(), "east": set(), "west": set()}
pins = []
with open(rows) as file:
    for kind, name, *corners in csv.reader(file):
        x0, y0, x1, y1 = map(float, corners)
        if kind == "die":
            die = (x0, y0, x1, y1)
        elif kind == "cell":
            top.shapes(unit_layers[name]).insert(box(x0, y0, x1, y1))
        elif kind == "macro":
            top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
            bank, part = re.search(r"u_(?:data|tag)_bank(\d)\.u_(?:half|part)(\d)", name).groups()
            short = f"D{bank} {'lo' if part == '0' else 'hi'}" if "data" in name else f"T{bank}.{part}"
            label(short, (x0 + x1) / 2, (y0 + y1) / 2, 3.6 if "data" in name else 2.6, centre=True)
        elif kind == "pin":
            pins.append((name, x0, y0, x1, y1))

width = die[2] - die[0]
height = die[3] - die[1]
frame = 0.6
for edge in (box(die[0] - frame, die[1] - frame, die[2] + frame, die[1]), box(die[0] - frame, die[3], die[2] + frame, die[3] + frame),
             box(die[0] - frame, die[1], die[0], die[3]), box(die[2], die[1], die[2] + frame, die[3])):
    top.shapes(die_layer).insert(edge)

# Each pin is drawn as a tick on its edge, and each edge is labelled with the
# interfaces whose pins stand on it.
for name, x0, y0, x1, y1 in pins:
    if name in ("VDD", "VSS"):
        continue
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    side = min(distances, key=distances.get)
    interface = next((text for pattern, text in INTERFACES if re.match(pattern, name)), name)
    sides[side].add(interface)
    tick = 1.6
    if side in ("west", "east"):
        x = die[0] - tick if side == "west" else die[2]
        top.shapes(pin_layer).insert(box(x, centre_y - 0.15, x + tick, centre_y + 0.15))
    else:
        y = die[1] - tick if side == "south" else die[3]
        top.shapes(pin_layer).insert(box(centre_x - 0.15, y, centre_x + 0.15, y + tick))

label("north: " + ", ".join(sorted(sides["north"])), die[0], die[3] + 3.5, 3.2)
label("south: " + ", ".join(sorted(sides["south"])), die[0], die[1] - 7.5, 3.2)
west = generator.text("west: " + ", ".join(sorted(sides["west"])), layout.dbu, 3.2)
west.transform(pya.Trans.R90)
top.shapes(text_layer).insert(west.moved(round((die[0] - 3.5) * 1000) - west.bbox().right, round((die[1] + height / 2) * 1000) - west.bbox().center().y))
east = generator.text("east: " + ", ".join(sorted(sides["east"])), layout.dbu, 3.2)
east.transform(pya.Trans.R270)
top.shapes(text_layer).insert(east.moved(round((die[2] + 3.5) * 1000) - east.bbox().left, round((die[1] + height / 2) * 1000) - east.bbox().center().y))
label("N", die[0] + width / 2, die[3] + 12, 5, centre=True)
label(f"{width:.2f} x {height:.2f} um", die[0], die[1] - 14, 3.2)

# LEGEND
legend_x = die[2] + 12
for index, (name, colour) in enumerate(UNITS):
    y = die[3] - 8 - index * 7
    top.shapes(unit_layers[name]).insert(box(legend_x, y, legend_x + 4.5, y + 4.5))
    label(name, legend_x + 6.5, y + 0.6, 3.2)

# DRAWING
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")


def show(layer, fill, frame):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1 if fill == frame else 2
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones, so the macros (white, framed) come
# after the cells and the text last.
for name, colour in UNITS:
    show(unit_layers[name], colour, colour)
show(macro_layer, 0xffffff, 0x000000)
show(die_layer, 0x000000, 0x000000)
show(pin_layer, 0x000000, 0x000000)
show(text_layer, 0x000000, 0x000000)
view.zoom_box(pya.DBox(die[0] - 12, die[1] - 18, die[2] + 92, die[3] + 18))
view.save_image_with_options(out, 820, 900, 0, 0, 0, pya.DBox(), False)
