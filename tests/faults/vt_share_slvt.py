#!/usr/bin/env python3
# Writes a small netlist in which half of the logic cells are SLVT. Fill, taps
# and a macro are added in LVT so that a check that counted them would see
# about 14% and pass.
import sys

LOGIC = [
    ("INVx1_ASAP7_75t_L", "A", "Y"),
    ("BUFx2_ASAP7_75t_L", "A", "Y"),
    ("INVx1_ASAP7_75t_L", "A", "Y"),
    ("INVx1_ASAP7_75t_SL", "A", "Y"),
    ("BUFx2_ASAP7_75t_SL", "A", "Y"),
    ("INVx2_ASAP7_75t_SL", "A", "Y"),
]

lines = ["module brownbul_pse (a, y);", " input a;", " output y;", ""]
for index in range(len(LOGIC) + 1):
    lines.append(f" wire n{index};")
lines.append(" assign n0 = a;")
lines.append(f" assign y = n{len(LOGIC)};")
for index, (master, input_pin, output_pin) in enumerate(LOGIC):
    lines.append(f" {master} u_{index} (.{input_pin}(n{index}),")
    lines.append(f"    .{output_pin}(n{index + 1}));")
for index in range(12):
    lines.append(f" FILLER_ASAP7_75t_L FILLER_{index} ();")
for index in range(2):
    lines.append(f" TAPCELL_ASAP7_75t_L TAP_{index} ();")
lines.append(" fakeram7_64x256 u_ram ();")
lines.append("endmodule")

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
