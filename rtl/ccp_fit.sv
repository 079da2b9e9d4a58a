// The fit sums y*y, y*cb and y*cr over a block, two samples per cycle, and rounds each ratio Syc/Syy
// to the nearest of the nine weights with comparisons only. The first stage sums the two samples'
// partial products on the high and low parts of one factor, and the second finishes them inside the
// accumulating add. Each stage has its own registers, so a block's weight rule runs while the next
// block accumulates.
module ccp_fit (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [1:0][12:0] in_y,
  input  logic [1:0][12:0] in_cb,
  input  logic [1:0][12:0] in_cr,
  input  logic             in_first,
  input  logic             in_last,

  output logic             done,
  output logic [3:0]       w_cb,
  output logic [3:0]       w_cr
);

  localparam int YY_W = 35;
  localparam int YC_W = 37;
  localparam int MAG_W = 40;

  // pipeline control
  logic valid_product;
  logic first_product;
  logic last_product;
  logic sums_ready;
  logic rule_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_product <= 1'b0;
      first_product <= 1'b0;
      last_product <= 1'b0;
      sums_ready <= 1'b0;
      rule_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      valid_product <= in_valid;
      first_product <= in_valid & in_first;
      last_product <= in_valid & in_last;
      sums_ready <= valid_product & last_product;
      rule_valid <= sums_ready;
      done <= rule_valid;
    end
  end

  // datapath clock gate
  logic gated_clk;

  ccp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | valid_product | sums_ready | rule_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // first stage, partial products of both samples
  // The square uses y = 64 h + l, so y*y = 4096 h*h + 128 h*l + l*l with fewer partial products.
  logic [13:0]      square_high_next;
  logic [13:0]      square_mid_next;
  logic [12:0]      square_low_next;
  logic [1:0][20:0] cross_high_next;
  logic [1:0][19:0] cross_low_next;

  always_comb begin
    square_high_next = '0;
    square_mid_next = '0;
    square_low_next = '0;
    cross_high_next = '0;
    cross_low_next = '0;
    for (int i = 0; i < 2; i++) begin
      logic signed [13:0] high;
      logic signed [13:0] low;

      high = 14'($signed(in_y[i][12:6]));
      low = $signed({8'd0, in_y[i][5:0]});
      square_high_next = square_high_next + 14'(high * high);
      square_mid_next = square_mid_next + 14'(high * low);
      square_low_next = square_low_next + 13'(low * low);
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 2; i++) begin
        logic signed [20:0] factor;
        logic [12:0]        chroma;

        factor = 21'($signed(in_y[i]));
        chroma = (c == 0) ? in_cb[i] : in_cr[i];
        cross_high_next[c] = cross_high_next[c] + 21'(factor * 21'($signed(chroma[12:6])));
        cross_low_next[c] = cross_low_next[c] + 20'(factor * $signed({15'd0, chroma[5:0]}));
      end
    end
  end

  logic [13:0]      square_high;
  logic [13:0]      square_mid;
  logic [12:0]      square_low;
  logic [1:0][20:0] cross_high;
  logic [1:0][19:0] cross_low;

  always_ff @(posedge gated_clk) begin
    square_high <= square_high_next;
    square_mid <= square_mid_next;
    square_low <= square_low_next;
    cross_high <= cross_high_next;
    cross_low <= cross_low_next;
  end

  // second stage: finish the products inside the accumulating add
  logic [YY_W-1:0]      square_sum;
  logic [1:0][YC_W-1:0] cross_sum;

  assign square_sum = {{(YY_W-26){1'b0}}, square_high, 12'd0}
                    + {{(YY_W-21){square_mid[13]}}, square_mid, 7'd0}
                    + {{(YY_W-13){1'b0}}, square_low};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      cross_sum[c] = {{(YC_W-27){cross_high[c][20]}}, cross_high[c], 6'd0}
                   + {{(YC_W-20){cross_low[c][19]}}, cross_low[c]};
    end
  end

  // Syy is kept modulo 2^35: it never exceeds 2^34, so the unsigned value is exact
  logic [YY_W-1:0] sum_yy;
  logic [YC_W-1:0] sum_ycb;
  logic [YC_W-1:0] sum_ycr;

  always_ff @(posedge gated_clk) begin
    if (valid_product) begin
      sum_yy <= (first_product ? '0 : sum_yy) + square_sum;
      sum_ycb <= (first_product ? '0 : sum_ycb) + cross_sum[0];
      sum_ycr <= (first_product ? '0 : sum_ycr) + cross_sum[1];
    end
  end

  // rule operands: Syy, 3 Syy and |Syc|
  logic [YY_W-1:0]  rule_yy;
  logic [YY_W+1:0]  rule_yy3;
  logic [YC_W-1:0]  magnitude_cb;
  logic [YC_W-1:0]  magnitude_cr;
  logic             negative_cb;
  logic             negative_cr;

  always_ff @(posedge gated_clk) begin
    if (sums_ready) begin
      rule_yy <= sum_yy;
      rule_yy3 <= {2'b00, sum_yy} + {1'b0, sum_yy, 1'b0};
      magnitude_cb <= sum_ycb[YC_W-1] ? -sum_ycb : sum_ycb;
      magnitude_cr <= sum_ycr[YC_W-1] ? -sum_ycr : sum_ycr;
      negative_cb <= sum_ycb[YC_W-1];
      negative_cr <= sum_ycr[YC_W-1];
    end
  end

  // weight rule, ties going to the larger magnitude
  function automatic logic [3:0] weight_index(input logic [YY_W-1:0] yy, input logic [YY_W+1:0] yy3,
                                              input logic [YC_W-1:0] magnitude, input logic negative);
    logic [MAG_W-1:0] a4;
    logic [MAG_W-1:0] a8;
    logic [MAG_W-1:0] a16;
    logic [MAG_W-1:0] wide_yy;
    logic [MAG_W-1:0] wide_yy3;
    logic [2:0]       step;

    a4 = {1'b0, magnitude, 2'b00};
    a8 = {magnitude, 3'b000};
    a16 = {magnitude[YC_W-2:0], 4'b0000};
    wide_yy = {{(MAG_W-YY_W){1'b0}}, yy};
    wide_yy3 = {{(MAG_W-YY_W-2){1'b0}}, yy3};

    if (yy == '0 || a16 < wide_yy) begin
      step = 3'd0;
    end else if (a16 < wide_yy3) begin
      step = 3'd1;
    end else if (a8 < wide_yy3) begin
      step = 3'd2;
    end else if (a4 < wide_yy3) begin
      step = 3'd3;
    end else begin
      step = 3'd4;
    end

    weight_index = negative ? 4'd4 - {1'b0, step} : 4'd4 + {1'b0, step};
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rule_valid) begin
      w_cb <= weight_index(rule_yy, rule_yy3, magnitude_cb, negative_cb);
      w_cr <= weight_index(rule_yy, rule_yy3, magnitude_cr, negative_cr);
    end
  end

endmodule
