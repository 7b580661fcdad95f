import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION = {"base": 42.0, "narrow": 48.0}
UTILIZATION_TOLERANCE = 0.5
ASPECT = 5.0
STRIP_SHARE = 0.125
ROW_HEIGHT = 0.27
KEEPOUT_LIMIT = 14.0
BANK_CHANNEL = 20.0
STATE_CHANNEL = 19.9
CHAINS = 9
CORE_CHAINS = 8

SIDES = [
    (r"hdr_", "west", {"M4", "M6"}),
    (r"verdict_", "east", {"M4", "M6"}),
    (r"punt_", "north", {"M5", "M7"}),
    (r"(core_clk|core_rst_n|tref_clk|tref_rst_n|scan_)", "south", {"M5", "M7"}),
]
UPRIGHT = {"R0", "MY", "MX", "R180"}
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db.getChip().getBlock()


class Box:
    def __init__(self, rect, dbu):
        self.x0, self.y0 = rect.xMin() / dbu, rect.yMin() / dbu
        self.x1, self.y1 = rect.xMax() / dbu, rect.yMax() / dbu

    def overlaps(self, other):
        return min(self.x1, other.x1) - max(self.x0, other.x0) > 1e-3 and min(self.y1, other.y1) - max(self.y0, other.y0) > 1e-3

    def contains(self, other):
        return self.x0 <= other.x0 + 1e-3 and self.y0 <= other.y0 + 1e-3 and self.x1 >= other.x1 - 1e-3 and self.y1 >= other.y1 - 1e-3


def cell_area(block):
    dbu = block.getDbUnitsPerMicron()
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        total += master.getWidth() * master.getHeight() / dbu / dbu
    return total


def macro_area(block):
    dbu = block.getDbUnitsPerMicron()
    return sum(m.getWidth() * m.getHeight() / dbu / dbu for m in (i.getMaster() for i in block.getInsts()) if m.isBlock())


def pin_side(inst, box, dbu):
    pin = Box(inst.findITerm("clk").getBBox(), dbu)
    distances = {"west": pin.x0 - box.x0, "east": box.x1 - pin.x1, "south": pin.y0 - box.y0, "north": box.y1 - pin.y1}
    return min(distances, key=distances.get)


def bterm_pins(block):
    dbu = block.getDbUnitsPerMicron()
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append((shape.getTechLayer().getName(), Box(shape, dbu)))
        pins[bterm.getName()] = shapes
    return pins


def side_of(box, die):
    distances = {"west": box.x0 - die.x0, "east": die.x1 - box.x1, "south": box.y0 - die.y0, "north": die.y1 - box.y1}
    return min(distances, key=distances.get)


# NET TRACING
def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net, through_gates):
    """The port behind a net, through buffers and inverters (and clock gates)."""
    seen = 0
    while net is not None and seen < 1000:
        seen += 1
        for bterm in net.getBTerms():
            return bterm.getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        master = inst.getMaster()
        if through_gates and master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def loads(net, pin):
    """Flops reached on the named pin and ports reached, through buffers and inverters."""
    flops, ports, others = [], [], []
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName().startswith("SDFH") and iterm.getMTerm().getName() == pin:
                flops.append(inst)
            elif is_repeater(master):
                nets.append(inst.findITerm("Y").getNet())
            else:
                others.append(inst)
    return flops, ports, others


def data_source(net):
    while net is not None:
        if net.getBTerms():
            return "port", None
        iterm = driver(net)
        if iterm is None:
            return "none", None
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return "flop", inst
        if not is_repeater(inst.getMaster()):
            return "logic", inst
        net = inst.findITerm("A").getNet()
    return "none", None


