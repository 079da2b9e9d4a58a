// E1 change over the base's nets: the syntax bins in each lane's rate, and the coded
// condition carried from the fit to the lanes. Ports ending in _n are active low; _d ports
// drive spare flip-flops whose outputs come back on the matching _n port.
module ccp_e1_patch (
  // fit: a block without luma energy takes code 12 for its Cb weight
  input  logic fit_d,
  input  logic rule_valid_n,
  input  logic luma_zero,
  output logic fit_marked_d,

  // sequencer: head copy, list and round
  input  logic head_t3_n,
  input  logic head_t2,
  output logic head_w3,
  output logic head_luma_zero_d,
  input  logic head_luma_zero_n,
  input  logic ccp_off_n,
  input  logic started_n,
  input  logic issue_n,
  output logic list_coded_d,
  input  logic list_coded_n,
  output logic round_coded_d,
  input  logic round_coded_n,

  // coefficient select: queue and beat
  input  logic queue_write_0,
  input  logic queue_write_1,
  output logic queue_coded_0_d,
  input  logic queue_coded_0_n,
  output logic queue_coded_1_d,
  input  logic queue_coded_1_n,
  input  logic drain_first,
  input  logic queue_drain_n,
  output logic beat_coded_d,
  input  logic beat_coded_n,

  // lanes: bins taken with the round settings, and the rate's start
  input  logic [2:0]      lane_take,
  input  logic [2:0][3:0] widx_n,
  output logic [2:0][2:0] bins_d,
  input  logic [2:0][2:0] bins_n,
  input  logic [2:0]      first_n,
  input  logic [2:0][2:0] rate_n,
  output logic [2:0]      start_0,
  output logic            lane0_start_1_n,
  output logic [2:1]      start_1,
  output logic [2:0]      start_2_n
);

  // fit and sequencer
  assign fit_marked_d = fit_d | (~rule_valid_n & luma_zero);
  assign head_w3 = ~head_t3_n & ~head_t2;
  assign head_luma_zero_d = ~head_t3_n & head_t2;
  assign list_coded_d = (started_n & issue_n) ? (ccp_off_n & head_luma_zero_n) : ~list_coded_n;
  assign round_coded_d = issue_n ? ~round_coded_n : ~list_coded_n;

  // coefficient select
  assign queue_coded_0_d = queue_write_0 ? ~round_coded_n : ~queue_coded_0_n;
  assign queue_coded_1_d = queue_write_1 ? ~round_coded_n : ~queue_coded_1_n;
  assign beat_coded_d = drain_first ? (queue_drain_n ? ~queue_coded_0_n : ~queue_coded_1_n) : ~beat_coded_n;

  // lanes
  logic [2:0][2:0] lane_bins;
  logic [2:0][2:0] start;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [3:0] widx;
    logic       pair;

    assign widx = ~widx_n[lane];
    assign pair = widx[1] ^ widx[2];
    assign lane_bins[lane][0] = ~beat_coded_n & (~widx[1] | widx[0]);
    assign lane_bins[lane][1] = ~beat_coded_n & widx[0] & pair;
    assign lane_bins[lane][2] = ~beat_coded_n & ~(pair & (widx[0] | widx[2]));
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      assign bins_d[lane][bit_index] = lane_take[lane] ? lane_bins[lane][bit_index] : ~bins_n[lane][bit_index];
      assign start[lane][bit_index] = first_n[lane] ? ~rate_n[lane][bit_index] : ~bins_n[lane][bit_index];
    end
    assign start_0[lane] = start[lane][0];
    assign start_2_n[lane] = ~start[lane][2];
  end

  assign lane0_start_1_n = ~start[0][1];
  assign start_1[1] = start[1][1];
  assign start_1[2] = start[2][1];

endmodule
