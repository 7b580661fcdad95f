import argparse

import klayout.db as kdb
import klayout.lay as lay
import odb

UNIT_COLOURS = {
    "u_ingress": 0x4477AA,
    "u_parser": 0x66CCEE,
    "u_lookup": 0x228833,
    "u_config": 0xCCBB44,
    "u_session": 0xEE6677,
    "u_punt": 0xAA3377,
    "u_verdict": 0xEE7733,
    "u_timebase": 0x000000,
    "other": 0x999999,
}
MACRO_COLOUR = 0x3A3A3A
PIN_COLOUR = 0xDD0000

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=2000)
args = parser.parse_args()

database = odb.dbDatabase.create()
database = odb.read_db(database, args.db)
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("brownbul_pse")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def rect(box):
    return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def corners(box):
    return [(box.xMin(), box.yMin()), (box.xMax(), box.yMin()), (box.xMax(), box.yMax()), (box.xMin(), box.yMax()), (box.xMin(), box.yMin())]


top.shapes(layer("outline")).insert(kdb.Path.new([kdb.Point(x, y) for x, y in corners(block.getDieArea())], 400))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        top.shapes(layer("macro")).insert(rect(inst.getBBox()))
        continue
    if master.getName().startswith("TAPCELL"):
        continue
    unit = inst.getName().split("/")[0]
    top.shapes(layer(unit if unit in UNIT_COLOURS else "other")).insert(rect(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        grown = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()).enlarged(600, 600)
        top.shapes(layer("pin")).insert(grown)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
for name, number in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    if name == "outline":
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 0
    elif name == "macro":
        properties.frame_color = MACRO_COLOUR
        properties.fill_color = MACRO_COLOUR
        properties.dither_pattern = 0
    elif name == "pin":
        properties.frame_color = PIN_COLOUR
        properties.fill_color = PIN_COLOUR
        properties.dither_pattern = 0
    else:
        properties.frame_color = UNIT_COLOURS[name]
        properties.fill_color = UNIT_COLOURS[name]
        properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = block.getDieArea()
height = max(200, int(args.width * die.dy() / die.dx()) + 40)
view.save_image(args.png, args.width, height)
print(f"wrote {args.png}")
