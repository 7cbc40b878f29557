#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the placed block: unit areas, macros, pins and the clock entry.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=920)
args = parser.parse_args()

# cell sizes
sizes = {}
for path in args.lef:
    with open(path) as handle:
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))

# components and pins, read up to the end of the pin section
components = []
pins = []
die = None
units = 1000
with open(args.def_file) as handle:
    section = None
    pin = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[index]) / units for index in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "PINS":
                break
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                components.append((words[1].replace("\\", ""), words[2], x, y, match.group(3)))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "layers": set(), "at": None}
                pins.append(pin)
            elif words[:2] == ["+", "LAYER"]:
                pin["layers"].add(words[2])
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                pin["at"] = (int(words[3]) / units, int(words[4]) / units)

if die is None or not components or not pins:
    sys.exit(f"{args.def_file}: no die area, components or pins")
missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    sys.exit(f"masters without a LEF size: {' '.join(missing[:5])}")
signal_pins = [pin for pin in pins if pin["name"] not in ("VDD", "VSS")]

# units by instance name
# Most logic cells carry no hierarchy after flat synthesis, so a unit is drawn as the closed
# area of its named cells (registers, clock gates, kept cells) and the rest as plain logic.
FRONT_END = ("u_quad_in", "u_replicator", "g_lane[", "u_regs", "u_apb", "u_flush_ctl", "u_core_reset_sync",
             "u_apb_core_reset_sync", "u_apb_reset_sync", "u_sync_gate")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit(name):
    match = re.match(r"g_bank\[(\d)\]", name)
    if match:
        return f"bank {match.group(1)}"
    if name.startswith(FRONT_END):
        return "front end"
    if name.startswith("u_xbar"):
        return "crossbar"
    if name.startswith("u_link"):
        return "link"
    return "other logic"


