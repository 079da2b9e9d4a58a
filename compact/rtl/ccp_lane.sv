// One candidate lane. Each round it scores one weight of one chroma component on the broadcast
// coefficient pairs. It quantizes and reconstructs the weighted difference, adds up the squared error and
// the estimated bits with the Rice parameter adaptation, and reports D + lambda*R after the round's last beat.
// Rounds follow back to back, so every stage that needs the round settings keeps its own copy, taken as the
// round's first beat passes, and the closing settings travel behind the last beat.
module ccp_lane
  import ccp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic                  beat_sb_first,
  input  logic                  beat_sb_last,
  input  logic [1:0][15:0]      beat_y,
  input  logic [1:0][15:0]      beat_cb,
  input  logic [1:0][15:0]      beat_cr,
  input  logic [1:0]            beat_size,
  input  logic [15:0]           beat_lambda,
  input  logic [LANE_CFG_W-1:0] beat_cfg,
  input  logic                  beat_coded,

  output logic                  result_valid,
  output logic [2:0]            result_cand,
  output logic                  result_comp,
  output logic [3:0]            result_widx,
  output logic [COST_W-1:0]     result_cost
);

  // beat stages 0 (input) to 11 (distortion sum), then the cost register
  localparam int STAGES = 12;
  localparam int COST_STAGE = 12;
  localparam int ERROR_W = 17;
  localparam int SQUARED_W = 33;
  localparam int DISTORTION_W = 43;
  localparam int RATE_W = 16;

  function automatic logic [14:0] quant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: quant_scale = 15'd26214;
      3'd1: quant_scale = 15'd23302;
      3'd2: quant_scale = 15'd20560;
      3'd3: quant_scale = 15'd18396;
      3'd4: quant_scale = 15'd16384;
      default: quant_scale = 15'd14564;
    endcase
  endfunction

  function automatic logic [6:0] dequant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: dequant_scale = 7'd40;
      3'd1: dequant_scale = 7'd45;
      3'd2: dequant_scale = 7'd51;
      3'd3: dequant_scale = 7'd57;
      3'd4: dequant_scale = 7'd64;
      default: dequant_scale = 7'd72;
    endcase
  endfunction

  // bits of one level for each Rice parameter, from rest = level - 3
  function automatic logic [4:0][5:0] level_costs(input logic [1:0] level_class, input logic [14:0] rest);
    logic [3:0]  msb;
    logic [14:0] below_msb;
    logic [5:0]  escape_cost;
    logic        single;

    msb = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (rest[i]) begin
        msb = 4'(i);
      end
    end
    below_msb = rest & ~(15'd1 << msb);

    for (int k = 0; k < 5; k++) begin
      // With an escape the suffix length is the msb of rest, or one less if no bit between k and the msb is set.
      single = (below_msb >> (k + 1)) == 15'd0;
      escape_cost = 6'(8 - k) + {1'b0, msb, 1'b0} - {4'd0, single, 1'b0};
      case (level_class)
        2'd0: level_costs[k] = 6'd1;
        2'd1: level_costs[k] = 6'd3;
        2'd2: level_costs[k] = 6'd4;
        default: begin
          if (rest >= (15'd3 << k)) begin
            level_costs[k] = escape_cost;
          end else begin
            level_costs[k] = 6'(5 + k) + 6'(rest >= (15'd1 << k)) + 6'(rest >= (15'd2 << k));
          end
        end
      endcase
    end
  endfunction

  // one-hot Rice parameter after a level
  function automatic logic [4:0] rice_step(input logic [4:0] k, input logic [3:0] above);
    rice_step[0] = k[0] & ~above[0];
    rice_step[1] = (k[1] & ~above[1]) | (k[0] & above[0]);
    rice_step[2] = (k[2] & ~above[2]) | (k[1] & above[1]);
    rice_step[3] = (k[3] & ~above[3]) | (k[2] & above[2]);
    rice_step[4] = k[4] | (k[3] & above[3]);
  endfunction

  function automatic logic [5:0] select_cost(input logic [4:0][5:0] costs, input logic [4:0] k);
    select_cost = '0;
    for (int i = 0; i < 5; i++) begin
      select_cost = select_cost | (costs[i] & {6{k[i]}});
    end
  endfunction

  // control and beat markers
  logic                   active_round;
  logic                   take_beat;
  logic [STAGES-1:0]      stage_valid;
  logic [10:0]            stage_first;
  logic [STAGES-1:0]      stage_last;
  logic [6:0]             stage_sb_first;
  logic [7:0]             stage_sb_last;
  logic [3:0]             busy_count;
  logic                   gated_clk;

  assign take_beat = beat_valid & (beat_first ? beat_cfg[15] : active_round);

  always_ff @(posedge clk) begin
    if (reset) begin
      active_round <= 1'b0;
      stage_valid <= '0;
      busy_count <= '0;
      result_valid <= 1'b0;
    end else begin
      if (beat_valid & beat_first) begin
        active_round <= beat_cfg[15];
      end
      stage_valid <= {stage_valid[STAGES-2:0], take_beat};
      if (take_beat) begin
        busy_count <= 4'(COST_STAGE);
      end else if (busy_count != 4'd0) begin
        busy_count <= busy_count - 4'd1;
      end
      result_valid <= stage_valid[STAGES-1] & stage_last[STAGES-1];
    end
  end

  // the gate opens with an accepted beat and stays open until it reaches the cost register
  ccp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take_beat | (busy_count != 4'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // beat markers
  always_ff @(posedge gated_clk) begin
    stage_first <= {stage_first[9:0], beat_first};
    stage_last <= {stage_last[STAGES-2:0], beat_last};
    stage_sb_first <= {stage_sb_first[5:0], beat_sb_first};
    stage_sb_last <= {stage_sb_last[6:0], beat_sb_last};
  end

  // input registers and round settings
  logic [1:0][15:0] luma;
  logic [1:0][15:0] chroma;
  logic             round_comp;
  logic [3:0]       round_widx;
  logic [2:0]       round_cand;
  logic [6:0]       round_qp;
  logic [1:0]       round_size;
  logic [15:0]      round_lambda;
  logic             chroma_select;

  assign chroma_select = beat_first ? beat_cfg[14] : round_comp;

  always_ff @(posedge gated_clk) begin
    luma <= beat_y;
    chroma <= chroma_select ? beat_cr : beat_cb;
    if (take_beat & beat_first) begin
      round_comp <= beat_cfg[14];
      round_widx <= beat_cfg[13:10];
      round_cand <= beat_cfg[9:7];
      round_qp <= beat_cfg[6:0];
      round_size <= beat_size;
      round_lambda <= beat_lambda;
    end
  end

  // quantizer settings follow the first beat through stages 1 to 6
  logic [3:0]       qp_div;
  logic [2:0]       qp_mod;
  logic [6:1][3:0]  step_per;
  logic [6:1][2:0]  step_rem;
  logic [6:1][1:0]  step_size;

  assign qp_div = 4'(round_qp / 7'd6);
  assign qp_mod = 3'(round_qp % 7'd6);

  always_ff @(posedge gated_clk) begin
    if (stage_valid[0] & stage_first[0]) begin
      step_per[1] <= qp_div;
      step_rem[1] <= qp_mod;
      step_size[1] <= round_size;
    end
    for (int stage = 2; stage <= 6; stage++) begin
      if (stage_valid[stage-1] & stage_first[stage-1]) begin
        step_per[stage] <= step_per[stage-1];
        step_rem[stage] <= step_rem[stage-1];
        step_size[stage] <= step_size[stage-1];
      end
    end
  end

  // closing settings follow the last beat
  logic        close_comp;
  logic [3:0]  close_widx;
  logic [2:0]  close_cand;
  logic [1:0]  close_size;
  logic [15:0] close_lambda;
  logic        final_comp;
  logic [3:0]  final_widx;
  logic [2:0]  final_cand;
  logic [1:0]  final_size;
  logic [15:0] final_lambda;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[0] & stage_last[0]) begin
      close_comp <= round_comp;
      close_widx <= round_widx;
      close_cand <= round_cand;
      close_size <= round_size;
      close_lambda <= round_lambda;
    end
    if (stage_valid[7] & stage_last[7]) begin
      final_comp <= close_comp;
      final_widx <= close_widx;
      final_cand <= close_cand;
      final_size <= close_size;
      final_lambda <= close_lambda;
    end
  end

  // stage 1: weight combine, d = C - ((v * Y) >> 3) and its magnitude
  logic             weight_negative;
  logic             weight_zero;
  logic [1:0]       weight_shift;
  logic [1:0][17:0] difference;
  logic [7:1][1:0][ERROR_W-1:0] magnitude;

  assign weight_negative = round_widx < 4'd4;
  assign weight_zero = round_widx == 4'd4;
  assign weight_shift = weight_negative ? round_widx[1:0] : 2'(4'd8 - round_widx);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic signed [15:0] scaled;
      logic [15:0]        dropped;
      logic [17:0]        operand;
      logic               carry;

      // a negative weight rounds the scaled luma up, so its dropped bits set the carry
      scaled = $signed(luma[i]) >>> weight_shift;
      dropped = luma[i] & ((16'd1 << weight_shift) - 16'd1);
      if (weight_zero) begin
        operand = '0;
        carry = 1'b0;
      end else if (weight_negative) begin
        operand = 18'($signed(scaled));
        carry = dropped != 16'd0;
      end else begin
        operand = ~18'($signed(scaled));
        carry = 1'b1;
      end
      difference[i] = 18'($signed(chroma[i])) + operand + 18'(carry);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      magnitude[1][i] <= difference[i][17] ? ERROR_W'(-difference[i]) : difference[i][ERROR_W-1:0];
    end
    for (int stage = 2; stage <= 7; stage++) begin
      magnitude[stage] <= magnitude[stage-1];
    end
  end

  // stages 2 and 3: a * Q + rounding offset, in two halves
  logic [1:0][22:0] quant_low;
  logic [1:0][23:0] quant_high;
  logic [1:0][31:0] quant_sum;
  logic [14:0]      quant_factor;
  logic [4:0]       offset_shift;
  logic [31:0]      quant_offset;

  assign quant_factor = quant_scale(step_rem[1]);
  assign offset_shift = 5'd6 + 5'(step_per[2]) - 5'(step_size[2]);
  assign quant_offset = 32'd171 << offset_shift;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      quant_low[i] <= magnitude[1][i][7:0] * quant_factor;
      quant_high[i] <= magnitude[1][i][16:8] * quant_factor;
      quant_sum[i] <= 32'(quant_low[i]) + {quant_high[i], 8'd0} + quant_offset;
    end
  end

  // stage 4: level = min(32767, sum >> qbits)
  logic [4:0]       quant_bits;
  logic [1:0][31:0] quant_shifted;
  logic [1:0][14:0] level;

  assign quant_bits = 5'd15 + 5'(step_per[3]) - 5'(step_size[3]);
  assign quant_shifted[0] = quant_sum[0] >> quant_bits;
  assign quant_shifted[1] = quant_sum[1] >> quant_bits;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      level[i] <= (quant_shifted[i][31:15] != '0) ? 15'h7fff : quant_shifted[i][14:0];
    end
  end

  // stages 5 to 7: reconstruction, level * I shifted by per + 4 - (s + 9) with rounding
  logic [1:0][14:0] recon_low;
  logic [1:0][13:0] recon_high;
  logic [1:0][21:0] recon_sum;
  logic [1:0][28:0] recon_scaled;
  logic [1:0][14:0] recon;
  logic [6:0]       dequant_factor;
  logic signed [4:0] recon_shift_sum;
  logic signed [4:0] recon_shift;
  logic [21:0]      recon_round;

  assign dequant_factor = dequant_scale(step_rem[4]);
  assign recon_shift_sum = 5'(step_size[5]) + 5'sd5 - 5'(step_per[5]);
  assign recon_round = (recon_shift_sum > 5'sd0) ? (22'd1 << (recon_shift_sum - 5'sd1)) : 22'd0;
  assign recon_shift = 5'(step_size[6]) + 5'sd5 - 5'(step_per[6]);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (recon_shift > 5'sd0) begin
        recon_scaled[i] = 29'(recon_sum[i] >> recon_shift);
      end else begin
        recon_scaled[i] = 29'(recon_sum[i]) << (-recon_shift);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      recon_low[i] <= level[i][7:0] * dequant_factor;
      recon_high[i] <= level[i][14:8] * dequant_factor;
      recon_sum[i] <= 22'(recon_low[i]) + {recon_high[i], 8'd0} + recon_round;
      recon[i] <= (recon_scaled[i][28:15] != '0) ? 15'h7fff : recon_scaled[i][14:0];
    end
  end

  // stages 8 to 11: squared error and its sum over the round
  logic [1:0][ERROR_W:0]   delta;
  logic [1:0][ERROR_W-1:0] error;
  logic [1:0][17:0]        square_high;
  logic [1:0][16:0]        square_cross;
  logic [1:0][15:0]        square_low;
  logic [1:0][SQUARED_W-1:0]  squared;
  logic [DISTORTION_W-1:0] distortion;

  assign delta[0] = {1'b0, magnitude[7][0]} - {3'd0, recon[0]};
  assign delta[1] = {1'b0, magnitude[7][1]} - {3'd0, recon[1]};

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      error[i] <= delta[i][ERROR_W] ? ERROR_W'(-delta[i]) : delta[i][ERROR_W-1:0];
      square_high[i] <= error[i][16:8] * error[i][16:8];
      square_cross[i] <= error[i][16:8] * error[i][7:0];
      square_low[i] <= error[i][7:0] * error[i][7:0];
      squared[i] <= (SQUARED_W'(square_high[i]) << 16) + (SQUARED_W'(square_cross[i]) << 9) + SQUARED_W'(square_low[i]);
    end
    if (stage_valid[10]) begin
      distortion <= (stage_first[10] ? '0 : distortion) + DISTORTION_W'(squared[0]) + DISTORTION_W'(squared[1]);
    end
  end

  // stage 5: level compared with the thresholds 3 << k, rest = level - 3
  logic [1:0][3:0]  rice_above;
  logic [1:0][14:0] level_rest;
  logic [1:0][1:0]  level_class;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      // k = 4 needs no compare because the parameter stops there
      rice_above[i] <= {level[i] > 15'd24, level[i] > 15'd12, level[i] > 15'd6, level[i] > 15'd3};
      level_rest[i] <= level[i] - 15'd3;
      level_class[i] <= (level[i] > 15'd2) ? 2'd3 : level[i][1:0];
    end
  end

  // stage 6: Rice parameter loop, two levels per cycle, and the bits of each level at its parameter
  logic [4:0]       rice_k;
  logic [4:0]       rice_start;
  logic [4:0]       rice_middle;
  logic [1:0][5:0]  level_bits;
  logic [1:0]       level_zero;

  assign rice_start = stage_sb_first[5] ? 5'b00001 : rice_k;
  assign rice_middle = rice_step(rice_start, rice_above[0]);

  always_ff @(posedge gated_clk) begin
    if (stage_valid[5]) begin
      rice_k <= rice_step(rice_middle, rice_above[1]);
    end
    level_bits[0] <= select_cost(level_costs(level_class[0], level_rest[0]), rice_start);
    level_bits[1] <= select_cost(level_costs(level_class[1], level_rest[1]), rice_middle);
    for (int i = 0; i < 2; i++) begin
      level_zero[i] <= level_class[i] == 2'd0;
    end
  end

  // stage 7: bits of the pair and the sub-block flag
  logic [1:0][5:0] pair_bits;
  logic            sb_nonzero;
  logic            sb_nonzero_next;
  logic            sb_zero;

  assign sb_nonzero_next = (sb_nonzero & ~stage_sb_first[6]) | ~level_zero[0] | ~level_zero[1];

  // The copy keeps the rate adder, the lane's tightest path, starting at a register.
  always_ff @(posedge gated_clk) begin
    pair_bits <= level_bits;
    if (stage_valid[6]) begin
      sb_nonzero <= sb_nonzero_next;
    end
    sb_zero <= ~sb_nonzero_next;
  end

  // Syntax bins of the round's candidate, 1, 3, 4 and 5 for v = 0, |v| = 1, 2 and 4 or 8
  // (log2_res_scale_abs_plus1 in truncated unary up to 4, then the sign flag when not zero),
  // or none for a block whose syntax is not coded. Written bit by bit over the weight index,
  // which the metal revision builds from spare gates, and taken with the round settings.
  logic       weight_pair;
  logic [2:0] syntax_bins;
  logic [2:0] round_bins;

  assign weight_pair = beat_cfg[11] ^ beat_cfg[12];
  assign syntax_bins[0] = beat_coded & (~beat_cfg[11] | beat_cfg[10]);
  assign syntax_bins[1] = beat_coded & beat_cfg[10] & weight_pair;
  assign syntax_bins[2] = beat_coded & ~(weight_pair & (beat_cfg[10] | beat_cfg[12]));

  always_ff @(posedge clk) begin
    if (take_beat & beat_first) begin
      round_bins <= syntax_bins;
    end
  end

  // stage 8: rate over the round, starting from the syntax bins
  // A zero sub-block takes back the 16 significance bits counted for it, less one for its flag.
  // round_bins still holds the round's bins when its first beat gets here, since a round is
  // at least eight beats long.
  logic [RATE_W-1:0] rate;
  logic [RATE_W-1:0] rate_start;
  logic [RATE_W-1:0] flag_bits;

  assign rate_start = stage_first[7] ? RATE_W'(round_bins) : rate;
  assign flag_bits = ~stage_sb_last[7] ? RATE_W'(0) : (sb_zero ? RATE_W'(-15) : RATE_W'(1));

  always_ff @(posedge gated_clk) begin
    if (stage_valid[7]) begin
      rate <= rate_start + RATE_W'(pair_bits[0]) + RATE_W'(pair_bits[1]) + flag_bits;
    end
  end

  // stages 9 to 11: lambdaR = ((R * m) << e) >> 8, saturated
  logic [18:0]       lambda_low;
  logic [18:0]       lambda_high;
  logic [26:0]       lambda_product;
  logic [COST_W-1:0] lambda_rate;

  logic [49:0]       lambda_shifted;

  assign lambda_shifted = 50'((58'(lambda_product) << final_lambda[15:11]) >> 8);

  always_ff @(posedge gated_clk) begin
    lambda_low <= rate[7:0] * final_lambda[10:0];
    lambda_high <= rate[15:8] * final_lambda[10:0];
    lambda_product <= 27'(lambda_low) + {lambda_high, 8'd0};
    lambda_rate <= (lambda_shifted[49:48] != 2'd0) ? '1 : lambda_shifted[47:0];
  end

  // cost register: J = (D << 2s) + lambdaR, saturated
  logic [DISTORTION_W+5:0] distortion_scaled;
  logic [COST_W:0]         total;

  assign distortion_scaled = {6'd0, distortion} << {final_size, 1'b0};
  assign total = {1'b0, distortion_scaled[COST_W-1:0]} + {1'b0, lambda_rate};

  always_ff @(posedge gated_clk) begin
    if (stage_valid[11] & stage_last[11]) begin
      result_cost <= (distortion_scaled[COST_W] | total[COST_W]) ? '1 : total[COST_W-1:0];
      result_cand <= final_cand;
      result_comp <= final_comp;
      result_widx <= final_widx;
    end
  end

endmodule