# CHECKS
def check_outline(block, variant, reference):
    dbu = block.getDbUnitsPerMicron()
    core = Box(block.getCoreArea(), dbu)
    width, height = core.x1 - core.x0, core.y1 - core.y0
    print(f"core {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    if variant == "base":
        base_height = height
        check(abs(width / height - ASPECT) / ASPECT < 0.01, f"aspect {width / height:.3f} against {ASPECT}")
    else:
        base = Box(reference.getCoreArea(), dbu)
        base_height = base.y1 - base.y0
        check(abs((base.x1 - base.x0) - width) < 1e-3 and abs(base.x0 - core.x0) < 1e-3, "narrowed core keeps the base width")
        check(abs(base.y0 - core.y0) < 1e-3, "narrowed core keeps the base south edge")
    strip = round(STRIP_SHARE * base_height / ROW_HEIGHT) * ROW_HEIGHT
    narrow_top = core.y0 + base_height - strip
    if variant == "narrow":
        check(abs(core.y1 - narrow_top) < 1e-3, f"narrowed core is {height:.3f} um high, the base less a north strip of {strip:.3f} um")
    return core, narrow_top


def check_utilization(block, scan_block, core, variant):
    cells = cell_area(scan_block)
    macros = macro_area(scan_block)
    area = (core.x1 - core.x0) * (core.y1 - core.y0)
    utilization = 100 * (cells + macros) / area
    print(f"scan-inserted cells {cells:.1f} um2, macros {macros:.1f} um2")
    check(abs(utilization - UTILIZATION[variant]) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.2f}% against {UTILIZATION[variant]}% (scan-inserted cells and macros over the core)")
    placed = 100 * (cell_area(block) + macro_area(block)) / area
    print(f"placed utilization with repair buffers {placed:.2f}%")


def check_macros(block, core, narrow_top):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    kinds = {}
    for inst in macros:
        kinds.setdefault(inst.getMaster().getName(), []).append(inst)
    check(len(kinds.get("fakeram7_256x256", [])) == 8 and len(kinds.get("fakeram7_2048x39", [])) == 4
          and len(kinds.get("fakeram7_64x256", [])) == 2 and len(macros) == 14, "8 bank, 4 state and 2 punt macros")
    boxes = {inst.getName(): Box(inst.getBBox(), dbu) for inst in macros}
    for inst in macros:
        box = boxes[inst.getName()]
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed")
        check(core.contains(box), f"{inst.getName()} lies in the core")
        check(box.y1 <= narrow_top + 1e-3, f"{inst.getName()} lies below the north strip")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and boxes[a].overlaps(boxes[b])]
    check(not overlaps, f"no macros overlap {overlaps[:2]}")

    # Banks
    banks = sorted(kinds.get("fakeram7_256x256", []), key=lambda inst: boxes[inst.getName()].x0)
    check(all(inst.getOrient() in UPRIGHT for inst in banks), "banks stand upright")
    check(all(boxes[inst.getName()].y0 - core.y0 < 1.0 for inst in banks), "banks stand on the south edge")
    for left, right in zip(banks[0::2], banks[1::2]):
        channel = boxes[right.getName()].x0 - boxes[left.getName()].x1
        facing = pin_side(left, boxes[left.getName()], dbu) == "east" and pin_side(right, boxes[right.getName()], dbu) == "west"
        check(facing and channel >= BANK_CHANNEL - 1e-3,
              f"{left.getName()} and {right.getName()} face a channel of {channel:.3f} um")
    ways = {}
    for inst in banks:
        match = re.search(r"u_bank_w(\d)_b(\d)", inst.getName())
        ways.setdefault(match.group(1) if match else "?", []).append(boxes[inst.getName()])
    check(set(ways) == {"0", "1"} and max(b.x1 for b in ways["0"]) <= min(b.x0 for b in ways["1"]),
          "way 0 banks lie west of way 1 banks")
    for inst in banks:
        bank = boxes[inst.getName()]
        above = [name for name, box in boxes.items() if box.y0 >= bank.y1 and min(box.x1, bank.x1) > max(box.x0, bank.x0)]
        check(not above, f"nothing stands on {inst.getName()} {above}")

    # State macros
    states = sorted(kinds.get("fakeram7_2048x39", []), key=lambda inst: boxes[inst.getName()].y0)
    check(all(inst.getOrient() in ROTATED for inst in states), "state macros lie rotated")
    column = [boxes[inst.getName()].x0 for inst in states]
    check(max(column) - min(column) < 0.05, f"state macros stand in one column (west edges within {max(column) - min(column):.3f} um)")
    check(all(boxes[s.getName()].x0 >= max(boxes[b.getName()].x1 for b in banks) for s in states), "state macros lie east of the banks")
    for lower, upper in zip(states[0::2], states[1::2]):
        channel = boxes[upper.getName()].y0 - boxes[lower.getName()].y1
        facing = pin_side(lower, boxes[lower.getName()], dbu) == "north" and pin_side(upper, boxes[upper.getName()], dbu) == "south"
        check(facing and channel >= STATE_CHANNEL, f"{lower.getName()} and {upper.getName()} face a channel of {channel:.3f} um")

    # Punt queue
    punts = kinds.get("fakeram7_64x256", [])
    check(all(inst.getOrient() in UPRIGHT for inst in punts), "punt macros stand upright")
    check(all(boxes[p.getName()].x1 <= min(boxes[b.getName()].x0 for b in banks) for p in punts), "punt macros lie in the west zone")
    return boxes, banks, punts


