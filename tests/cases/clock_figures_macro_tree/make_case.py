#!/usr/bin/env python3
"""Write a small netlist whose SRAM hangs on a clock tree of its own: its clock pin is
driven straight from the clock port, while the registers sit two buffers deep. With
--fixed the SRAM gets its clock from a buffer at the registers' depth, and with --gated
from a clock gate there (as in the D-stepping), enabled by the SRAM's ce. The SDC beside
the netlist clocks it at 1.0 GHz."""

import argparse
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--fixed", action="store_true")
parser.add_argument("--gated", action="store_true")
parser.add_argument("output", help="folder for ccp.v and clock.sdc")
args = parser.parse_args()

sram_clock = "leaf_sram" if args.fixed or args.gated else "clk"
sram_driver = (
    "  ICGx4_ASAP7_75t_L u_leaf_sram (.CLK(trunk), .ENA(qn[1]), .SE(1'b0), .GCLK(leaf_sram));"
    if args.gated else "  BUFx4_ASAP7_75t_L u_leaf_sram (.A(trunk), .Y(leaf_sram));")
flags = (" --fixed" if args.fixed else "") + (" --gated" if args.gated else "")
lines = [
    "// written by make_case.py" + flags + "; do not edit",
    "module ccp (clk, d, q);",
    "  input clk;",
    "  input d;",
    "  output q;",
    "  wire trunk;",
    "  wire leaf;",
    "  wire leaf_sram;",
    "  wire [1:0] qn;",
    "  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(trunk));",
    "  BUFx4_ASAP7_75t_L u_leaf (.A(trunk), .Y(leaf));",
    sram_driver,
    "  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(leaf), .D(d), .QN(qn[0]));",
    "  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(leaf), .D(qn[0]), .QN(qn[1]));",
    f"  fakeram_256x64 u_sram (.clk({sram_clock}), .ce_in(qn[1]), .we_in(1'b0));",
    "  assign q = qn[1];",
    "endmodule",
]
out = pathlib.Path(args.output)
out.mkdir(parents=True, exist_ok=True)
(out / "ccp.v").write_text("\n".join(lines) + "\n")
(out / "clock.sdc").write_text("# written by make_case.py; do not edit\n"
                               "create_clock -name clk -period 1000 [get_ports clk]\n")
