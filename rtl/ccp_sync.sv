module ccp_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= async_in;
    sync_out <= stage_1;
  end

endmodule