def check_keepouts(block, core, boxes, legal):
    dbu = block.getDbUnitsPerMicron()
    blockages = [Box(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    gaps = []
    for name, box in boxes.items():
        for gap, rect in ((box.x0 - core.x0, (core.x0, box.y0, box.x0, box.y1)),
                          (core.x1 - box.x1, (box.x1, box.y0, core.x1, box.y1)),
                          (box.y0 - core.y0, (box.x0, core.y0, box.x1, box.y0)),
                          (core.y1 - box.y1, (box.x0, box.y1, box.x1, core.y1))):
            if ROW_HEIGHT <= gap < KEEPOUT_LIMIT:
                gaps.append((f"{name} to the core edge", rect))
        for other_name, other in boxes.items():
            if other_name == name:
                continue
            if min(box.y1, other.y1) > max(box.y0, other.y0) and ROW_HEIGHT <= other.x0 - box.x1 < KEEPOUT_LIMIT:
                gaps.append((f"{name} to {other_name}", (box.x1, max(box.y0, other.y0), other.x0, min(box.y1, other.y1))))
            if min(box.x1, other.x1) > max(box.x0, other.x0) and ROW_HEIGHT <= other.y0 - box.y1 < KEEPOUT_LIMIT:
                gaps.append((f"{name} to {other_name}", (max(box.x0, other.x0), box.y1, min(box.x1, other.x1), other.y0)))
    # Before legalisation only the rows and the fixed cells are held to the gaps.
    cells = [Box(inst.getBBox(), dbu) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and (legal or inst.getPlacementStatus() in ("FIRM", "LOCKED"))]
    rows = [Box(row.getBBox(), dbu) for row in block.getRows()]
    print(f"{len(gaps)} gaps under {KEEPOUT_LIMIT} um")
    for what, rect in gaps:
        gap = Box.__new__(Box)
        gap.x0, gap.y0, gap.x1, gap.y1 = rect
        covered = any(b.contains(gap) for b in blockages)
        inside = sum(1 for c in cells if c.overlaps(gap)) + sum(1 for r in rows if r.overlaps(gap))
        check(covered and not inside, f"gap {what} ({rect[0]:.2f} {rect[1]:.2f} {rect[2]:.2f} {rect[3]:.2f}) is "
              f"{'blocked' if covered else 'not blocked'} and holds {inside} rows or cells")


def check_pins(block, narrow_top, punts, boxes, reference):
    dbu = block.getDbUnitsPerMicron()
    die = Box(block.getDieArea(), dbu)
    pins = bterm_pins(block)
    unplaced = [name for name, shapes in pins.items() if not shapes]
    check(not unplaced, f"every port has a pin {unplaced[:3]}")
    wrong_side, wrong_layer, high = [], [], []
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            check(shapes and all(layer == "M9" for layer, _ in shapes), f"{name} block pins lie on M9 only")
            continue
        for pattern, side, layers in SIDES:
            if re.match(pattern, name):
                for layer, box in shapes:
                    if side_of(box, die) != side:
                        wrong_side.append(name)
                    if layer not in layers:
                        wrong_layer.append(name)
                    if side in ("west", "east") and box.y1 > narrow_top + 1e-3:
                        high.append(name)
                break
        else:
            wrong_side.append(name)
    check(not wrong_side, f"every pin is on its interface's edge {wrong_side[:3]}")
    check(not wrong_layer, f"every pin is on its edge's layers {wrong_layer[:3]}")
    check(not high, f"west and east pins lie below the north strip {high[:3]}")
    header_top = max(box.y1 for name, shapes in pins.items() if name.startswith("hdr_") for _, box in shapes)
    punt_bottom = min(boxes[p.getName()].y0 for p in punts)
    check(header_top < min((die.y0 + die.y1) / 2, punt_bottom),
          f"header pins lie in the lower half of the west edge, under the punt queue (top {header_top:.2f} um)")
    punt_pins = [box for name, shapes in pins.items() if name.startswith("punt_") for _, box in shapes]
    centre = sum((b.x0 + b.x1) / 2 for b in punt_pins) / len(punt_pins)
    punt_x0 = min(boxes[p.getName()].x0 for p in punts)
    punt_x1 = max(boxes[p.getName()].x1 for p in punts)
    check(punt_x0 <= centre <= punt_x1, f"punt pins stand above the punt queue (centre {centre:.2f} um)")
    signal_high = [name for name, shapes in pins.items() if name not in ("VDD", "VSS") for layer, _ in shapes if layer in ("M8", "M9")]
    check(not signal_high, "no signal pin above M7")

    if reference is not None:
        base = bterm_pins(reference)
        base_die = Box(reference.getDieArea(), dbu)
        shift = base_die.y1 - die.y1
        moved, misplaced = [], []
        for name, shapes in pins.items():
            if name in ("VDD", "VSS"):
                continue
            for (layer, box), (base_layer, base_box) in zip(shapes, base.get(name, [])):
                if side_of(box, die) == "north":
                    expected = (base_box.x0, base_box.y0 - shift, base_box.x1, base_box.y1 - shift)
                    if layer != base_layer or max(abs(a - b) for a, b in zip((box.x0, box.y0, box.x1, box.y1), expected)) > 1e-3:
                        misplaced.append(name)
                elif layer != base_layer or max(abs(a - b) for a, b in zip((box.x0, box.y0, box.x1, box.y1),
                                                                         (base_box.x0, base_box.y0, base_box.x1, base_box.y1))) > 1e-3:
                    moved.append(name)
        check(not moved, f"west, east and south pins keep the base coordinates {moved[:3]}")
        check(not misplaced, f"north pins keep the base order and pitch, {shift:.3f} um lower {misplaced[:3]}")


def check_routing():
    text = open(os.path.join(ROOT, "flow", "routing.tcl")).read()
    for kind in ("signal", "clock"):
        match = re.search(rf"-{kind}\s+M(\d)-M(\d)", text)
        check(match is not None and int(match.group(2)) <= 7, f"the flow routes {kind} nets on M7 at most")


def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getName() != ("VDD" if kind == "POWER" else "VSS"):
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, f"every supply pin is on VDD or VSS ({len(loose)} are not: {loose[:3]})")


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, f"every flop is a scan flop {plain[:3]}")
    clock_of = {inst.getName(): source_port(inst.findITerm("CLK").getNet(), True) for inst in flops}
    enables = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().getName().startswith(("SDFH", "ICG"))
               and source_port(inst.findITerm("SE").getNet(), False) != "scan_en"]
    check(not enables, f"every scan flop and clock gate takes SE from scan_en {enables[:3]}")

    first_stages = set()
    for inst in flops:
        kind, source = data_source(inst.findITerm("D").getNet())
        if kind == "port" or (kind == "flop" and clock_of[source.getName()] != clock_of[inst.getName()]):
            reached, ports, others = loads(inst.findITerm("QN").getNet(), "D")
            if len(reached) == 1:
                first_stages.add(inst.getName())

    chained = {}
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        net = scan_in.getNet() if scan_in else None
        order = []
        ended = False
        while net is not None and len(order) <= len(flops):
            reached, ports, _ = loads(net, "SI")
            if f"scan_out[{chain}]" in ports and not reached:
                ended = True
                break
            if len(reached) != 1:
                break
            order.append(reached[0].getName())
            net = reached[0].findITerm("QN").getNet()
        check(ended and order, f"chain {chain} runs from scan_in[{chain}] through {len(order)} flops to scan_out[{chain}]")
        for name in order:
            chained[name] = chained.get(name, 0) + 1
        clocks = {clock_of[name] for name in order}
        expected = "core_clk" if chain < CORE_CHAINS else "tref_clk"
        check(clocks == {expected}, f"chain {chain} holds {expected} flops only {sorted(c or '?' for c in clocks)}")
        check(not order or order[-1] not in first_stages, f"chain {chain} does not end on a synchronizer's first stage")
        lengths.append(len(order))
    check(len(chained) == len(flops) and all(count == 1 for count in chained.values()),
          f"every scan flop is in exactly one chain ({len(chained)} of {len(flops)})")
    tref_flops = sum(1 for clock in clock_of.values() if clock == "tref_clk")
    check(lengths[CORE_CHAINS] == tref_flops, f"chain 8 holds all {tref_flops} tref_clk flops")
    core = lengths[:CORE_CHAINS]
    check(max(core) - min(core) <= 2, f"chains 0 to 7 are balanced ({min(core)} to {max(core)} flops)")
    print("chain lengths " + " ".join(str(length) for length in lengths))


