#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy an RTL file with the reset assignment of one register taken out.")
parser.add_argument("--register", required=True)
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

with open(args.source) as source:
    lines = source.readlines()

# The first assignment of a constant to the register inside a reset branch
# is its reset value.
assignment = re.compile(r"^\s*%s\s*<=\s*[0-9]+'[bdh][0-9a-fA-F_]+\s*;" % re.escape(args.register))
reset_branch = re.compile(r"if\s*\(\s*!\s*\w*rst\w*\s*\)")
in_reset = False
for number, line in enumerate(lines):
    if reset_branch.search(line):
        in_reset = True
    elif re.match(r"^\s*end\s+else\b", line):
        in_reset = False
    if in_reset and assignment.match(line):
        del lines[number]
        break
else:
    sys.exit("drop_reset: no reset of %s in %s" % (args.register, args.source))

with open(args.output, "w") as target:
    target.writelines(lines)
print("drop_reset: %s line %d, the reset of %s taken out" % (args.output, number + 1, args.register))
