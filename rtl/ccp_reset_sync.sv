module ccp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic srst_n
);

  logic stage_1;
  logic stage_2;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // scan tests drive the reset pin directly
  assign srst_n = test_mode ? arst_n : stage_2;

endmodule