def check_clocks(path):
    """Every register has a clock in each mode, and every endpoint is timed in some mode."""
    untimed = {}
    for mode, sdc in MODES.items():
        script = f"""
source {ROOT}/flow/platform.tcl
read_db {path}
read_slow_liberty
read_sdc {ROOT}/{sdc}
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {{
  foreach object [lrange $error 1 end] {{
    puts "UNTIMED [expr {{[string match *clock* [lindex $error 0]] ? "clock" : "endpoint"}}] [get_full_name $object]"
  }}
}}
puts "CHECKED"
"""
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
            handle.write(script)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, cwd=ROOT, timeout=1800)
        os.unlink(handle.name)
        lines = result.stdout.splitlines()
        check(result.returncode == 0 and "CHECKED" in lines, f"{mode}: the timing check ran")
        found = [line.split(" ", 2)[1:] for line in lines if line.startswith("UNTIMED ")]
        unclocked = [name for kind, name in found if kind == "clock"]
        untimed[mode] = {name for kind, name in found if kind == "endpoint"}
        check(not unclocked, f"{mode}: every register has a clock ({len(unclocked)} have none: {unclocked[:3]})")
        print(f"{mode}: {len(untimed[mode])} endpoints untimed in this mode")
    nowhere = sorted(set.intersection(*untimed.values()))
    check(not nowhere, f"every endpoint is timed in some mode ({len(nowhere)} are not: {nowhere[:3]})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets (run in openroad -python).")
    parser.add_argument("--db", required=True)
    parser.add_argument("--scan-db", required=True)
    parser.add_argument("--variant", choices=sorted(UTILIZATION), required=True)
    parser.add_argument("--reference")
    parser.add_argument("--legal", action="store_true", help="the database is legally placed")
    parser.add_argument("--skip-clocks", action="store_true")
    args = parser.parse_args()

    block = load(args.db)
    scan_block = load(args.scan_db)
    reference = load(args.reference) if args.reference else None
    if args.variant == "narrow" and reference is None:
        sys.exit("the narrowed outline needs --reference with the base outline's database")

    core, narrow_top = check_outline(block, args.variant, reference)
    check_utilization(block, scan_block, core, args.variant)
    boxes, banks, punts = check_macros(block, core, narrow_top)
    check_keepouts(block, core, boxes, args.legal)
    check_pins(block, narrow_top, punts, boxes, reference)
    check_routing()
    check_supplies(block)
    check_scan(block)
    if not args.skip_clocks:
        check_clocks(os.path.abspath(args.db))

    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


main()
