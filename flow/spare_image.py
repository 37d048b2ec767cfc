import csv
import re

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ttag_spares")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
group_layer = layout.layer(3, 0)
die_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
generator = pya.TextGenerator.default_generator()


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def label(text, x, y, size, centre=False):
    region = generator.text(text, layout.dbu, size)
    bounds = region.bbox()
    dx = round(x * 1000) - (bounds.center().x if centre else bounds.left)
    dy = round(y * 1000) - (bounds.center().y if centre else bounds.bottom)
    top.shapes(text_layer).insert(region.moved(dx, dy))


# CELLS, MACROS, GROUPS
die = None
groups = 0
with open(rows) as file:
    for kind, name, *corners in csv.reader(file):
        x0, y0, x1, y1 = map(float, corners)
        if kind == "die":
            die = (x0, y0, x1, y1)
        elif kind == "cell":
            top.shapes(cell_layer).insert(box(x0, y0, x1, y1))
        elif kind == "macro":
            top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
            bank, part = re.search(r"u_(?:data|tag)_bank(\d)\.u_(?:half|part)(\d)", name).groups()
            short = f"D{bank} {'lo' if part == '0' else 'hi'}" if "data" in name else f"T{bank}.{part}"
            label(short, (x0 + x1) / 2, (y0 + y1) / 2, 3.6 if "data" in name else 2.6, centre=True)
        elif kind == "group":
            # A group is only two rows tall, so its frame is widened to stay visible.
            top.shapes(group_layer).insert(box(x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6))
            label(name, (x0 + x1) / 2, y1 + 2.8, 2.8, centre=True)
            groups += 1

frame = 0.6
for edge in (box(die[0] - frame, die[1] - frame, die[2] + frame, die[1]), box(die[0] - frame, die[3], die[2] + frame, die[3] + frame),
             box(die[0] - frame, die[1], die[0], die[3]), box(die[2], die[1], die[2] + frame, die[3])):
    top.shapes(die_layer).insert(edge)
label(f"{groups} spare groups over the cells of {source}", die[0], die[1] - 8, 3.2)
label("N", (die[0] + die[2]) / 2, die[3] + 6, 5, centre=True)

# DRAWING
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")


def show(layer, fill, frame, width=1, pattern=0):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones, so the groups and text come last.
show(cell_layer, 0xd9d9d9, 0xd9d9d9)
show(macro_layer, 0xffffff, 0x000000, 2)
show(die_layer, 0x000000, 0x000000)
show(group_layer, 0xd62728, 0xd62728, 3)
show(text_layer, 0x000000, 0x000000)
view.zoom_box(pya.DBox(die[0] - 6, die[1] - 12, die[2] + 6, die[3] + 12))
view.save_image_with_options(out, 912, 1200, 0, 0, 0, pya.DBox(), False)
