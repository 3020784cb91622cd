#!/usr/bin/env python3
"""Fail a level's flow run on router violations or negative slack that signoff/pending does not list."""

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
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
