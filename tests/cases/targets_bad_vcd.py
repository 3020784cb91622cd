#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a dump with one SRAM enable pulsed after reset.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", required=True, help="path of the macro instance in the dump")
    parser.add_argument("--pin", default="wen_in")
    parser.add_argument("--at-ns", type=float, required=True, help="time of the pulse")
    args = parser.parse_args()

    with open(args.vcd) as source, open(args.out, "w") as out:
        scopes = []
        code = None
        scale_ps = None
        units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
        for line in source:
            out.write(line)
            words = line.split()
            if words[:1] == ["$timescale"] and len(words) >= 4 and words[2] in units:
                scale_ps = int(words[1]) * units[words[2]]
            elif words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"] and words[4] == args.pin and ".".join(scopes) == args.scope:
                code = words[3]
            elif words[:1] == ["$enddefinitions"]:
                break
        if code is None or scale_ps is None:
            sys.exit(f"targets_bad_vcd: no time scale or no {args.scope}.{args.pin} in {args.vcd}")

        # PULSE
        # The pin rises at the first time stamp from at_ns on and falls at the next one.
        at_ps = round(args.at_ns * 1000)
        state = "before"
        for line in source:
            out.write(line)
            if state != "done" and re.match(r"#\d+$", line):
                if state == "before" and int(line[1:]) * scale_ps >= at_ps:
                    out.write(f"1{code}\n")
                    state = "high"
                elif state == "high":
                    out.write(f"0{code}\n")
                    state = "done"
        if state != "done":
            sys.exit(f"targets_bad_vcd: {args.vcd} ends before {args.at_ns} ns")
    print(f"targets_bad_vcd: {args.scope}.{args.pin} pulsed at {args.at_ns} ns")


if __name__ == "__main__":
    main()
