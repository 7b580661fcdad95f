import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as kdb
import klayout.lay as lay
import odb

BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")  # HB delay cells sit at some gate clock pins
GATE_MASTER = re.compile(r"^ICG")
ODB_MAGIC = b"EHTABDAN"
MACRO_COLOUR = 0xD6D6D6
MACRO_FRAME = 0xB4B4B4
BUFFER_COLOUR = 0x202020
GATE_COLOUR = 0xFF00FF
PIN_COLOUR = 0xE00000
SINK_COLOUR = 0x9A9A9A
CELL_STYLES = {"gate": (GATE_COLOUR, 1.6), "buffer": (BUFFER_COLOUR, 0.9)}

# Trunk levels run from blue to orange, and the leaf levels, where most nets
# are, take clearly different hues. Levels past the end of the list reuse it.
LEVEL_COLOURS = [
    0x08306B, 0x2050E0, 0x1E90FF, 0x00A5C0, 0x009E73, 0x2CA02C, 0x7FB800, 0xC8A000,
    0xF07F00, 0xD62728, 0x9467BD, 0x8C564B, 0x1F77B4, 0xBCBD22, 0xE377C2, 0x17BECF,
]

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=2000)
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--stretch", type=float, default=2.0, help="vertical scale, so the short die shows its lines")
args = parser.parse_args()


def fail(message):
    sys.exit(f"clock_tree_picture: error: {message}")


# READ DATABASE
# read_db aborts the whole process on a file that is not a database, so the
# file is checked here first to give a plain message instead.
if not os.path.isfile(args.db) or not os.access(args.db, os.R_OK):
    fail(f"cannot read {args.db}")
with open(args.db, "rb") as file:
    if file.read(len(ODB_MAGIC)) != ODB_MAGIC:
        fail(f"{args.db} is not an OpenDB database")
if not os.path.isdir(os.path.dirname(os.path.abspath(args.png))):
    fail(f"no folder for {args.png}")
database = odb.read_db(odb.dbDatabase.create(), args.db)
if database is None or database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{args.db} holds no block")
block = database.getChip().getBlock()

port = block.findBTerm(args.clock)
if port is None:
    fail(f"no port {args.clock} in {args.db}")
if port.getNet() is None:
    fail(f"port {args.clock} is not connected")


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def kind_of(driver):
    if driver is None:
        return "port"
    return "gate" if GATE_MASTER.match(driver.getMaster().getName()) else "buffer"


# WALK THE TREE
found, port_x, port_y = port.getFirstPinLocation()
if not found:
    fail(f"port {args.clock} has no placed pin")
level_of = {port.getNet().getId(): 0}
stars = []
queue = [(port.getNet(), (port_x, port_y), None)]
while queue:
    net, source, driver = queue.pop(0)
    level = level_of[net.getId()]
    star = {"net": net, "level": level, "source": source, "driver": driver, "sinks": [], "endpoints": [], "clock_pins": 0}
    stars.append(star)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        star["sinks"].append(location(iterm))
        passes = BUFFER_MASTER.match(master) or (GATE_MASTER.match(master) and iterm.getMTerm().getName() == "CLK")
        if not passes:
            if iterm.getMTerm().getName() in ("CLK", "clk"):
                star["clock_pins"] += 1
                star["endpoints"].append(star["sinks"][-1])
            continue
        star["clock_pins"] += GATE_MASTER.match(master) is not None
        for output in inst.getITerms():
            following = output.getNet() if output.isOutputSignal() else None
            if following is not None and following.getId() not in level_of:
                level_of[following.getId()] = level + 1
                queue.append((following, location(output), inst))

stars = [star for star in stars if star["net"].getSigType() == "CLOCK" or star["clock_pins"]]
if not stars:
    fail(f"no clock net found from port {args.clock}")
depth = max(star["level"] for star in stars) + 1


# BUILD LAYOUT
layout = kdb.Layout()
micron = block.getDbUnitsPerMicron()
layout.dbu = 1.0 / micron
top = layout.create_cell(block.getName())
layers = {}
styles = {}


def layer(name, colour, frame=None):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        styles[name] = (colour, colour if frame is None else frame)
    return layers[name]


def point(x, y):
    return kdb.Point(x, round(y * args.stretch))


def square(x, y, half):
    return kdb.Box(point(x, y) - kdb.Vector(half, half), point(x, y) + kdb.Vector(half, half))


# Macros
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    top.shapes(layer("macro", MACRO_COLOUR, MACRO_FRAME)).insert(kdb.Box(point(box.xMin(), box.yMin()), point(box.xMax(), box.yMax())))

# Shallow levels go on top, so the trunk is not hidden under the leaf stars.
for level in reversed(range(depth)):
    layer(f"level{level}", LEVEL_COLOURS[level % len(LEVEL_COLOURS)])
for star in stars:
    shapes = top.shapes(layers[f"level{star['level']}"])
    for sink in star["sinks"]:
        shapes.insert(kdb.Edge(point(*star["source"]), point(*sink)))

# Clock pins and cells
sink_layer = layer("sink", SINK_COLOUR)
for star in stars:
    for x, y in star["endpoints"]:
        top.shapes(sink_layer).insert(square(x, y, round(0.35 * micron)))
for star in stars:
    kind = kind_of(star["driver"])
    if kind in CELL_STYLES:
        colour, half = CELL_STYLES[kind]
        top.shapes(layer(kind, colour, BUFFER_COLOUR)).insert(square(*star["source"], round(half * micron)))
top.shapes(layer("pin", PIN_COLOUR)).insert(square(port_x, port_y, round(3 * micron)))

# Die outline
die = block.getDieArea()
outline = [point(die.xMin(), die.yMin()), point(die.xMax(), die.yMin()), point(die.xMax(), die.yMax()), point(die.xMin(), die.yMax()), point(die.xMin(), die.yMin())]
top.shapes(layer("outline", 0x000000)).insert(kdb.Path(outline, round(0.8 * micron)))

# REPORT LEVELS
print(f"clock {args.clock} from {args.db}")
print("nets per level, the buffers and gates that drive them, and the register, macro and gate clock pins on them")
print(f"{'level':>5}  colour   {'nets':>5} {'buffers':>7} {'gates':>5} {'clock_pins':>10}")
for level in range(depth):
    members = [star for star in stars if star["level"] == level]
    masters = Counter(kind_of(star["driver"]) for star in members)
    pins = sum(star["clock_pins"] for star in members)
    print(f"{level:>5}  #{LEVEL_COLOURS[level % len(LEVEL_COLOURS)]:06x} {len(members):>5} {masters['buffer']:>7} {masters['gate']:>5} {pins:>10}")
print(f"total {len(stars)} nets, {sum(star['clock_pins'] for star in stars)} clock pins (registers, macros and gates)")
walked = {star["net"].getId() for star in stars}
missed = [net.getName() for net in block.getNets() if net.getSigType() == "CLOCK" and net.getId() not in walked]
print(f"CLOCK nets not reached from {args.clock}: {len(missed)} {' '.join(missed[:5])}")

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
for name, number in layers.items():
    fill, frame = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = max(200, int(args.width * die.dy() * args.stretch / die.dx()) + 40)
if os.path.exists(args.png):
    os.remove(args.png)
view.save_image(args.png, args.width, height)
if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
    fail(f"could not write {args.png}")
print(f"wrote {args.png} ({args.width} x {height})")
