#!/usr/bin/env python3
# Copies a netlist with the SI connections of two flops of one chain swapped.
# The chain then skips the flops between them, which form a loop of their own.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--first", type=int, default=100, help="position of the first flop in the chain")
parser.add_argument("--second", type=int, default=900)
args = parser.parse_args()

with open(args.chains) as handle:
    for line in handle:
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
        if words and words[0][1] == str(args.chain):
            flops = [re.sub(r"\\(.)", r"\1", braced or plain) for braced, plain in words[3:]]
            break
    else:
        sys.exit(f"no chain {args.chain} in {args.chains}")
targets = {flops[args.first], flops[args.second]}

with open(args.netlist) as handle:
    text = handle.read()

# INSTANCES AND THEIR SI NETS
found = {}
for match in re.finditer(r"^ SDFH\w+ (\\\S+|\S+)\s*\((.*?)\);$", text, flags=re.M | re.S):
    name = match.group(1).lstrip("\\")
    if name in targets:
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(2))
        found[name] = (match.start(2) + pin.start(1), match.start(2) + pin.end(1), pin.group(1))
if len(found) != 2:
    sys.exit(f"found {len(found)} of the two flops in {args.netlist}")

# SWAP
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(found.values())
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
with open(args.output, "w") as handle:
    handle.write(text)
print(f"chain {args.chain}: SI of flops {args.first} and {args.second} swapped ({first_net.strip()} and {second_net.strip()})")
