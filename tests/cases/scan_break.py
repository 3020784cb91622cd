#!/usr/bin/env python3
import argparse
import json
import pathlib
import re


def instance_pattern(name):
    return re.compile(r"(\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\b)\s*\((.*?)\);", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = json.loads(pathlib.Path(args.chains).read_text())["chains"]
    flops = next(chain["flops"] for chain in chains if chain["bit"] == args.bit)
    bypassed, following = flops[args.position], flops[args.position + 1]
    text = pathlib.Path(args.netlist).read_text()

    match = instance_pattern(bypassed).search(text)
    if not match:
        raise SystemExit(f"scan_break: no instance {bypassed}")
    serial_in = re.search(r"\.SI\((.*?)\)\s*(,|$)", match.group(2), re.S).group(1)

    # The next flop takes the bypassed flop's own SI net, so the chain is one
    # flop shorter than its chain list says.
    match = instance_pattern(following).search(text)
    if not match:
        raise SystemExit(f"scan_break: no instance {following}")
    pins = re.sub(r"\.SI\((.*?)\)(\s*(,|$))", lambda pin: f".SI({serial_in}){pin.group(2)}", match.group(2),
                  count=1, flags=re.S)
    text = text[:match.start(2)] + pins + text[match.end(2):]

    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"scan_break: chain {args.bit} bypasses {bypassed} at position {args.position}")


if __name__ == "__main__":
    main()
