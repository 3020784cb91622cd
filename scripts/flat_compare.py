#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

CLOCKS = ("clk", "axi_clk")


def read_summary(folder):
    path = folder / "summary.rpt"
    if not path.is_file():
        sys.exit(f"flat_compare: no {path}")
    summary = {"values": {}, "slack": {}, "pins": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup", "hold") and len(words) == 10:
            check, key = words[0], words[1]
            summary["slack"][(check, key)] = {
                "wns": float(words[3]), "tns": float(words[5]),
                "violations": int(words[7]), "endpoints": int(words[9])}
        elif words[0] == "pin":
            slice_name, bus, direction = words[1:4]
            slacks = {}
            for check, value in zip(words[4::2], words[5::2]):
                slacks[check] = None if value == "-" else float(value)
            summary["pins"][(slice_name, bus)] = (direction, slacks)
        else:
            summary["values"][words[0]] = words[1]
    resources = folder / "resources.txt"
    if resources.is_file():
        text = resources.read_text()
        wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
        peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
        if wall:
            seconds = 0.0
            for part in wall.group(1).split(":"):
                seconds = seconds * 60 + float(part)
            summary["values"]["wall_s"] = f"{seconds:.0f}"
        if peak:
            summary["values"]["peak_gb"] = f"{int(peak.group(1)) / 1048576:.1f}"
    return summary


def slack(summary, check, key, field="wns"):
    entry = summary["slack"].get((check, key))
    return None if entry is None else entry[field]


def worst(summary, check, prefix, field="wns"):
    values = [entry[field] for (side, key), entry in summary["slack"].items()
              if side == check and key.startswith(prefix)]
    if not values:
        return None
    return min(values) if field == "wns" else sum(values)


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def flow_figures(folder):
    # The last figures of each kind in the stage's summaries: NAME_setup_wns_slow_ps and the like.
    found = {}
    if folder is None or not folder.is_dir():
        return found
    for path in sorted(folder.glob("*summary.rpt")):
        for line in path.read_text().splitlines():
            match = re.match(r"^(?:\w+_)?(setup|hold)_(wns|tns)_(slow|fast)_ps\s+(\S+)", line)
            if match:
                check, field, corner, value = match.groups()
                found[(check, field, corner)] = float(value)
    return found


def slice_figures(folder):
    # The slice's own sessions time setup at the slow corner and hold at the fast one.
    found = {}
    if folder is None or not folder.is_dir():
        return found
    for path in sorted(folder.glob("*summary.rpt")) + sorted(folder.glob("final.rpt")):
        for line in path.read_text().splitlines():
            match = re.match(r"^(?:\w+_)?(setup|hold)_(wns|tns)_ps\s+(\S+)", line)
            if match:
                check, field, value = match.groups()
                found[(check, field)] = float(value)
    return found


def signoff_figures(path):
    found = {}
    if path is None or not path.is_file():
        return found
    figures = json.loads(path.read_text()).get("figures", {})
    for name, value in figures.items():
        match = re.match(r"^(setup|hold)_slack_(\w+?)_(\w+)_ns$", name)
        if match:
            check, mode, corner = match.groups()
            found[(check, mode, corner)] = 1000.0 * float(value)
    return found


def view_insertion(path):
    # The first entries of min_clock_tree_path and max_clock_tree_path on the view's clock pin, in ps.
    if path is None or not path.is_file():
        return None
    body = path.read_text()
    start = body.find('pin("clk")')
    if start < 0:
        return None
    found = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        at = body.find(kind, start)
        values = re.search(r'values\("([^"]+)"\)', body[at:]) if at >= 0 else None
        if values is None:
            return None
        found.append(float(values.group(1).split(",")[0]))
    return f"{found[0]:.1f} to {found[1]:.1f}"


def flat_tables(sessions, flat):
    rows = []
    for session in sessions:
        summary = flat[session]
        row = [session.replace("_", " ")]
        for check in ("setup", "hold"):
            for clock in CLOCKS:
                row.append(f"{text(slack(summary, check, 'group_' + clock))} / "
                           f"{text(slack(summary, check, 'group_' + clock, 'tns'), 0)}")
        rows.append(row)
    clocks = table(["session", "setup clk", "setup axi_clk", "hold clk", "hold axi_clk"], rows)

    rows = []
    for session in sessions:
        summary = flat[session]
        row = [session.replace("_", " ")]
        for check in ("setup", "hold"):
            for prefix in ("kind_top", "kind_into", "kind_out_of", "kind_inside", "kind_across"):
                row.append(text(worst(summary, check, prefix)))
        row.append(summary["values"].get("wall_s", "-"))
        row.append(summary["values"].get("peak_gb", "-"))
        rows.append(row)
    kinds = table(["session", "setup top", "into", "out of", "inside", "across",
                   "hold top", "into", "out of", "inside", "across", "wall s", "peak GB"], rows)
    return clocks, kinds


def compare_tables(sessions, flat, views, flow, signoff, insertion, own):
    rows = []
    for session in sessions:
        corner, mode = session.split("_")
        for check in ("setup", "hold"):
            if mode != "func":
                flow_text = "-"
            else:
                flow_text = f"{text(flow.get((check, 'wns', corner)))} / {text(flow.get((check, 'tns', corner)), 0)}"
            rows.append([
                f"{corner} {mode} {check}",
                f"{text(slack(flat[session], check, 'group_clk'))} / {text(slack(flat[session], check, 'group_clk', 'tns'), 0)}",
                f"{text(slack(flat[session], check, 'kind_top'))}",
                f"{text(slack(views[session], check, 'group_clk'))} / {text(slack(views[session], check, 'group_clk', 'tns'), 0)}",
                flow_text,
                text(signoff.get((check, mode, corner))),
            ])
    totals = table(["corner, mode, check", "flat clk WNS / TNS", "flat, top paths",
                    "views clk WNS / TNS", "top flow WNS / TNS", "sign-off WNS"], rows)

    rows = []
    for session in sessions:
        corner, mode = session.split("_")
        for direction, check in (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")):
            flat_worst = view_worst = None
            largest = (0.0, "-")
            for key, (pin_direction, slacks) in flat[session]["pins"].items():
                if pin_direction != direction or key not in views[session]["pins"]:
                    continue
                flat_value = slacks.get(check)
                view_value = views[session]["pins"][key][1].get(check)
                if flat_value is not None:
                    flat_worst = flat_value if flat_worst is None else min(flat_worst, flat_value)
                if view_value is not None:
                    view_worst = view_value if view_worst is None else min(view_worst, view_value)
                if flat_value is not None and view_value is not None and abs(flat_value - view_value) > abs(largest[0]):
                    largest = (flat_value - view_value, f"{key[0]} {key[1]}")
            rows.append([f"{corner} {mode}", f"{direction}s, {check}", text(flat_worst), text(view_worst),
                         f"{largest[0]:+.1f} ({largest[1]})"])
    pins = table(["corner, mode", "slice pins", "flat worst", "views worst", "largest flat - views"], rows)

    rows = []
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        session = f"{corner}_func"
        if session not in flat:
            continue
        copies = [entry["tns"] for (side, key), entry in flat[session]["slack"].items()
                  if side == check and key.startswith("kind_inside")]
        mean_tns = sum(copies) / len(copies) if copies else None
        rows.append([f"{check}, {corner} func", text(worst(flat[session], check, "kind_inside")), text(mean_tns, 0),
                     text(own.get((check, "wns"))), text(own.get((check, "tns")), 0)])
    own_rows = table(["check", "flat WNS, worst copy", "flat TNS, mean per copy", "slice flow WNS", "slice flow TNS"], rows)

    rows = []
    for session in sessions:
        corner, mode = session.split("_")
        values = flat[session]["values"]
        top = float(values.get("arrival_clk_top_ps", "nan"))
        for slice_name in sorted({key[0] for key in flat[session]["pins"]}):
            flops = values.get(f"arrival_clk_{slice_name}_ps")
            pin = values.get(f"arrival_clk_pin_{slice_name}_ps")
            view_pin = views[session]["values"].get(f"arrival_clk_pin_{slice_name}_ps")
            inside = float(flops) - float(pin) if flops and pin else None
            rows.append([f"{corner} {mode}", slice_name, text(top), text(float(pin) if pin else None),
                         text(float(view_pin) if view_pin else None), text(inside), insertion.get(corner) or "-",
                         text(float(flops) - top if flops else None)])
    clocks = table(["corner, mode", "slice", "top flops", "clk pin, flat", "clk pin, views",
                    "pin to flops, flat", "view's tree, min to max", "slice flops - top flops"], rows)
    return totals, pins, own_rows, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--views", help="folder prefix of the sessions on the slice views")
    parser.add_argument("--top-report", type=pathlib.Path)
    parser.add_argument("--signoff", type=pathlib.Path)
    parser.add_argument("--slice-report", type=pathlib.Path)
    parser.add_argument("--view-lib", nargs="*", default=[])
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    flat = {session: read_summary(arguments.flat / session) for session in arguments.sessions}
    for session, summary in flat.items():
        if summary["values"].get("slices") != "netlist":
            sys.exit(f"flat_compare: {session} is no flat session")
    clocks, kinds = flat_tables(arguments.sessions, flat)
    report = ["Flat timing", "===========", "",
              "WNS / TNS in ps per capture clock:", "", clocks,
              "Worst slack in ps by where the path starts and ends:", "", kinds]

    if arguments.views:
        views = {session: read_summary(arguments.flat / f"{arguments.views}_{session}") for session in arguments.sessions}
        flow = flow_figures(arguments.top_report)
        signoff = signoff_figures(arguments.signoff)
        insertion = {}
        for item in arguments.view_lib:
            corner, _, path = item.partition("=")
            insertion[corner] = view_insertion(pathlib.Path(path))
        own = slice_figures(arguments.slice_report)
        totals, pins, inside, arrivals = compare_tables(arguments.sessions, flat, views, flow, signoff, insertion, own)
        source = arguments.top_report if flow else "none found"
        report += ["Flat against the views", "======================", "",
                   f"Top flow figures from {source}, sign-off from "
                   f"{arguments.signoff if signoff else 'no report'}.", "", totals,
                   "Worst slack in ps through the slice pins:", "", pins,
                   f"Paths inside the slices against the slice flow's own figures from {arguments.slice_report}:",
                   "", inside,
                   "Clock arrival in ps:", "", arrivals]
    output = "\n".join(report)
    print(output)
    if arguments.out:
        arguments.out.write_text(output)


if __name__ == "__main__":
    main()
