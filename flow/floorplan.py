import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import open_design, tcl
import spares

netlist, database, report_path = sys.argv[1:4]
tech, design = open_design(netlist=netlist)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def to_um(value):
    return value / dbu


def snap(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


report = []

# CORE SIZE
# Flops are counted as the scan flops that replace them after placement.
plain_flop = os.environ["PLAIN_FLOP"]
scan_flop = os.environ["SCAN_FLOP"]
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += to_um(master.getWidth()) * to_um(master.getHeight())
        continue
    name = master.getName()
    if name.startswith(plain_flop + "_"):
        master = db.findMaster(name.replace(plain_flop, scan_flop, 1))
    cell_area += to_um(master.getWidth()) * to_um(master.getHeight())

site = None
for lib in db.getLibs():
    site = site or lib.findSite(os.environ["SITE"])
site_width = to_um(site.getWidth())
row_height = to_um(site.getHeight())

# OUTLINE
# The core was sized at RTL freeze from that synthesis, the scan-replaced cells
# and the macros filling 50% of it at 1.4 tall to wide, and is kept since, so
# a later RTL change only moves the starting utilization.
core_width = float(os.environ["CORE_WIDTH"])
core_height = float(os.environ["CORE_HEIGHT"])
for size, pitch in ((core_width, site_width), (core_height, row_height)):
    if abs(size / pitch - round(size / pitch)) > 1e-6:
        sys.exit(f"floorplan: core size {size} um is not a multiple of {pitch} um")

# The data columns stand on the core's south edge. Rows above them must be at
# least 14 um tall or they get no taps.
data_master = db.findMaster("fakeram_256x128")
tag_master = db.findMaster("fakeram7_64x28")
data_width = to_um(data_master.getWidth())
data_height = to_um(data_master.getHeight())
column_height = 2 * data_height + 0.1
if core_height - column_height < 14.0:
    sys.exit(f"floorplan: {core_height - column_height:.3f} um of rows above the data columns, under 14 um")

margin = float(os.environ["CORE_MARGIN"])
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
core_x0 = margin
core_y0 = margin
report.append(f"cell area (scan flops) {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
report.append(f"core {core_width:.3f} x {core_height:.3f} um, aspect {core_height / core_width:.3f}, "
              f"utilization {(cell_area + macro_area) / (core_width * core_height):.3f}")
report.append(f"die {die_width:.3f} x {die_height:.3f} um")

tcl(design,
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core_x0:.3f} {core_y0:.3f} {core_x0 + core_width:.3f} {core_y0 + core_height:.3f}}} "
    f"-site {os.environ['SITE']}")
