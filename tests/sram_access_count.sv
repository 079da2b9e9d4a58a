// Access counts of every SRAM and the coefficient rounds of a bench run, for the D-stepping's
// power plan. Bound into the design from outside, so that neither the RTL nor the bench
// changes; each counter prints one line at the end of the run.

module ccp_sram_access_count (
  input logic clk,
  input logic ce,
  input logic we
);

  longint cycles = 0;
  longint writes = 0;
  longint reads = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (ce === 1'b1 && we === 1'b1) writes <= writes + 1;
    if (ce === 1'b1 && we === 1'b0) reads <= reads + 1;
  end

  final $display("ACCESS %m cycles %0d writes %0d reads %0d", cycles, writes, reads);

endmodule

// Coefficient rounds that the sequencer hands to the coefficient select, by block size and by
// the chroma components that the round's lanes score.
module ccp_coef_round_count (
  input logic       clk,
  input logic       round_valid,
  input logic       round_ready,
  input logic       round_need_cb,
  input logic       round_need_cr,
  input logic [1:0] round_size
);

  longint rounds [4][4];

  initial foreach (rounds[i, j]) rounds[i][j] = 0;

  always @(posedge clk) begin
    if (round_valid === 1'b1 && round_ready === 1'b1)
      rounds[round_size][{round_need_cr, round_need_cb}] <= rounds[round_size][{round_need_cr, round_need_cb}] + 1;
  end

  final begin
    for (int size = 0; size < 4; size++)
      for (int need = 0; need < 4; need++)
        if (rounds[size][need] != 0)
          $display("ROUNDS size %0d cb %0d cr %0d count %0d", 4 << size, need & 1, need >> 1, rounds[size][need]);
  end

endmodule

bind ccp_sram ccp_sram_access_count u_access_count (.clk(clk), .ce(ce), .we(we));

bind ccp ccp_coef_round_count u_coef_round_count (
  .clk           (clk),
  .round_valid   (round_valid),
  .round_ready   (round_ready),
  .round_need_cb (u_sequencer.round_need_cb),
  .round_need_cr (u_sequencer.round_need_cr),
  .round_size    (u_sequencer.round_size)
);
