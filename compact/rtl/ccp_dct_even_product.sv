// Eight-tap dot product of the even rows, on the even half split again as in the partial
// butterfly: a row r = 0 mod 4 takes the sums e[n] + e[N/2-1-n] and a row r = 2 mod 4 the
// differences, for n below N/4, and the caller puts the right set on the operands. The
// coefficients for cycle t+1 are selected in cycle t, each group of four taps sums its nibble
// products in cycle t+1, and in cycle t+2 the groups are added, rounded and clipped. At N = 4
// the taps take the plain even half: taps 0-1 give row 0 in result[0], taps 4-5 row 2 in result[1].
module ccp_dct_even_product
  import ccp_dct_pkg::*;
#(
  parameter int DATA_W = 15,
  parameter int SHIFT_BASE = 5
) (
  input  logic                    clk,
  input  logic [1:0]              select_size,
  input  logic [3:0]              select_pair,
  input  logic [7:0][DATA_W-1:0]  operand,
  output logic [1:0][15:0]        result
);

  localparam int LOW_W = DATA_W + 7;
  localparam int HIGH_W = DATA_W + 6;
  localparam int SUM_W = DATA_W + 10;

  // coefficient of one tap for pair j at size code s
  function automatic int even_coefficient(input int tap, input int size, input int pair);
    if (size == 0) begin
      return tap_coefficient(1'b0, tap, 0, pair);
    end
    if (tap >= (1 << size) || pair >= (2 << size)) begin
      return 0;
    end
    return dct_coefficient((2 * pair) << (3 - size), tap);
  endfunction

  function automatic logic [511:0] even_table(input int tap);
    logic [7:0] entry;

    even_table = '0;
    for (int index = 0; index < 64; index++) begin
      entry = 8'(even_coefficient(tap, index / 16, index % 16));
      even_table[index * 8 +: 8] = entry;
    end
  endfunction

  logic signed [7:0]        coefficient [8];
  logic signed [LOW_W-1:0]  low_sum [2];
  logic signed [HIGH_W-1:0] high_sum [2];
  logic [1:0]               size_product;
  logic [1:0]               size_result;

  // coefficient lookup
  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    localparam logic [511:0] TABLE = even_table(tap);

    always_ff @(posedge clk) begin
      coefficient[tap] <= TABLE[{select_size, select_pair} * 8 +: 8];
    end
  end

  // products of four taps with each nibble of the coefficients, summed per group
  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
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
  logic signed [SUM_W-1:0] group [2];
  logic signed [SUM_W-1:0] rounding;
  logic signed [SUM_W-1:0] second_group;
  logic signed [SUM_W-1:0] full_sum;
  logic signed [SUM_W-1:0] split_sum;
  logic [4:0]              shift;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      group[index] = SUM_W'(low_sum[index]) + (SUM_W'(high_sum[index]) <<< 4);
    end
    shift = 5'(SHIFT_BASE) + {3'd0, size_result};
    rounding = SUM_W'(1) <<< (shift - 5'd1);
    second_group = (size_result == 2'd0) ? '0 : group[1];
    full_sum = group[0] + second_group + rounding;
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
