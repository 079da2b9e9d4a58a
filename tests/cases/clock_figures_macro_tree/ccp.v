// written by make_case.py; do not edit
module ccp (clk, d, q);
  input clk;
  input d;
  output q;
  wire trunk;
  wire leaf;
  wire leaf_sram;
  wire [1:0] qn;
  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(trunk));
  BUFx4_ASAP7_75t_L u_leaf (.A(trunk), .Y(leaf));
  BUFx4_ASAP7_75t_L u_leaf_sram (.A(trunk), .Y(leaf_sram));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(leaf), .D(d), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(leaf), .D(qn[0]), .QN(qn[1]));
  fakeram_256x64 u_sram (.clk(clk), .ce_in(qn[1]), .we_in(1'b0));
  assign q = qn[1];
endmodule
