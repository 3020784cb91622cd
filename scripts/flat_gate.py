#!/usr/bin/env python3
"""Fail flat timing on negative setup or hold slack that signoff/pending does not list.

A pending row for flat timing is named flat_CHECK_PART, with CHECK setup or hold and PART one of
top, into_slices, out_of_slices, inside_slices or across_slices, and its reason begins with the
worst slack that it accepts, as in "flat_setup_inside_slices  -18.6 ps at worst. Timed flat, ...".
A miss beyond that figure fails as if it were not listed.
"""

import argparse
import collections
import pathlib
import re
import sys

PARTS = ("top", "into_slices", "out_of_slices", "inside_slices", "across_slices")
NUMBER = r"-?\d+(?:\.\d+)?"

# Every line that scripts/flat_timing.tcl writes to summary.rpt
SLACK_LINE = re.compile(rf"(setup|hold) (\S+) wns_ps ({NUMBER}) tns_ps ({NUMBER}) violations (\d+) endpoints (\d+)")
OTHER_LINES = [re.compile(pattern) for pattern in (
    r"(corner|mode|slices) \S+",
    r"unannotated_(none|partial)_\S+ \d+",
    rf"arrival_\w+_ps {NUMBER}( registers \d+)?",
    rf"pin \S+ \S+ \w+ setup (-|{NUMBER}) hold (-|{NUMBER})",
    rf"elapsed_\w+_s {NUMBER}",
)]
Slack = collections.namedtuple("Slack", "number check key wns violations endpoints")
PENDING_ROW = re.compile(rf"flat_(setup|hold)_(\w+)  ({NUMBER}) ps\b.*")


def fail(problems, message):
    print(f"FAIL {message}")
    problems.append(message)


def read_pending(path, problems):
    """Return {(check, part): figure} from the flat rows, failing those that break the convention."""
    listed = {}
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            line = line.rstrip("\n")
            if not line.startswith("flat_"):
                continue
            match = PENDING_ROW.fullmatch(line)
            key = line.split()[0]
            if not match or match.group(2) not in PARTS:
                fail(problems, f"{path}:{number}: {key} is not a row of the form flat_CHECK_PART  FIGURE ps")
                continue
            check, part, figure = match.groups()
            if (check, part) in listed:
                fail(problems, f"{path}:{number}: {key} is listed twice")
            listed[(check, part)] = float(figure)
    return listed


def region(name, slices):
    """Split a kind such as into_u_slice_2 or across_u_slice_0_u_slice_1 into its part and place."""
    if name == "top":
        return "top", "top"
    for kind in ("into", "out_of", "inside"):
        rest = name.removeprefix(kind + "_")
        if rest != name and rest in slices:
            return f"{kind}_slices", f"{kind.replace('_', ' ')} {rest}"
    rest = name.removeprefix("across_")
    for first in slices:
        second = rest.removeprefix(first + "_")
        if second != rest and second in slices:
            return "across_slices", f"across {first} {second}"
    return None, None


def read_session(folder, session, problems):
    """Return the header values, the slice names and the slack lines of one session's summary."""
    path = folder / session / "summary.rpt"
    if not path.is_file():
        fail(problems, f"{session}: no {path}")
        return None
    values = {}
    slices = set()
    slack = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = SLACK_LINE.fullmatch(line)
        if match:
            check, key, wns, _, violations, endpoints = match.groups()
            slack.append(Slack(number, check, key, float(wns), int(violations), int(endpoints)))
        elif any(pattern.fullmatch(line) for pattern in OTHER_LINES):
            words = line.split()
            if words[0] in ("corner", "mode", "slices"):
                values[words[0]] = words[1]
            elif words[0].startswith("unannotated_"):
                slices.add(words[0].split("_", 2)[2])
        else:
            fail(problems, f"{session}: {path}:{number}: unparsed line: {line}")
    slices.discard("top")
    return path, values, slices, slack


def check_session(folder, session, listed, pending_path, problems):
    found = read_session(folder, session, problems)
    if found is None:
        return
    path, values, slices, slack = found

    # Header
    corner, _, mode = session.partition("_")
    for name, expected in (("corner", corner), ("mode", mode), ("slices", "netlist")):
        if values.get(name) != expected:
            fail(problems, f"{session}: {path} states {name} {values.get(name, 'nothing')}, expected {expected}")
    if not slices:
        fail(problems, f"{session}: {path} names no slice in its unannotated_ lines")

    # Slack by part
    for check in ("setup", "hold"):
        lines = [entry for entry in slack if entry.check == check]
        totals = [entry for entry in lines if entry.key == "total"]
        kinds = [entry for entry in lines if entry.key.startswith("kind_")]
        if len(totals) != 1 or not kinds:
            fail(problems, f"{session} {check}: {path} has no {check} section with a total and its kinds")
            continue
        total = totals[0]
        sound = True
        if (sum(entry.violations for entry in kinds) != total.violations
                or sum(entry.endpoints for entry in kinds) != total.endpoints
                or min(entry.wns for entry in kinds) != total.wns):
            fail(problems, f"{session} {check}: the kinds in {path} do not add up to its total")
            sound = False
        for entry in kinds:
            part, place = region(entry.key.removeprefix("kind_"), slices)
            if part is None:
                fail(problems, f"{session}: {path}:{entry.number}: no part of the design is named {entry.key}")
                sound = False
                continue
            if entry.wns >= 0.0:
                continue
            figure = listed.get((check, part))
            plural = "" if entry.violations == 1 else "s"
            name = f"{session} {check} {place} {entry.wns:.1f} ps on {entry.violations} endpoint{plural}"
            if figure is None:
                fail(problems, f"{name}, not listed in {pending_path}")
            elif entry.wns < figure:
                fail(problems, f"{name}, beyond the {figure:.1f} ps of flat_{check}_{part}")
            else:
                print(f"OPEN {name} (listed as flat_{check}_{part} at {figure:.1f} ps)")
        if sound and total.wns >= 0.0:
            print(f"PASS {session} {check} {total.wns:.1f} ps worst on {total.endpoints} endpoints")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    problems = []
    listed = read_pending(arguments.pending, problems)
    for session in arguments.sessions:
        check_session(arguments.flat, session, listed, arguments.pending, problems)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
