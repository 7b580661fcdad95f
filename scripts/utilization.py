#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit"]

# The outline is rounded to whole rows (0.27 um) and sites (0.054 um), and the
# narrowed strip to whole rows. That moves the figure by at most about 0.04
# points in the base outline and 0.1 points in the narrowed one.
TOLERANCE = 0.1
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}


def fail(reason):
    print(f"FAIL {reason}")
    sys.exit(1)


# Runs inside openroad. A damaged database can abort the process, so the
# figures go to stdout and the caller judges them.
def measure(path):
    import odb

    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = 0.0
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() in PHYSICAL_TYPES:
            skipped += 1
        else:
            cells += area
    core = block.getCoreArea()
    print(f"AREAS {cells:.4f} {macros:.4f} {skipped} {core.dx() / dbu:.4f} {core.dy() / dbu:.4f}")


def areas(path, timeout):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    start = time.time()
    try:
        result = subprocess.run(OPENROAD + [os.path.abspath(__file__), "--measure", path],
                                capture_output=True, text=True, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {timeout} s on {path}")
    found = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("AREAS ")]
    if result.returncode != 0 or len(found) != 1:
        reason = (result.stderr.strip().splitlines() or ["no message"])[0]
        fail(f"openroad could not read {path} (exit {result.returncode}: {reason})")
    cells, macros, skipped, width, height = found[0]
    if float(width) <= 0 or float(height) <= 0:
        fail(f"{path} has no core area")
    print(f"read {path} in {time.time() - start:.0f} s")
    return float(cells), float(macros), int(skipped), float(width), float(height)


def main():
    parser = argparse.ArgumentParser(description="Utilization of the scan-inserted netlist against its target.")
    parser.add_argument("--db", help="database of the scan stage")
    parser.add_argument("--target", type=float, help="percent")
    parser.add_argument("--final", help="routed database of the same outline")
    parser.add_argument("--cells-from", help="scan stage database whose cells are counted, where --db carries a later "
                                             "netlist (the narrowed outline starts after the base outline's placement)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each database")
    parser.add_argument("--pending", help="open items file whose row --key may list this exact miss")
    parser.add_argument("--key", help="row key in --pending")
    parser.add_argument("--measure", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.measure:
        measure(args.measure)
        return
    if args.db is None or args.target is None:
        parser.error("--db and --target are needed")

    # SCAN-INSERTED NETLIST
    cells, macros, skipped, width, height = areas(args.db, args.timeout)
    if macros == 0:
        fail(f"{args.db} holds no macro")
    if args.cells_from:
        cells, macros, skipped, _, _ = areas(args.cells_from, args.timeout)
        print(f"cells and macros counted from {args.cells_from}")
    utilization = 100 * (cells + macros) / (width * height)
    print(f"scan stage: cells {cells:.1f} um2, macros {macros:.1f} um2, core {width:.3f} x {height:.3f} um, "
          f"{skipped} taps and other physical-only cells left out")

    # FINAL LAYOUT
    # Only the outline and the macros are compared, because the tree, the
    # repair buffers and the fill are not part of the figure.
    if args.final:
        final_cells, final_macros, final_skipped, final_width, final_height = areas(args.final, args.timeout)
        if abs(final_width - width) > 1e-3 or abs(final_height - height) > 1e-3:
            fail(f"the final core {final_width:.3f} x {final_height:.3f} um is not the scan stage's "
                 f"{width:.3f} x {height:.3f} um")
        if abs(final_macros - macros) > 1e-3:
            fail(f"the final macro area {final_macros:.1f} um2 is not the scan stage's {macros:.1f} um2")
        print(f"final layout: same core and macros, cells {final_cells:.1f} um2 with the tree and repair buffers "
              f"({100 * (final_cells + macros) / (width * height):.2f}%, not judged), {final_skipped} fill, taps and "
              f"other physical-only cells left out")

    summary = (f"utilization {utilization:.2f}% (scan-inserted cells and macros over the core) against {args.target:g}% "
               f"+/- {TOLERANCE:g} points, the outline's rounding to rows and sites")
    if abs(utilization - args.target) > TOLERANCE:
        # A miss that the open items list with this figure and target is
        # reported as listed. Any other figure still fails.
        if args.pending and args.key:
            figure = f"{utilization:.2f}% against {args.target:g}%"
            with open(args.pending) as rows:
                for row in rows:
                    fields = row.split(None, 1)
                    if len(fields) == 2 and fields[0] == args.key and figure in fields[1]:
                        print(f"LISTED MISS {summary} (row {args.key} of {args.pending})")
                        sys.exit(0)
        fail(summary)
    print(f"PASS {summary}")


main()
