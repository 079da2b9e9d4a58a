package ccp_pkg;

  // block slots and buffer rings
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int RING_W = 9;
  localparam int OUT_DEPTH = 2;

  // lane configuration of one round: {active, comp, widx[3:0], cand[2:0], qp[6:0]}
  localparam int LANE_CFG_W = 16;

  // costs
  localparam int COST_W = 48;

  // weight index 0..8 to ResScaleVal -8..8
  function automatic logic signed [4:0] weight_scale(input logic [3:0] widx);
    case (widx)
      4'd0: weight_scale = -5'sd8;
      4'd1: weight_scale = -5'sd4;
      4'd2: weight_scale = -5'sd2;
      4'd3: weight_scale = -5'sd1;
      4'd5: weight_scale = 5'sd1;
      4'd6: weight_scale = 5'sd2;
      4'd7: weight_scale = 5'sd4;
      4'd8: weight_scale = 5'sd8;
      default: weight_scale = 5'sd0;
    endcase
  endfunction

  // weight index to {res_scale_sign_flag, log2_res_scale_abs_plus1}
  function automatic logic [3:0] weight_code(input logic [3:0] widx);
    case (widx)
      4'd0: weight_code = {1'b1, 3'd4};
      4'd1: weight_code = {1'b1, 3'd3};
      4'd2: weight_code = {1'b1, 3'd2};
      4'd3: weight_code = {1'b1, 3'd1};
      4'd5: weight_code = {1'b0, 3'd1};
      4'd6: weight_code = {1'b0, 3'd2};
      4'd7: weight_code = {1'b0, 3'd3};
      4'd8: weight_code = {1'b0, 3'd4};
      default: weight_code = 4'd0;
    endcase
  endfunction

endpackage
