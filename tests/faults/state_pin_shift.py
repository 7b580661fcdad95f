#!/usr/bin/env python3
# Writes a copy of the kit's fakeram7_2048x39 LEF with every M4 pin rectangle
# moved 48 nm along the macro's pin edge (its y in the LEF), as an abstract
# that disagrees with the layout would place them: the layout's accesses then
# lie beside the pins, as release 1.0's lay beside the kit's. Usage: state_pin_shift.py KIT_LEF OUTPUT
import re
import sys

text = open(sys.argv[1]).read()


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT {x0:.3f} {y0 + 0.048:.3f} {x1:.3f} {y1 + 0.048:.3f} ;"


pins = 0
out = []
for block in re.split(r"(?m)^(?=  PIN )", text):
    if block.startswith("  PIN ") and "USE SIGNAL" in block:
        block, count = re.subn(r"RECT (\S+) (\S+) (\S+) (\S+) ;", shift, block)
        pins += 1 if count else 0
    out.append(block)
if pins == 0:
    sys.exit("no signal pin moved")
open(sys.argv[2], "w").write("".join(out))
print(f"moved {pins} signal pins by 48 nm")
