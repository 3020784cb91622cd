#!/usr/bin/env python3
import argparse
import json
import pathlib
import re

CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
THRESHOLDS = ["L", "SL"]
EXTRA_CYCLES = 64


def cell_models(platform, own_models):
    """The kit's RVT models renamed to each threshold that the netlists use.

    The flops' outputs get 10 ps of delay. The models have none, and in a
    zero-delay run a flop behind a deeper clock branch would take its
    neighbour's new value on the same edge.
    """
    items = {}
    primitives = {}
    for name in CELL_FILES:
        text = (pathlib.Path(platform) / "verilog" / "stdcell" / name).read_text()
        text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", text)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            items.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for cell, body in items.items():
        if re.search(r"\baltos_(dff|latch)", body):
            body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.01 (\1,", body)
        for threshold in THRESHOLDS:
            name = f"{cell}_ASAP7_75t_{threshold}"
            if name in own_models:
                continue
            lines.append(body.replace(f"{cell}_ASAP7_75t_R", name, 1))
    return "\n".join(lines) + "\n"


def module_ports(netlist, module):
    """Direction and width of each port of a module in a written netlist."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise SystemExit(f"scan_shift: no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                             text[start.end():end], re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports[match.group(5)] = (match.group(1), width)
    return ports


def chain_table(chains_file, offset=0):
    """Bit, length and inversion of each chain in a chain list."""
    chains = json.loads(pathlib.Path(chains_file).read_text())["chains"]
    return [(offset + chain["bit"], chain["length"], chain["inverting"]) for chain in chains]


def testbench(module, ports, chains, scan_width):
    clocks = [name for name in ("clk", "axi_clk") if name in ports]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    lengths = {bit: (length, inverting) for bit, length, inverting in chains}
    if sorted(lengths) != list(range(scan_width)):
        raise SystemExit(f"scan_shift: the chain lists cover {len(lengths)} of {scan_width} scan bits")
    length_list = ", ".join(str(lengths[bit][0]) for bit in range(scan_width))
    invert_list = ", ".join("1'b1" if lengths[bit][1] else "1'b0" for bit in range(scan_width))
    cycles = max(length for length, _ in lengths.values()) + EXTRA_CYCLES
    connection_text = ",\n    ".join(connections)
    return f"""`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = {scan_width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERTING [CHAINS] = '{{{invert_list}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int mismatches = 0;
  int checked [CHAINS];
  int failed [CHAINS];

  {module} dut (
    {connection_text}
  );

  // PATTERN
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = cycle * 32'h9e3779b1 + chain * 32'h7f4a7c15 + 32'h2545f491;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 13);
    return mixed[7];
  endfunction

  // SHIFT
  // scan_in changes on the falling edge, and scan_out is compared there
  // with the bit that entered LENGTH rising edges before, inverted for an
  // odd length.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
      checked[chain] = 0;
      failed[chain] = 0;
    end
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, edge_count - LENGTH[chain]) ^ INVERTING[chain];
          if (scan_out[chain] !== expected) begin
            if (failed[chain] < 3)
              $display("scan_out[%0d] after %0d edges is %b, expected %b (chain of %0d flops)",
                       chain, edge_count, scan_out[chain], expected, LENGTH[chain]);
            failed[chain]++;
            mismatches++;
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain] > 0)
        $display("chain %0d failed on %0d of %0d edges", chain, failed[chain], checked[chain]);
      if (checked[chain] < {EXTRA_CYCLES}) begin
        $display("scan_out[%0d] was compared on %0d edges only", chain, checked[chain]);
        mismatches++;
      end
    end
    if (mismatches > 0)
      $error("scan shift failed: %0d mismatches over %0d chains in %0d cycles", mismatches, CHAINS, CYCLES);
    else
      $display("scan shift passed: %0d chains, %0d cycles, longest chain %0d flops", CHAINS, CYCLES, CYCLES - {EXTRA_CYCLES});
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist", help="netlist of the hard block the level instantiates")
    parser.add_argument("--block-chains", help="chain list of that block")
    parser.add_argument("--blocks", type=int, default=0, help="instances of the block, taking scan bits from 0")
    parser.add_argument("--models", nargs="*", default=[], help="own models of macros and clock gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    own_models = set()
    for model in args.models:
        own_models.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), re.M))
    (out / "cells.v").write_text(cell_models(args.platform, own_models))

    ports = module_ports(args.netlist, args.module)
    scan_width = ports["scan_in"][1]
    chains = chain_table(args.chains)
    if args.blocks:
        block_width = len(chain_table(args.block_chains))
        for block in range(args.blocks):
            chains += chain_table(args.block_chains, block * block_width)
    (out / "scan_shift_tb.sv").write_text(testbench(args.module, ports, chains, scan_width))

    files = [out / "scan_shift_tb.sv", out / "cells.v", *args.models]
    if args.block_netlist:
        files.append(args.block_netlist)
    files.append(args.netlist)
    (out / "files.f").write_text("".join(f"{pathlib.Path(name).resolve()}\n" for name in files))
    print(f"scan_shift: {len(chains)} chains of {args.module}, longest {max(c[1] for c in chains)} flops, "
          f"testbench in {out}")


if __name__ == "__main__":
    main()
