// ccp netlist whose lu_ready register has lost its reset: it holds whatever it started with
module ccp(clk, rst_n, rclk, rrst_n, lu_valid, lu_ready, lu_data, lu_tag,
    ch_valid, ch_ready, ch_data, ch_desc, dec_valid, dec_ready, dec_data, rp_req,
    rp_ack, rp_we, rp_addr, rp_wdata, rp_rdata, scan_en, test_mode, scan_in,
    scan_out);
  input clk;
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
  wire ready_n;
  wire ready;

  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(ready), .QN(ready_n));
  INVx1_ASAP7_75t_L ready_inv (.A(ready_n), .Y(ready));
  BUFx2_ASAP7_75t_L ready_buf (.A(ready), .Y(lu_ready));
  TIELOx1_ASAP7_75t_L ch_ready_tie (.L(ch_ready));
  TIELOx1_ASAP7_75t_L dec_valid_tie (.L(dec_valid));
  TIELOx1_ASAP7_75t_L rp_ack_tie (.L(rp_ack));
  assign dec_data = 64'd0;
  assign rp_rdata = 32'd0;
  assign scan_out = 16'd0;
endmodule
