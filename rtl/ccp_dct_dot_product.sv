// Sixteen-tap dot product of one half of the partial butterfly (even or odd rows), with
// rounding, shift and clip. The coefficients for cycle t+1 are selected in cycle t; in cycle
// t+1 each group of four taps sums its products with the low and the high nibble of the
// coefficients, and in cycle t+2 the groups are added, rounded and clipped, and the results
// leave combinationally. At N = 4 the taps split: result[0] from taps 0-3, result[1] from 4-7.
module ccp_dct_dot_product
  import ccp_dct_pkg::*;
#(
  parameter int DATA_W = 14,
  parameter int SHIFT_BASE = 5,
  parameter bit ODD = 1'b0
) (
  input  logic                         clk,
  input  logic [1:0]                   select_size,
  input  logic [3:0]                   select_pair,
  input  logic [15:0][DATA_W-1:0]      operand,
  output logic [1:0][15:0]             result
);

  localparam int LOW_W = DATA_W + 7;
  localparam int HIGH_W = DATA_W + 6;
  localparam int SUM_W = DATA_W + 11;

  logic signed [7:0]        coefficient [16];
  logic signed [LOW_W-1:0]  low_sum [4];
  logic signed [HIGH_W-1:0] high_sum [4];
  logic [1:0]               size_product;
  logic [1:0]               size_result;

  // coefficient lookup
  for (genvar tap = 0; tap < 16; tap++) begin : g_tap
    localparam logic [511:0] TABLE = tap_table(ODD, tap);

    always_ff @(posedge clk) begin
      coefficient[tap] <= TABLE[{select_size, select_pair} * 8 +: 8];
    end
  end

  // products of four taps with each nibble of the coefficients, summed per group
  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      automatic logic signed [LOW_W-1:0] low;
      automatic logic signed [HIGH_W-1:0] high;

      low = '0;
      high = '0;
      for (int index = 4 * group; index < 4 * group + 4; index++) begin
        low = low + $signed(operand[index]) * $signed({1'b0, coefficient[index][3:0]});
        high = high + $signed(operand[index]) * $signed(coefficient[index][7:4]);
      end
      low_sum[group] <= low;
      high_sum[group] <= high;
    end
  end

  always_ff @(posedge clk) begin
    size_product <= select_size;
    size_result <= size_product;
  end

  // final sum, rounding, shift and clip
  logic signed [SUM_W-1:0] group [4];
  logic signed [SUM_W-1:0] rounding;
  logic signed [SUM_W-1:0] second_group;
  logic signed [SUM_W-1:0] full_sum;
  logic signed [SUM_W-1:0] split_sum;
  logic [4:0]              shift;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      group[index] = SUM_W'(low_sum[index]) + (SUM_W'(high_sum[index]) <<< 4);
    end
    shift = 5'(SHIFT_BASE) + {3'd0, size_result};
    rounding = SUM_W'(1) <<< (shift - 5'd1);
    second_group = (size_result == 2'd0) ? '0 : group[1];
    full_sum = group[0] + second_group + group[2] + group[3] + rounding;
    split_sum = group[1] + rounding;
    result[0] = clip16(full_sum >>> shift);
    result[1] = clip16(split_sum >>> shift);
  end

  function automatic logic [15:0] clip16(input logic signed [SUM_W-1:0] value);
    if (value > SUM_W'(32767)) begin
      clip16 = 16'h7fff;
    end else if (value < -SUM_W'(32768)) begin
      clip16 = 16'h8000;
    end else begin
      clip16 = value[15:0];
    end
  endfunction

endmodule