tcl(design, f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# MACROS
halo = float(os.environ["MACRO_HALO"])
data_macros = {}
tag_macros = {}
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    match = re.fullmatch(r"u_data_bank(\d)\.u_half(\d)\.u_sram", name)
    if master == "fakeram_256x128" and match:
        data_macros[(int(match[1]), int(match[2]))] = inst
    match = re.fullmatch(r"u_tag_bank(\d)\.u_part(\d)\.u_sram", name)
    if master == "fakeram7_64x28" and match:
        tag_macros[(int(match[1]), int(match[2]))] = inst
if len(data_macros) != 4 or len(tag_macros) != 6:
    sys.exit(f"floorplan: found {len(data_macros)} data and {len(tag_macros)} tag macros, expected 4 and 6")


def place_macro(inst, x, y, orientation):
    tcl(design,
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    halo_size = to_dbu(halo)
    odb.dbBox_create(inst, halo_size, halo_size, halo_size, halo_size)
    box = inst.getBBox()
    report.append(f"{inst.getName():28s} {inst.getOrient():5s} "
                  f"({to_um(box.xMin()):.3f}, {to_um(box.yMin()):.3f}) ({to_um(box.xMax()):.3f}, {to_um(box.yMax()):.3f})")


# Data columns: bank 0 west of the channel with its pins facing east, bank 1
# east of it facing west. The upper macro of each column is flipped top to
# bottom, so the address and control pins of both meet at the column's middle.
channel = float(os.environ["DATA_CHANNEL"])
centre_x = core_x0 + core_width / 2
bank0_x = snap(centre_x - channel / 2 - data_width, site_width, core_x0)
bank1_x = snap(centre_x + channel / 2, site_width, core_x0)
lower_y = core_y0
upper_y = core_y0 + data_height + 0.024
orientations = {(0, 0): "MY", (0, 1): "R180", (1, 0): "R0", (1, 1): "MX"}
for (bank, half), inst in sorted(data_macros.items()):
    place_macro(inst, bank0_x if bank == 0 else bank1_x, lower_y if half == 0 else upper_y, orientations[(bank, half)])

# Tag column: against the bank 0 column with the pins facing west, toward the
# check logic, centred on the middle of the data columns.
tag_width = to_um(tag_master.getWidth())
tag_height = to_um(tag_master.getHeight())
tag_spacing = float(os.environ["TAG_SPACING"])
tag_x = snap(bank0_x - 2 * halo - tag_width, site_width, core_x0)
tag_column = len(tag_macros) * tag_height + (len(tag_macros) - 1) * tag_spacing
tag_y = snap(lower_y + data_height - tag_column / 2, row_height, core_y0)
for index, (key, inst) in enumerate(sorted(tag_macros.items())):
    place_macro(inst, tag_x, tag_y + index * (tag_height + tag_spacing), "R0")

for inst in list(data_macros.values()) + list(tag_macros.values()):
    inst.setPlacementStatus("FIRM")

# TAPS
tcl(design,
    f"tapcell -distance 25 -tapcell_master {os.environ['TAP_CELL']} -endcap_master {os.environ['TAP_CELL']} "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# SPARE CELLS
# Groups stand in columns across the west, channel and east regions, placed
# fixed before the placer so that every later stage works around them.
macro_boxes = [(to_um(box.xMin()) - halo, to_um(box.yMin()) - halo, to_um(box.xMax()) + halo, to_um(box.yMax()) + halo)
               for box in (inst.getBBox() for inst in list(data_macros.values()) + list(tag_macros.values()))]
core_top = core_y0 + core_height
core_right = core_x0 + core_width
spare_regions = [
    ("west", (core_x0, core_y0, bank0_x - halo, core_top)),
    ("channel", (bank0_x + data_width + halo, core_y0, bank1_x - halo, core_top)),
    ("east", (bank1_x + data_width + halo, core_y0, core_right, core_top)),
]
report.extend(spares.place_groups(block, spare_regions, macro_boxes, float(os.environ["SPARE_PITCH_X"]),
                                  float(os.environ["SPARE_PITCH_Y"]), float(os.environ["SPARE_REACH"])))

# PINS
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def bus(base):
    names = [name for name in ports if re.fullmatch(re.escape(base) + r"(\[\d+\])?", name)]
    return sorted(names, key=lambda name: int(re.search(r"\[(\d+)\]", name)[1]) if "[" in name else -1)


def group(*bases):
    return [name for base in bases for name in bus(base)]


def place_edge(edge, names, start, end):
    layer = os.environ["PIN_LAYER_HORIZONTAL"] if edge in ("west", "east") else os.environ["PIN_LAYER_VERTICAL"]
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer))
    tracks = grid.getGridY() if edge in ("west", "east") else grid.getGridX()
    tracks = [track for track in tracks if to_dbu(start) <= track <= to_dbu(end)]
    if len(tracks) < 2 * len(names):
        sys.exit(f"floorplan: {len(names)} pins do not fit on the {edge} edge from {start:.1f} to {end:.1f} um")
    step = len(tracks) / len(names)
    for index, name in enumerate(names):
        track = to_um(tracks[int((index + 0.5) * step)])
        location = {"west": (0.12, track), "east": (die_width - 0.12, track),
                    "south": (track, 0.12), "north": (track, die_height - 0.12)}[edge]
        size = "0.240 0.024" if edge in ("west", "east") else "0.024 0.240"
        tcl(design,
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
            f"-pin_size {{{size}}} -force_to_die_boundary")


middle_y = core_y0 + core_height / 2
channel_left = bank0_x - 4
channel_right = bank1_x + data_width + 4

# Request pins flank the clock and reset in the middle of the west edge.
place_edge("west", group("req_line_addr0", "req_lane_mask0", "req_word_index0"), core_y0 + 4, middle_y - 4)
place_edge("west", ["clk", "rst_n"], middle_y - 2, middle_y + 2)
place_edge("west", group("req_valid", "req_ready", "req_quad_id", "req_line_valid",
                         "req_line_addr1", "req_lane_mask1", "req_word_index1"), middle_y + 4, core_top - 4)

place_edge("east", group("quad_valid", "quad_ready", "quad_id", "quad_lane_valid", "quad_data"), core_y0 + 4, core_top - 4)

place_edge("north", group("miss_valid", "miss_ready", "miss_line_addr", "fill_valid", "fill_ready", "fill_data"),
           channel_left, centre_x + 4)
place_edge("north", group("load_in_data"), centre_x + 6, core_right - 2)

place_edge("south", group("load_out_data"), centre_x + 6, core_right - 2)
place_edge("south", group("ring_clk", "ring_rst_n", "ring_in", "ring_out", "ring_shift", "ring_capture",
                          "ring_update", "scan_en", "scan_in", "scan_out"), core_x0 + 2, channel_left - 2)

unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
if unplaced:
    sys.exit(f"floorplan: ports without a side: {' '.join(unplaced[:10])}")

design.writeDb(database)
with open(report_path, "w") as file:
    file.write("\n".join(report) + "\n")
print("\n".join(report))
