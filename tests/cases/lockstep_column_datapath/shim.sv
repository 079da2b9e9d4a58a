// Column engine that writes one Cb coefficient of every sixteen words one step off
module ccp_column_transform
  import ccp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [1:0]             tr_full,
  input  logic [1:0][1:0]        tr_size,
  input  logic [1:0][1:0]        tr_comp,
  input  logic [1:0][SLOT_W-1:0] tr_slot,
  output logic [1:0]             tr_release,
  output logic [1:0]             tr_re,
  output logic [7:0]             tr_raddr,
  input  logic [1:0][63:0]       tr_rdata,

  output logic                   coef_we,
  output logic [1:0]             coef_wcomp,
  output logic [RING_W-1:0]      coef_waddr,
  output logic [63:0]            coef_wdata,
  input  logic                   coef_release,
  input  logic [9:0]             coef_release_words,

  output logic                   blk_start,
  output logic [SLOT_W-1:0]      blk_slot,
  output logic [RING_W-1:0]      blk_coef_base,
  output logic                   comp_done,
  output logic [SLOT_W-1:0]      done_slot,
  output logic [1:0]             done_comp
);

  logic [63:0] core_wdata;

  ccp_column_transform_core u_core (
    .*,
    .coef_wdata (core_wdata)
  );

  assign coef_wdata = core_wdata ^ {47'd0, coef_wcomp == 2'd1 && coef_waddr[3:0] == 4'd5, 16'd0};

endmodule
