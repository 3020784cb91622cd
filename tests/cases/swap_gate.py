#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one AND2 gate turned into an OR2 of the same size.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--skip", type=int, default=0, help="AND2 gates to pass over before the swapped one")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Both cells have pins A, B and Y, so only the cell name changes.
pattern = re.compile(r"^(\s*)AND2(x[0-9p]+_ASAP7_75t_[A-Z]+)(\s+)(\S+)", re.M)
matches = list(pattern.finditer(text))
if len(matches) <= args.skip:
    sys.exit("swap_gate: %d AND2 gates in %s, too few to skip %d" % (len(matches), args.netlist, args.skip))
gate = matches[args.skip]

with open(args.output, "w") as target:
    target.write(text[:gate.start()] + gate.group(1) + "OR2" + gate.group(2) + gate.group(3) + gate.group(4) + text[gate.end():])
print("swap_gate: %s AND2%s became OR2%s" % (gate.group(4), gate.group(2), gate.group(2)))
