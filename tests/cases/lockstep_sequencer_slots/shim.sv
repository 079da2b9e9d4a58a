// Sequencer that offers only 15 of its 16 slots
module ccp_sequencer
  import ccp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             neighbours_off,
  input  logic                             ccp_off,
  output logic [4:0]                       blocks_in_flight,

  output logic                             slot_available,
  input  logic                             slot_alloc,
  input  logic [1:0]                       alloc_size,
  input  logic [6:0]                       alloc_qp_cb,
  input  logic [6:0]                       alloc_qp_cr,
  input  logic [15:0]                      alloc_lambda,
  input  logic [15:0]                      alloc_tag,
  input  logic [RING_W-1:0]                alloc_res_base,
  input  logic                             block_ingested,

  input  logic                             fit_done,
  input  logic [3:0]                       fit_w_cb,
  input  logic [3:0]                       fit_w_cr,

  output logic                             row_blk_valid,
  input  logic                             row_blk_take,
  output logic [SLOT_W-1:0]                row_blk_slot,
  output logic [1:0]                       row_blk_size,
  output logic [RING_W-1:0]                row_blk_base,

  input  logic                             col_blk_start,
  input  logic [SLOT_W-1:0]                col_blk_slot,
  input  logic [RING_W-1:0]                col_blk_coef_base,
  input  logic                             col_comp_done,
  input  logic [SLOT_W-1:0]                col_done_slot,
  input  logic [1:0]                       col_done_comp,

  output logic                             round_valid,
  input  logic                             round_ready,
  output logic [1:0]                       round_size,
  output logic [RING_W-1:0]                round_base,
  output logic                             round_need_cb,
  output logic                             round_need_cr,
  output logic                             round_last,
  output logic [15:0]                      round_lambda,
  output logic [LANES-1:0][LANE_CFG_W-1:0] round_lanes,
  output logic                             round_coded,

  output logic                             decide_push,
  output logic [15:0]                      decide_tag,
  output logic [3:0]                       decide_ncand,
  input  logic                             dec_taken
);

  logic core_slot_available;

  ccp_sequencer_core #(
    .LANES (LANES)
  ) u_core (
    .*,
    .slot_available (core_slot_available)
  );

  assign slot_available = core_slot_available & (blocks_in_flight < 5'd15);

endmodule
