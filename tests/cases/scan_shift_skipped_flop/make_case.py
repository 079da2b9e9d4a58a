#!/usr/bin/env python3
"""Write a small ccp netlist with 16 two-flop chains, whose chain 5 skips its first flop, and its
chain file. With --fixed chain 5 is stitched through both flops."""

import argparse
import os

CHAINS = 16
SKIPPED = 5
INVERTED = 2

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--fixed", action="store_true")
parser.add_argument("folder")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)

ports = """  input clk;
  input rst_n;
  input rclk;
  input rrst_n;
  input lu_valid;
  output lu_ready;
  input [25:0] lu_data;
  input [15:0] lu_tag;
  input ch_valid;
  output ch_ready;
  input [51:0] ch_data;
  input [31:0] ch_desc;
  output dec_valid;
  input dec_ready;
  output [63:0] dec_data;
  input rp_req;
  output rp_ack;
  input rp_we;
  input [7:0] rp_addr;
  input [31:0] rp_wdata;
  output [31:0] rp_rdata;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
"""

netlist = ["// ccp netlist with 16 two-flop scan chains" + ("" if args.fixed else "; chain 5 is stitched past its first flop"),
           "module ccp(clk, rst_n, rclk, rrst_n, lu_valid, lu_ready, lu_data, lu_tag,",
           "    ch_valid, ch_ready, ch_data, ch_desc, dec_valid, dec_ready, dec_data, rp_req,",
           "    rp_ack, rp_we, rp_addr, rp_wdata, rp_rdata, scan_en, test_mode, scan_in,",
           "    scan_out);", ports.rstrip("\n")]
chains = ["# chain position instance inverters_ahead (each scan flop has only QN and inverts too)"]
for chain in range(CHAINS):
    clock = "rclk" if chain == CHAINS - 1 else "clk"
    first, second = f"chain{chain}_reg[0]", f"chain{chain}_reg[1]"
    netlist.append(f"  wire chain{chain}_q0;")
    netlist.append(f"  wire chain{chain}_si1;")
    netlist.append(f"  SDFHx1_ASAP7_75t_L \\{first} (.CLK({clock}), .D(1'b0), .SE(scan_en), .SI(scan_in[{chain}]), .QN(chain{chain}_q0));")
    if chain == INVERTED:
        netlist.append(f"  INVx1_ASAP7_75t_L chain{chain}_inv (.A(chain{chain}_q0), .Y(chain{chain}_si1));")
    elif chain == SKIPPED and not args.fixed:
        netlist.append(f"  assign chain{chain}_si1 = scan_in[{chain}];")
    else:
        netlist.append(f"  assign chain{chain}_si1 = chain{chain}_q0;")
    netlist.append(f"  SDFHx1_ASAP7_75t_L \\{second} (.CLK({clock}), .D(1'b0), .SE(scan_en), .SI(chain{chain}_si1), .QN(scan_out[{chain}]));")
    chains.append(f"{chain} 0 {first} 0")
    chains.append(f"{chain} 1 {second} {1 if chain == INVERTED else 0}")
    chains.append(f"{chain} 2 scan_out[{chain}] 0")
netlist += ["  assign lu_ready = 1'b0;", "  assign ch_ready = 1'b0;", "  assign dec_valid = 1'b0;",
            "  assign dec_data = 64'd0;", "  assign rp_ack = 1'b0;", "  assign rp_rdata = 32'd0;", "endmodule"]

with open(os.path.join(args.folder, "ccp.v"), "w") as stream:
    stream.write("\n".join(netlist) + "\n")
with open(os.path.join(args.folder, "scan_chains.txt"), "w") as stream:
    stream.write("\n".join(chains) + "\n")
