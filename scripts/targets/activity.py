#!/usr/bin/env python3
import argparse
import collections
import sys

import vcd


def main():
    parser = argparse.ArgumentParser(description="Switching activity of netlist pins from an RTL value-change dump.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--begin-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk", help="clock port of every scope, whose edges count the cycles")
    parser.add_argument("--min-found", type=float, default=95.0,
                        help="percentage of flop outputs and of input ports that must be found in the dump")
    parser.add_argument("--target", nargs=3, action="append", required=True, metavar=("PINS", "SCOPE", "TCL"),
                        help="pin list of a netlist, its instance in the dump, and the Tcl file to write")
    args = parser.parse_args()
    begin_ps = round(args.begin_ns * 1000)
    end_ps = round(args.end_ns * 1000)
    if end_ps <= begin_ps:
        sys.exit(f"activity: empty window {args.begin_ns} to {args.end_ns} ns")

    # WANTED BITS
    # Each pin file row is: netlist pin, RTL name below the scope, 1 where the
    # pin carries the complement (QN), and its kind (flop, gate, block, port).
    wanted = collections.defaultdict(list)
    targets = []
    for pins_file, scope, tcl_file in args.target:
        rows = []
        with open(pins_file) as handle:
            for line in handle:
                pin, key, invert, kind = line.rstrip("\n").split("\t")
                rows.append([pin, invert == "1", kind, None])
                wanted[f"{scope}.{key}"].append(rows[-1])
        if not rows:
            sys.exit(f"activity: {pins_file} lists no pins")
        clock = [None]
        wanted[f"{scope}.{args.clock}"].append(clock)
        targets.append((pins_file, scope, tcl_file, rows, clock))

    # DUMP
    with open(args.vcd) as handle:
        scale_ps, variables = vcd.read_header(handle)
        signals = {}
        places = []
        for code, path, name, width, bits in variables:
            for position, bit in enumerate(bits):
                key = f"{path}.{name}" if bit is None else f"{path}.{name}[{bit}]"
                if key in wanted:
                    if code not in signals:
                        signals[code] = vcd.Signal(width, bits)
                    places.append((wanted[key], signals[code], position))
        last_ps = vcd.scan(handle, signals, scale_ps, begin_ps, end_ps)
    if last_ps < end_ps:
        sys.exit(f"activity: {args.vcd} ends at {last_ps / 1000:.3f} ns, before the window ends at {args.end_ns} ns")
    for entries, signal, position in places:
        for entry in entries:
            entry[-1] = (int(signal.toggles[position]), int(signal.high_ps[position]))

    # TCL
    window_ps = end_ps - begin_ps
    failed = False
    for pins_file, scope, tcl_file, rows, clock in targets:
        if clock[0] is None or clock[0][0] == 0:
            sys.exit(f"activity: no edges of {scope}.{args.clock} in the window")
        cycles = clock[0][0] / 2
        groups = collections.defaultdict(list)
        found = collections.Counter()
        listed = collections.Counter()
        for pin, invert, kind, measured in rows:
            listed[kind] += 1
            if measured is None:
                continue
            toggles, high_ps = measured
            duty = high_ps / window_ps
            if invert:
                duty = 1.0 - duty
            groups[(kind == "port", float(f"{toggles / cycles:.4g}"), round(duty, 4))].append(pin)
            found[kind] += 1
        with open(tcl_file, "w") as out:
            for (port, activity, duty), pins in sorted(groups.items()):
                option = "-input_ports [get_ports" if port else "-pins [get_pins"
                for start in range(0, len(pins), 2000):
                    names = " ".join(pins[start:start + 2000])
                    out.write(f"set_power_activity {option} {{{names}}}] -activity {activity} -duty {duty}\n")
        counts = ", ".join(f"{found[kind]} of {listed[kind]} {kind}" for kind in ("flop", "gate", "block", "port"))
        print(f"activity {scope}: {counts} pins found in the dump over {cycles:.0f} cycles"
              f" ({args.begin_ns} to {args.end_ns} ns); the rest is propagated")
        for kind in ("flop", "port"):
            share = 100.0 * found[kind] / listed[kind] if listed[kind] else 0.0
            if share < args.min_found:
                print(f"FAIL activity {scope}: {share:.1f} % of {kind} pins found in the dump,"
                      f" at least {args.min_found} %")
                failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
