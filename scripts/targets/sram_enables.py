#!/usr/bin/env python3
import argparse
import sys

import vcd


def edges(changes, after_ps, until_ps):
    """Counts changes between 0 and 1 later than after_ps and not later than until_ps."""
    count = 0
    previous = None
    for time, text in changes:
        if text in ("0", "1"):
            if previous is not None and text != previous and after_ps < time <= until_ps:
                count += 1
            previous = text
    return count


def main():
    parser = argparse.ArgumentParser(description="SRAM enable toggles of idle slices in an RTL value-change dump.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--run", required=True, help="name of the run, for the report")
    parser.add_argument("--scope", required=True, help="the design's instance in the dump")
    parser.add_argument("--slices", nargs="+", required=True, help="instances of the idle slices")
    parser.add_argument("--macro", default="u_sram", help="part of every macro's instance path")
    parser.add_argument("--enables", nargs="+", default=["wen_in", "ren_in"])
    parser.add_argument("--clocks", nargs="+", default=["wclk", "rclk"])
    parser.add_argument("--macros", type=int, required=True, help="macros in each slice")
    parser.add_argument("--reset", default="rst_n", help="active-low reset port of the slice")
    parser.add_argument("--end-ns", type=float, required=True,
                        help="end of the run's activity window; later traffic of the run is not judged")
    args = parser.parse_args()
    end_ps = round(args.end_ns * 1000)

    # SIGNALS
    with open(args.vcd) as handle:
        scale_ps, variables = vcd.read_header(handle)
        signals = {}
        watched = []
        resets = {}
        for code, path, name, width, bits in variables:
            for slice_name in args.slices:
                slice_path = f"{args.scope}.{slice_name}"
                kind = None
                if path == slice_path and name == args.reset:
                    kind = "reset"
                elif path.startswith(slice_path + ".") and args.macro in path:
                    if name in args.enables:
                        kind = "enable"
                    elif name in args.clocks:
                        kind = "clock"
                if kind is None or width != 1:
                    continue
                if code not in signals:
                    signals[code] = vcd.Signal(1, [None])
                    signals[code].keep_changes = True
                if kind == "reset":
                    resets[slice_name] = signals[code]
                else:
                    watched.append((slice_name, kind, path, name, signals[code]))
        last_ps = vcd.scan(handle, signals, scale_ps, 0, 1 << 62)

    # RESET RELEASE
    # Counting starts after the last rising edge of each slice's reset port.
    failures = []
    release = {}
    for slice_name in args.slices:
        if slice_name not in resets:
            failures.append(f"{slice_name}: no {args.reset} in the dump")
            continue
        rises = [time for time, text in resets[slice_name].changes if text == "1"]
        if not rises:
            failures.append(f"{slice_name}: {args.reset} never released")
            continue
        release[slice_name] = rises[-1]
        if release[slice_name] >= end_ps:
            failures.append(f"{slice_name}: {args.reset} released at {release[slice_name] / 1000:.3f} ns,"
                            f" not before the window's end at {args.end_ns:.3f} ns")
    if end_ps > last_ps:
        failures.append(f"the window ends at {args.end_ns:.3f} ns, after the dump's end at {last_ps / 1000:.3f} ns")
    for slice_name in args.slices:
        macros = {path for name, kind, path, pin, signal in watched if name == slice_name and kind == "enable"}
        if len(macros) != args.macros:
            failures.append(f"{slice_name}: {len(macros)} macros with {'/'.join(args.enables)} in the dump,"
                            f" expected {args.macros}")
    if failures:
        for text in failures:
            print(f"FAIL {args.run}: {text}")
        sys.exit(1)

    # TOGGLES
    # The macro clocks run while the forced gate enables are on, two edges
    # past the port's release, so only their last edge is reported.
    enable_paths = {path for name, kind, path, pin, signal in watched if kind == "enable"}
    enable_toggles = 0
    last_clock_ps = 0
    offenders = []
    for slice_name, kind, path, pin, signal in watched:
        if kind == "enable":
            count = edges(signal.changes, release[slice_name], end_ps)
            enable_toggles += count
            if count:
                offenders.append(f"{path[len(args.scope) + 1:]}.{pin} {count}")
        elif path in enable_paths:
            times = [time for time, text in signal.changes if text in ("0", "1") and time <= end_ps]
            last_clock_ps = max([last_clock_ps] + times[-1:])
    for slice_name in args.slices:
        print(f"{args.run}: {slice_name} out of reset at {release[slice_name] / 1000:.3f} ns,"
              f" judged until the window's end at {args.end_ns:.3f} ns, dump ends at {last_ps / 1000:.3f} ns")
    print(f"{args.run}: last macro clock edge ({', '.join(args.clocks)}) in the idle slices at"
          f" {last_clock_ps / 1000:.3f} ns")
    for text in offenders[:10]:
        print(f"{args.run}: toggled {text}")
    verdict = "PASS" if enable_toggles == 0 else "FAIL"
    print(f"{verdict} {args.run}: {enable_toggles} SRAM enable toggles ({', '.join(args.enables)}) on"
          f" {args.macros * len(args.slices)} macros of idle slices {' '.join(args.slices)} from reset to the window's end, none allowed")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
