#!/usr/bin/env python3
import argparse
import pathlib
import re

CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
THRESHOLDS = ["L", "SL"]

parser = argparse.ArgumentParser(description="Cell models and a netlist copy for a four-state run of the top "
                                 "with the slice as a netlist.")
parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True, help="the netlist's top module, which keeps its name")
parser.add_argument("--own-model", action="append", default=[], help="cell that the project models itself")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# CELL MODELS
# The kit models RVT cells only, so each model is copied under the names of
# the thresholds in use. Flop outputs get 10 ps: with no delay, a flop behind
# a clock gate sees its clock a step late and would take a new value of a
# flop on the ungated clock.
primitives = {}
cells = {}
for name in CELL_FILES:
    text = (pathlib.Path(args.platform) / "verilog" / "stdcell" / name).read_text()
    text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", text)
    for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
        cells.setdefault(match.group(1), match.group(0))

models = ["`timescale 1ns/10ps"] + list(primitives.values())
for cell, body in cells.items():
    if re.search(r"\baltos_dff", body):
        body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.01 (\1,", body)
    for threshold in THRESHOLDS:
        name = "%s_ASAP7_75t_%s" % (cell, threshold)
        if name not in args.own_model:
            models.append(body.replace("%s_ASAP7_75t_R" % cell, name, 1))
(out / "cells.v").write_text("\n".join(models) + "\n")

# NETLIST COPY
# Kept modules of the netlist share names with RTL modules of the top
# (scu_sram_2p, scu_clock_gate), so all but the netlist's top get a prefix.
text = pathlib.Path(args.netlist).read_text()
modules = [name for name in re.findall(r"^module\s+(\S+?)\s*\(", text, re.M) if name != args.top]
for name in sorted(modules, key=len, reverse=True):
    text = re.sub(r"(^module\s+|^\s*)%s(?=[\s(])" % re.escape(name), lambda match: match.group(1) + "netlist_" + name,
                  text, flags=re.M)
(out / pathlib.Path(args.netlist).name).write_text(text)
print("netlist_sim: %d cell models, %d modules renamed" % (len(cells) * len(THRESHOLDS), len(modules)))
