// Scan shift test: a pseudo-random pattern through all 16 chains of the netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 64;
  localparam int SEARCH = 64;

  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rrst_n = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        lu_ready;
  logic        ch_ready;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  // shift mode, functional inputs idle
  ccp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .lu_valid  (1'b0),
    .lu_ready  (lu_ready),
    .lu_data   (26'd0),
    .lu_tag    (16'd0),
    .ch_valid  (1'b0),
    .ch_ready  (ch_ready),
    .ch_data   (52'd0),
    .ch_desc   (32'd0),
    .dec_valid (dec_valid),
    .dec_ready (1'b0),
    .dec_data  (dec_data),
    .rp_req    (1'b0),
    .rp_ack    (rp_ack),
    .rp_we     (1'b0),
    .rp_addr   (8'd0),
    .rp_wdata  (32'd0),
    .rp_rdata  (rp_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  // Chain i passes its bit of cycle c to scan_out at cycle c + length, and
  // inverts it when the chain holds an odd number of inversions.
  function automatic int mismatches(int chain, int delay, int polarity, int cycles);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ polarity[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    logic [15:0] lfsr [CHAINS];

    // chain lengths and polarities
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $display("scan: chain %0d has no length or polarity", chain);
        failed++;
        length[chain] = 1;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1f35);
    end
    cycles = 2 * longest + EXTRA_CYCLES;

    // shift, one bit per chain and cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        pattern[chain].push_back(value);
        scan_in[chain] = value;
        observed[chain].push_back(scan_out[chain]);
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      rclk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      rclk = 1'b0;
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end
      end
      wrong = mismatches(chain, length[chain], invert[chain], cycles);
      $display("scan: chain %0d length %0d invert %0d checked %0d mismatches %0d unknown %0d", chain,
               length[chain], invert[chain], cycles - length[chain], wrong, unknown);
      if (wrong > 0) begin
        failed++;
        for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (delay >= 1 && cycles - delay >= EXTRA_CYCLES / 2 && mismatches(chain, delay, polarity, cycles) == 0) begin
              $display("scan: chain %0d shifts as length %0d invert %0d", chain, delay, polarity);
            end
          end
        end
      end
    end
    $display("scan: %0d cycles of %.1f ns", cycles, PERIOD_NS);
    if (failed > 0) begin
      $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
