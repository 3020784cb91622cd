#!/usr/bin/env python3
import argparse
import csv
import sys

METHOD = """\
Method. Each run of the testbench dumps every value change of the RTL. Over the run's activity
window (FIGURE activity_start_ns to activity_end_ns) the register outputs, the outputs of the
instantiated clock gates, memories and slices, and the input ports of each level take the toggle
rate and duty of their RTL signal, for the top and for each slice instance on its own. The timer
propagates the rest, which covers the logic, the buffers, the clock tree and the clock gates that
synthesis inferred. Standard-cell power is the sum of the sequential, combinational and clock
groups at the typical corner, and the macro group is left out.
Limits. Glitches are not counted. Propagated activity assumes independent inputs and is an
estimate for the logic between registers. Nets driven straight by an input port belong to no
cell and count in no group."""


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power ratios of the partial and idle runs.")
    parser.add_argument("--results", nargs="+", required=True, help="power tables of the levels")
    parser.add_argument("--instances", nargs="+", required=True, help="instances that make up the design")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--limit", nargs=2, action="append", required=True, metavar=("RUN", "PERCENT"))
    args = parser.parse_args()

    # RESULTS
    power = {}
    parasitics = set()
    for path in args.results:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[(row["run"], row["instance"])] = row
                parasitics.add(row["parasitics"])
    runs = [args.full] + [run for run, percent in args.limit]
    missing = [f"{run}/{instance}" for run in runs for instance in args.instances if (run, instance) not in power]
    if missing:
        print(f"FAIL power: no result for {' '.join(missing)}")
        sys.exit(1)

    # TABLE
    print(METHOD)
    print(f"Parasitics: {'; '.join(sorted(parasitics))}")
    print(f"{'run':10s}" + "".join(f"{instance:>12s}" for instance in args.instances) + f"{'sum mW':>12s}")
    totals = {}
    for run in runs:
        values = [1e3 * float(power[(run, instance)]["total_w"]) for instance in args.instances]
        totals[run] = sum(values)
        print(f"{run:10s}" + "".join(f"{value:12.3f}" for value in values) + f"{totals[run]:12.3f}")
    if totals[args.full] <= 0:
        print(f"FAIL power: the {args.full} run has no standard-cell power")
        sys.exit(1)

    # RATIOS
    failed = False
    for run, percent in args.limit:
        ratio = 100 * totals[run] / totals[args.full]
        verdict = "PASS" if ratio <= float(percent) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power: {run} {totals[run]:.3f} mW is {ratio:.2f} % of {args.full} {totals[args.full]:.3f} mW,"
              f" at most {percent} %")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
