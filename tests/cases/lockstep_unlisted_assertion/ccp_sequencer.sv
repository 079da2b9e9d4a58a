// A trimmed sequencer's bound that the lockstep's table does not list
module ccp_sequencer (
  input  logic       clk,
  input  logic [4:0] blocks_in_flight
);

  slots_within_twelve: assert property (@(posedge clk) blocks_in_flight <= 5'd12)
    else $error("ccp_sequencer: more than 12 blocks in flight");

endmodule
