#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Copy a Verilog netlist for the proof: some outputs of the top "
                                 "become wires, and cells without a function are left out.")
parser.add_argument("--top", required=True)
parser.add_argument("--drop-port", action="append", default=[], help="output of the top to turn into a wire")
parser.add_argument("--drop-cell", action="append", default=[], help="cell name pattern of instances to leave out")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
if not header:
    sys.exit("netlist_copy: no module %s in %s" % (args.top, args.netlist))
end = text.find("endmodule", header.end())
body = text[header.end():end]

# PORT LIST
ports = [name.strip() for name in header.group(1).split(",")]
for port in args.drop_port:
    if port not in ports:
        sys.exit("netlist_copy: %s is no port of %s" % (port, args.top))
kept = ", ".join(name for name in ports if name not in args.drop_port)
new_header = text[header.start():header.start(1)] + kept + ");"

# PORT DECLARATIONS
for port in args.drop_port:
    output = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    if not output.search(body):
        sys.exit("netlist_copy: %s is not declared as an output" % port)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
    if wire.search(body):
        body = output.sub("", body, count=1)
    else:
        body = output.sub(lambda match: "%swire %s%s;" % (match.group(1), match.group(2), port), body, count=1)

# PHYSICAL CELLS
# Taps, fill and decaps have no Liberty view. They go here, so that the
# checker can be told to refuse any other cell that it does not know.
dropped = 0
if args.drop_cell:
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\([^;]*\);\n", re.M)

    def keep_or_drop(match):
        global dropped
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.drop_cell):
            dropped += 1
            return ""
        return match.group(0)

    body = instance.sub(keep_or_drop, body)

with open(args.output, "w") as target:
    target.write(text[:header.start()] + new_header + body + text[end:])
print("netlist_copy: %s written, ports %s made wires, %d physical cells left out"
      % (args.output, " ".join(args.drop_port) or "none", dropped))