UNIT_COLOURS = {
    "other logic": 0x404040, "front end": 0xbab0ac, "crossbar": 0x9c755f, "link": 0x17becf,
    "bank 0": 0x4e79a7, "bank 1": 0xf28e2b, "bank 2": 0x59a14f, "bank 3": 0xe15759,
    "bank 4": 0x76b7b2, "bank 5": 0xedc948, "bank 6": 0xb07aa1, "bank 7": 0xff9da7,
}

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
areas = collections.defaultdict(db.Region)
macros = collections.defaultdict(list)
clock_buffers = {}
islands = collections.defaultdict(db.Box)
for name, master, x, y, orient in components:
    if PHYSICAL.match(master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(round(x * units), round(y * units), round((x + width) * units), round((y + height) * units))
    island = re.match(r"spare_([a-z]+\d[a-z]?)_", name)
    if master.startswith("fakeram"):
        macros[unit(name)].append(box)
    elif island:
        islands[island.group(1)] += box
    elif not name.startswith("spare_"):
        areas[unit(name)].insert(box)
    if re.match(r"clk_(root|centre)\d*$", name):
        clock_buffers[name.rstrip("0123456789")] = box.center()
if sum(len(boxes) for boxes in macros.values()) != 24:
    sys.exit(f"expected 24 macros, found {sum(len(boxes) for boxes in macros.values())}")

# drawing layers, in drawing order: the last one is drawn on top
nodes = []


def layer(fill, frame=None, width=1, hollow=False):
    name = f"layer{len(nodes)}"
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    nodes.append(properties)
    return top.shapes(layout.layer(db.LayerInfo(name)))


def label(shapes, text, x, y, size, halign, valign):
    item = db.DText(text, x, y)
    item.size = size
    item.font = 2
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


LEFT, CENTRE, RIGHT = db.HAlign.HAlignLeft, db.HAlign.HAlignCenter, db.HAlign.HAlignRight
BOTTOM, MIDDLE, TOP = db.VAlign.VAlignBottom, db.VAlign.VAlignCenter, db.VAlign.VAlignTop

# unit areas, closed over the gaps between their named cells
closing = round(1.2 * units)
for name, colour in UNIT_COLOURS.items():
    layer(colour).insert(areas[name].merged().sized(closing).sized(-closing))

# macros, numbered by bank in each column
shapes = layer(0x202020, frame=0xffffff, width=2)
for boxes in macros.values():
    for box in boxes:
        shapes.insert(box)
shapes = layer(0xffffff)
for owner, boxes in macros.items():
    column = db.Box()
    for box in boxes:
        column += box
    centre = column.center()
    label(shapes, owner.split()[-1], centre.x * layout.dbu, centre.y * layout.dbu, 9, CENTRE, MIDDLE)

# spare islands, drawn larger than they are to be seen
SPARE_COLOUR = 0xffff00
shapes = layer(SPARE_COLOUR, frame=0x000000)
for box in islands.values():
    shapes.insert(box.enlarged(round(1.5 * units), round(1.5 * units)))

# die outline
layer(0xffffff, hollow=True).insert(db.Box(*[round(value * units) for value in die]))

# pins, as ticks outside the die edge, grouped by interface
PIN_GROUPS = [
    ("quad", r"^quad_", 0x4e79a7),
    ("L2 link", r"^l2_", 0x59a14f),
    ("APB, pclk, presetn", r"^(apb_|pclk$|presetn$)", 0xedc948),
    ("flush, status, rst_n", r"^(flush_|status_|rst_n$)", 0xff5050),
    ("scan, test_mode", r"^(scan_|test_mode$)", 0x50d0ff),
    ("clk", r"^clk$", 0xffffff),
]
tick = 3.0
edges = {}
for text, pattern, colour in PIN_GROUPS:
    members = [pin for pin in signal_pins if re.match(pattern, pin["name"])]
    if not members:
        sys.exit(f"no pin matches {pattern}")
    shapes = layer(colour)
    for pin in members:
        x, y = pin["at"]
        if x <= die[0] + 1:
            edge, box = "west", db.DBox(die[0] - tick, y - 0.15, die[0], y + 0.15)
        elif x >= die[2] - 1:
            edge, box = "east", db.DBox(die[2], y - 0.15, die[2] + tick, y + 0.15)
        elif y <= die[1] + 1:
            edge, box = "south", db.DBox(x - 0.15, die[1] - tick, x + 0.15, die[1])
        else:
            edge, box = "north", db.DBox(x - 0.15, die[3], x + 0.15, die[3] + tick)
        pin["edge"] = edge
        shapes.insert(box.to_itype(layout.dbu))
    along = [pin["at"][1] if pin["edge"] in ("west", "east") else pin["at"][0] for pin in members]
    edges[text] = (members[0]["edge"], min(along), max(along), colour)

# clock entry, from the pin to the root buffer and along the trunk to the centre buffer
if set(clock_buffers) != {"clk_root", "clk_centre"}:
    sys.exit("no clk_root or clk_centre buffer in the DEF")
clock_pin = next(pin for pin in signal_pins if pin["name"] == "clk")
route = [db.Point(round(clock_pin["at"][0] * units), round(clock_pin["at"][1] * units)),
         clock_buffers["clk_root"], clock_buffers["clk_centre"]]
layer(0xffffff, width=2).insert(db.Path(route, round(0.6 * units)))

# interface names beside their pins
# The north groups share the front end's 20 um of edge, so their names are stacked to the east
# of it, each in the colour of its ticks.
north_row = 0
for text, (edge, low, high, colour) in edges.items():
    shapes = layer(colour)
    if edge == "west":
        label(shapes, text, die[0] - tick - 1, (low + high) / 2, 4.5, RIGHT, MIDDLE)
    elif edge == "south":
        label(shapes, text, (low + high) / 2, die[1] - tick - 1, 4.5, CENTRE, TOP)
    elif text == "clk":
        label(shapes, text, high, die[3] + tick + 1, 4.5, RIGHT, BOTTOM)
    else:
        label(shapes, text, 25.0, die[3] + tick + 1 + 6 * north_row, 4.5, LEFT, BOTTOM)
        north_row += 1

# legend of the unit colours, east of the die
legend_x = die[2] + 6
for row, (name, colour) in enumerate(UNIT_COLOURS.items()):
    y = die[3] - 6 - 8 * row
    layer(colour).insert(db.DBox(legend_x, y - 2.5, legend_x + 5, y + 2.5).to_itype(layout.dbu))
    label(layer(0xffffff), name, legend_x + 8, y, 4.5, LEFT, MIDDLE)
y = die[3] - 6 - 8 * len(UNIT_COLOURS)
layer(SPARE_COLOUR).insert(db.DBox(legend_x, y - 2.5, legend_x + 5, y + 2.5).to_itype(layout.dbu))
label(layer(0xffffff), "spares", legend_x + 8, y, 4.5, LEFT, MIDDLE)

# rendering
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for properties in nodes:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = db.DBox(die[0] - 30, die[1] - 14, die[2] + 60, die[3] + 4 + 6 * (north_row + 1))
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, frame, False)

# pin positions by port, along their edge
ports = collections.defaultdict(list)
for pin in signal_pins:
    ports[re.sub(r"\[\d+\]$", "", pin["name"])].append(pin)
print(f"{'port':16s} {'pins':>4s}  {'edge':6s} {'layers':8s} position along the edge (um)")
for name, members in sorted(ports.items(), key=lambda item: (item[1][0]["edge"], item[0])):
    along = [pin["at"][1] if pin["edge"] in ("west", "east") else pin["at"][0] for pin in members]
    layers = "/".join(sorted(set().union(*(pin["layers"] for pin in members))))
    print(f"{name:16s} {len(members):4d}  {members[0]['edge']:6s} {layers:8s} {min(along):.3f} to {max(along):.3f}")
print(f"wrote {args.out}: {args.width} x {height} pixels, {len(components)} components, "
      f"{sum(len(boxes) for boxes in macros.values())} macros, {len(signal_pins)} signal pins")
