// Coefficient select whose lambda is one step off for 16 x 16 blocks
module ccp_coef_select
  import ccp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             round_valid,
  output logic                             round_ready,
  input  logic [1:0]                       round_size,
  input  logic [RING_W-1:0]                round_base,
  input  logic                             round_need_cb,
  input  logic                             round_need_cr,
  input  logic                             round_last,
  input  logic [15:0]                      round_lambda,
  input  logic [LANES-1:0][LANE_CFG_W-1:0] round_lanes,
  input  logic                             round_coded,

  output logic                             coef_re,
  output logic                             coef_need_cb,
  output logic                             coef_need_cr,
  output logic [RING_W-1:0]                coef_raddr,
  input  logic                             coef_read_grant,
  input  logic [5:0][63:0]                 coef_rdata,
  output logic                             coef_release,
  output logic [9:0]                       coef_release_words,

  output logic                             beat_valid,
  output logic                             beat_first,
  output logic                             beat_last,
  output logic                             beat_sb_first,
  output logic                             beat_sb_last,
  output logic [1:0][15:0]                 beat_y,
  output logic [1:0][15:0]                 beat_cb,
  output logic [1:0][15:0]                 beat_cr,
  output logic [1:0]                       beat_size,
  output logic [15:0]                      beat_lambda,
  output logic [LANES-1:0][LANE_CFG_W-1:0] beat_lanes,
  output logic                             beat_coded
);

  logic [15:0] core_lambda;

  ccp_coef_select_core #(
    .LANES (LANES)
  ) u_core (
    .*,
    .beat_lambda (core_lambda)
  );

  assign beat_lambda = core_lambda ^ {15'd0, beat_size == 2'd2};

endmodule
