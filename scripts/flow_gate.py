#!/usr/bin/env python3
"""Fail a level's flow run on router violations or negative slack that signoff/pending does not list.

With --clock-report, it also fails where a port's registers lie more than 30 ps from the mean
arrival of their clock (the specification's bound for ASAP7), or where the report names none.
With --slew-report, it fails where a clock pin's slew exceeds the report's bound (60 ps, sign-off's
clock-pin bound for ASAP7, read at the flow's corners), or where a clock has no clock pins.
"""

import argparse
import re
import sys

# Each kind of figure with the bound it must meet and the pending row that may excuse a miss.
KINDS = {
    "violations": (lambda value: value == 0, "router_violations"),
    "setup": (lambda value: value >= 0.0, "flow_setup"),
    "hold": (lambda value: value >= 0.0, "flow_hold"),
}


def read_report(path, figures):
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(\w+)\s+(-?[0-9.]+)(\s.*)?", line)
            if not match:
                sys.exit(f"flow_gate: {path}:{number}: unparsed line: {line}")
            figures[match.group(1)] = float(match.group(2))
    return figures


# One line of the tree's clock report per clock, corner and port pattern, for example
# "clk      slow  mem_*    port registers  4811 worst off mean  12.3 ps, 0 over 30 ps".
PORT_LINE = re.compile(r"(\S+)\s+(\S+)\s+(\S+)\s+port registers\s+(\d+) worst off mean\s+(-?[0-9.]+) ps, (\d+) over 30 ps")


def read_clock_report(path):
    """Return (clock, corner, pattern, registers, worst, over) for each port line of the report."""
    rows = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if line.startswith("#") or "port registers" not in line:
                continue
            match = PORT_LINE.fullmatch(line)
            if not match:
                sys.exit(f"flow_gate: {path}:{number}: unparsed line: {line}")
            clock, corner, pattern, registers, worst, over = match.groups()
            rows.append((clock, corner, pattern, int(registers), float(worst), int(over)))
    if not rows:
        sys.exit(f"flow_gate: {path}: no port register lines")
    return rows


# One line of the clock-pin slew report per clock and corner, for example
# "clk      slow  clock pins  44800 worst slew  41.2 ps, 0 over 60 ps (u_x/CLK)".
SLEW_LINE = re.compile(r"(\S+)\s+(\S+)\s+clock pins\s+(\d+) worst slew\s+(-?[0-9.]+) ps, (\d+) over ([0-9.]+) ps \((.*)\)")


def read_slew_report(path):
    """Return (clock, corner, pins, worst, over, limit, worst_pin) for each line of the report."""
    rows = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = SLEW_LINE.fullmatch(line)
            if not match:
                sys.exit(f"flow_gate: {path}:{number}: unparsed line: {line}")
            clock, corner, pins, worst, over, limit, worst_pin = match.groups()
            rows.append((clock, corner, int(pins), float(worst), int(over), float(limit), worst_pin))
    if not rows:
        sys.exit(f"flow_gate: {path}: no clock pin lines")
    return rows


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--violations", nargs="+", default=["router_violations"])
    parser.add_argument("--setup", nargs="+", default=["setup_wns_ps"])
    parser.add_argument("--hold", nargs="+", default=["hold_wns_ps"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--clock-report", nargs="*", default=[])
    parser.add_argument("--slew-report", nargs="*", default=[])
    args = parser.parse_args()

    figures = {}
    for report in args.reports:
        read_report(report, figures)
    pending = read_pending(args.pending)
    failed = 0
    for kind, (meets, row) in KINDS.items():
        for name in getattr(args, kind):
            if name not in figures:
                print(f"FAIL {args.level} {name}: missing from {' '.join(args.reports)}")
                failed += 1
                continue
            value = figures[name]
            key = f"{args.level}_{row}"
            if meets(value):
                print(f"PASS {args.level} {name} {value:g}")
            elif key in pending:
                print(f"OPEN {args.level} {name} {value:g} (listed as {key})")
            else:
                print(f"FAIL {args.level} {name} {value:g}, not listed in {args.pending}")
                failed += 1
    key = f"{args.level}_port_registers"
    for path in args.clock_report:
        for clock, corner, pattern, registers, worst, over in read_clock_report(path):
            name = f"port_registers {clock} {corner} {pattern}"
            if registers > 0 and over == 0:
                print(f"PASS {args.level} {name}: {registers} registers, worst {worst:g} ps off the mean")
            elif key in pending:
                print(f"OPEN {args.level} {name}: {registers} registers, {over} over 30 ps (listed as {key})")
            else:
                print(f"FAIL {args.level} {name}: {registers} registers, {over} over 30 ps, "
                      f"worst {worst:g} ps, not listed in {args.pending}")
                failed += 1
    key = f"{args.level}_clock_slew"
    for path in args.slew_report:
        for clock, corner, pins, worst, over, limit, worst_pin in read_slew_report(path):
            name = f"clock_slew {clock} {corner}"
            if pins > 0 and over == 0 and worst <= limit:
                print(f"PASS {args.level} {name}: {pins} clock pins, worst {worst:g} ps at {worst_pin}")
            elif key in pending:
                print(f"OPEN {args.level} {name}: {pins} clock pins, {over} over {limit:g} ps (listed as {key})")
            else:
                print(f"FAIL {args.level} {name}: {pins} clock pins, {over} over {limit:g} ps, "
                      f"worst {worst:g} ps at {worst_pin}, not listed in {args.pending}")
                failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
