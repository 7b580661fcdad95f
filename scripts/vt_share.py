#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram7_2048x39.lef", "fakeram7_64x256.lef"]
LIMIT_PCT = 25.0

# Fill, decap, taps and end caps carry no logic, so they are not cells of the Vt mix.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "CORE ANTENNACELL", "ENDCAP", "COVER"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(reason):
    print(f"FAIL {reason}")
    sys.exit(1)


def lef_classes():
    classes = {}
    for name in LEFS:
        path = os.path.join(KIT, name)
        try:
            with open(path) as handle:
                master = None
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        master = words[1]
                    elif words[:1] == ["CLASS"] and master and master not in classes:
                        classes[master] = " ".join(word for word in words[1:] if word != ";")
        except OSError as error:
            fail(f"cannot read the kit LEF {path} ({error.strerror})")
    return classes


def count_masters(path):
    masters = Counter()
    modules = 0
    ended = False
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    if match.group(1) == "module":
                        modules += 1
                    elif match.group(1) not in KEYWORDS:
                        masters[match.group(1)] += 1
                elif line.strip() == "endmodule":
                    ended = True
    except OSError as error:
        fail(f"cannot read the netlist {path} ({error.strerror})")
    if modules != 1 or not ended:
        fail(f"{path} is not one complete flat module ({modules} module headers, endmodule {'found' if ended else 'missing'})")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/base/6_final.v"))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    classes = lef_classes()
    masters = count_masters(args.netlist)

    # CLASSIFY
    unknown = sorted(master for master in masters if master not in classes)
    if unknown:
        fail(f"{len(unknown)} masters are not in the kit LEFs: {', '.join(unknown[:5])}")
    by_vt = Counter()
    physical = Counter()
    macros = Counter()
    for master, count in masters.items():
        kind = classes[master]
        if kind == "BLOCK":
            macros[master] += count
        elif kind in PHYSICAL_CLASSES:
            physical[master] += count
        else:
            match = VT_SUFFIX.search(master)
            if not match:
                fail(f"{master} has no Vt suffix")
            by_vt[match.group(1)] += count

    # SHARE
    cells = sum(by_vt.values())
    if cells == 0:
        fail(f"no standard cells in {args.netlist}")
    share = 100.0 * by_vt["SL"] / cells
    print("excluded physical-only cells: " + (", ".join(f"{master} {count}" for master, count in sorted(physical.items())) or "none"))
    print("excluded macros: " + (", ".join(f"{master} {count}" for master, count in sorted(macros.items())) or "none"))
    print(f"standard cells {cells}: SLVT {by_vt['SL']}, LVT {by_vt['L']}, RVT {by_vt['R']}")
    summary = f"SLVT share {share:.2f}% of {cells} standard cells against at most {args.limit:g}%"
    if share > args.limit:
        fail(summary)
    print(f"PASS {summary}")


main()
