"""State memory pin contact on the kit's own abstract.

Sign-off reads a macro as a black box with the pins that the database holds,
so a layout whose database pins differ from the kit's could pass LVS while
every wire misses the memory's real pin. This check takes the pin squares from
the kit's LEF, places them as each state macro instance is placed, and asks of
the routed database:

- contact: some M4 of the pin's own net (a wire, or the M4 of one of its vias)
  overlaps the kit's pin square with positive area;
- no M4 of the pin's net lies inside the macro outline beyond the pin square,
  where the kit's abstract has its M4 obstruction and the memory its own M4.

Every signal pin with a net, of every instance of the master, is judged. The
check fails on any pin that misses either, on a database that can't be read,
on a LEF without the master or its pins, and on a layout without instances.

Run inside openroad -python:
    openroad -python -no_init -no_splash -exit scripts/state_pin_contact.py \
        --db build/flow/base/6_final.odb
"""
import argparse
import os
import re
import sys

import odb


def fail(message):
    print(f"FAIL state pin contact: {message}")
    sys.exit(1)


def kit_pins(lef_path, master):
    """Signal pin rectangles of master on M4, in nm from its origin."""
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error}")
    macro = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{lef_path} has no MACRO {master}")
    body = macro.group(1)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"{master} has a non-zero ORIGIN, which this check does not handle")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body):
            continue
        layer = None
        rects = []
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer != "M4":
                    fail(f"{master}/{name} has a shape on {layer}, not M4")
                rects.append(tuple(round(float(value) * 1000) for value in words[1:5]))
        if not rects:
            fail(f"{master}/{name} has no shape in {lef_path}")
        pins[name] = rects
    if not pins:
        fail(f"{master} has no signal pins in {lef_path}")
    return pins


def placed(transform, rect):
    corners = []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.getX(), point.getY()))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    if width <= 0 or height <= 0:
        return None
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def area(rect):
    return 0 if rect is None else (rect[2] - rect[0]) * (rect[3] - rect[1])


def net_m4_shapes(net):
    """Every M4 rectangle of the net's routed wire (segments and via
    enclosures), and the name and origin of each of its vias."""
    shapes = []
    vias = []
    wire = net.getWire()
    if wire is None:
        return shapes, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.getX(), path_shape.point.getY()
                vias.append((via.getName(), x, y))
                for box in via.getBoxes():
                    if box.getTechLayer().getName() == "M4":
                        shapes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif shape.getTechLayer().getName() == "M4":
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--master", default="fakeram7_2048x39")
    parser.add_argument("--lef", default=None, help="the kit's LEF of the master")
    parser.add_argument("--examples", type=int, default=5)
    parser.add_argument("--csv", default=None, help="writes each pin via's M4 bar: memory, pin, via, x0, y0, x1, y1 in um")
    args = parser.parse_args()
    lef = args.lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                   "platforms/asap7/lef", f"{args.master}.lef")
    pins = kit_pins(lef, args.master)

    if not os.path.isfile(args.db):
        fail(f"no database {args.db}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.db)
    except Exception as error:  # a truncated or foreign file
        fail(f"openroad could not read {args.db}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.db} holds no block")
    block = chip.getBlock()
    if db.getTech().getDbUnitsPerMicron() != 1000:
        fail(f"{args.db} has {db.getTech().getDbUnitsPerMicron()} database units per um, not 1000")

    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.master]
    if not instances:
        fail(f"{args.db} has no instance of {args.master}")
    judged = 0
    missed = []
    inside = []
    unconnected = []
    rows = []
    bars = []
    for inst in sorted(instances, key=lambda item: item.getName()):
        transform = inst.getTransform()
        outline = inst.getBBox()
        outline = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
        cache = {}
        row = {}
        for name, rects in sorted(pins.items()):
            iterm = inst.findITerm(name)
            if iterm is None:
                fail(f"{inst.getName()} has no pin {name} of the kit's LEF")
            net = iterm.getNet()
            if net is None:
                unconnected.append(f"{inst.getName()}/{name}")
                continue
            judged += 1
            squares = [placed(transform, rect) for rect in rects]
            if net.getId() not in cache:
                cache[net.getId()] = net_m4_shapes(net)
            shapes, vias = cache[net.getId()]
            for via, x, y in vias:
                if any(square[0] < x < square[2] and square[1] < y < square[3] for square in squares):
                    row.setdefault(via, []).append((x, y))
                    if via.startswith("state_pin_"):
                        for box in block.findVia(via).getBoxes():
                            if box.getTechLayer().getName() == "M4":
                                bars.append((inst.getName().replace("\\", ""), name, via, x + box.xMin(), y + box.yMin(),
                                             x + box.xMax(), y + box.yMax()))
            if not any(overlap(shape, square) for shape in shapes for square in squares):
                missed.append(f"{inst.getName()}/{name} net {net.getName()} square {squares[0]}")
            for shape in shapes:
                within = overlap(shape, outline)
                if within is None:
                    continue
                beyond = area(within) - sum(area(overlap(within, square)) for square in squares)
                if beyond > 0:
                    inside.append(f"{inst.getName()}/{name} net {net.getName()} M4 {shape}")
                    break
        for via, points in sorted(row.items()):
            xs = [point[0] for point in points]
            ys = sorted({point[1] for point in points})
            rows.append(f"{inst.getName()} {inst.getOrient()}: {len(points)} pins with via {via}, "
                        f"y {'/'.join(f'{y / 1000:.3f}' for y in ys)} um, x {min(xs) / 1000:.3f} to {max(xs) / 1000:.3f} um")

    if args.csv:
        with open(args.csv, "w") as output:
            output.write("memory,pin,via,x0_um,y0_um,x1_um,y1_um\n")
            for bar in sorted(set(bars)):
                output.write(",".join(list(bar[:3]) + [f"{value / 1000:.3f}" for value in bar[3:]]) + "\n")
    print(f"state pin contact: {len(instances)} instances of {args.master}, {judged} signal pins with a net, "
          f"{len(unconnected)} without a net")
    print(f"pins whose net's M4 overlaps the kit's pin square: {judged - len(missed)} of {judged}")
    print(f"pins whose net has M4 inside the macro outline beyond the pin square: {len(inside)}")
    for line in rows:
        print(f"pin row {line}")
    for line in missed[:args.examples]:
        print(f"missed {line}")
    for line in inside[:args.examples]:
        print(f"inside {line}")
    if judged == 0:
        fail("no signal pin with a net was judged")
    if missed or inside:
        fail(f"{len(missed)} of {judged} pins missed, {len(inside)} with M4 inside the outline")
    print(f"PASS state pin contact: {judged} of {judged} pins reached on the kit's squares")


main()
