// Cycle-exact timing runs of the CCP decision unit at its ports
module compact_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RCLK_PERIOD = 5.0137;
  localparam real RESET_NS = 20.0;
  localparam int MAX_BLOCKS = 64;

  // Released port timing (E-stepping, unchanged in the derivative). An isolated 4 x 4 block is
  // decided 67 cycles after its last beat when its lists take two rounds and 75 when they take three.
  localparam int LATENCY_TWO_ROUNDS = 67;
  localparam int LATENCY_THREE_ROUNDS = 75;

  // First and last beats of back-to-back 32 x 32 blocks from an idle unit, in cycles from the
  // first beat of the first block. The rings take two blocks, and from the third on every beat
  // waits for residual space that the row engine frees after the last row of a block's Cr.
  localparam int RING_BLOCKS = 6;
  localparam int RING_FIRST [RING_BLOCKS] = '{0, 512, 1024, 2565, 4114, 5676};
  localparam int RING_LAST [RING_BLOCKS] = '{511, 1023, 2564, 4113, 5675, 7224};

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rclk = 1'b0;
  logic        rrst_n = 1'b1;
  logic        lu_valid = 1'b0;
  logic        lu_ready;
  logic [25:0] lu_data = '0;
  logic [15:0] lu_tag = '0;
  logic        ch_valid = 1'b0;
  logic        ch_ready;
  logic [51:0] ch_data = '0;
  logic [31:0] ch_desc = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [63:0] dec_data;
  logic        rp_req = 1'b0;
  logic        rp_ack;
  logic        rp_we = 1'b0;
  logic [7:0]  rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic [31:0] rp_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ccp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .lu_valid  (lu_valid),
    .lu_ready  (lu_ready),
    .lu_data   (lu_data),
    .lu_tag    (lu_tag),
    .ch_valid  (ch_valid),
    .ch_ready  (ch_ready),
    .ch_data   (ch_data),
    .ch_desc   (ch_desc),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .rp_req    (rp_req),
    .rp_ack    (rp_ack),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_rdata  (rp_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run options
  string test_name = "";
  int seed = 1;
  real clk_period = 1.0;
  real watchdog_ns = 400000.0;
  bit failed = 1'b0;
  int checks = 0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (test %s, clk cycle %0d)", reason, test_name, clk_cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void expect_equal(int actual, int expected, string what);
    checks = checks + 1;
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endfunction

  // clocks
  longint clk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk_cycle = clk_cycle + 1;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #1.9;
    forever begin
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
      #(RCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(watchdog_ns);
    fail("watchdog");
  end

  // random numbers of our own, so a run repeats on any simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // blocks
  int          block_size [MAX_BLOCKS];
  logic [15:0] block_tag [MAX_BLOCKS];
  logic [31:0] block_desc [MAX_BLOCKS];
  logic signed [12:0] luma_samples [MAX_BLOCKS][];
  logic signed [12:0] cb_samples [MAX_BLOCKS][];
  logic signed [12:0] cr_samples [MAX_BLOCKS][];
  int block_count = 0;

  // Chroma is a multiple of luma (slope in eighths) plus noise, so the fit lands on a chosen
  // weight and the list lengths vary between blocks.
  function automatic int new_block(int size, int cb_slope, int cr_slope, int noise);
    int b = block_count;
    int samples = (4 << size) * (4 << size);
    int y;
    if (b >= MAX_BLOCKS) fail("too many blocks");
    block_count = block_count + 1;
    block_size[b] = size;
    block_tag[b] = 16'(random32());
    block_desc[b] = {5'(random_range(8, 20)), 11'(random_range(600, 2047)), 7'(random_range(10, 60)),
                     7'(random_range(10, 60)), 2'(size)};
    luma_samples[b] = new[samples];
    cb_samples[b] = new[samples];
    cr_samples[b] = new[samples];
    for (int i = 0; i < samples; i++) begin
      y = random_range(-400, 400);
      luma_samples[b][i] = 13'(y);
      cb_samples[b][i] = 13'((y * cb_slope) / 8 + random_range(-noise, noise));
      cr_samples[b][i] = 13'((y * cr_slope) / 8 + random_range(-noise, noise));
    end
    return b;
  endfunction

  // list length of one chroma component by the fit rule, with the neighbours on
  function automatic int list_length(int b, bit cr);
    longint syy = 0;
    longint syc = 0;
    longint magnitude;
    for (int i = 0; i < luma_samples[b].size(); i++) begin
      syy = syy + longint'(luma_samples[b][i]) * longint'(luma_samples[b][i]);
      syc = syc + longint'(luma_samples[b][i]) * longint'(cr ? cr_samples[b][i] : cb_samples[b][i]);
    end
    magnitude = syc < 0 ? -syc : syc;
    if (syy != 0 && 16 * magnitude >= 3 * syy && 4 * magnitude < 3 * syy) return 4;
    return 3;
  endfunction

  // streams
  int send_queue[$];
  int luma_block = -1;
  int luma_beat = 0;
  int chroma_block = -1;
  int chroma_beat = 0;
  bit lu_fire = 1'b0;
  bit ch_fire = 1'b0;
  int luma_position = 0;
  int chroma_position = 0;
  longint first_beat_cycle [MAX_BLOCKS];
  longint last_beat_cycle [MAX_BLOCKS];
  bit luma_complete [MAX_BLOCKS];
  bit chroma_complete [MAX_BLOCKS];

  // decisions
  int owed[$];
  longint decision_cycle [MAX_BLOCKS];
  logic [63:0] decision_word [MAX_BLOCKS];
  bit decided [MAX_BLOCKS];
  bit head_seen = 1'b0;
  bit armed = 1'b0;

  function automatic logic [25:0] pair(logic signed [12:0] samples[], int beat);
    return {samples[2 * beat + 1], samples[2 * beat]};
  endfunction

  // One step per clk cycle, at the falling edge: check the outputs, drive the inputs for the
  // next rising edge, and book the transfers that edge will make.
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({lu_ready, ch_ready, dec_valid})) fail("lu_ready, ch_ready or dec_valid unknown");

      if (dec_valid && !head_seen) begin
        if (owed.size() == 0) fail($sformatf("dec_valid with no complete block outstanding (word %h)", dec_data));
        decision_cycle[owed[0]] = clk_cycle;
        head_seen = 1'b1;
      end

      if (lu_valid && !lu_fire) begin
        // beat held until it transfers
      end else if (luma_position < send_queue.size()) begin
        luma_block = send_queue[luma_position];
        lu_valid = 1'b1;
        lu_data = pair(luma_samples[luma_block], luma_beat);
        lu_tag = block_tag[luma_block];
      end else begin
        lu_valid = 1'b0;
      end

      if (ch_valid && !ch_fire) begin
      end else if (chroma_position < send_queue.size()) begin
        chroma_block = send_queue[chroma_position];
        ch_valid = 1'b1;
        ch_data = {pair(cr_samples[chroma_block], chroma_beat), pair(cb_samples[chroma_block], chroma_beat)};
        ch_desc = block_desc[chroma_block];
      end else begin
        ch_valid = 1'b0;
      end

      lu_fire = lu_valid && lu_ready;
      ch_fire = ch_valid && ch_ready;

      if (lu_fire) begin
        if (luma_beat == 0) first_beat_cycle[luma_block] = clk_cycle + 1;
        luma_beat = luma_beat + 1;
        if (luma_beat == (8 << (2 * block_size[luma_block]))) begin
          luma_complete[luma_block] = 1'b1;
          if (chroma_complete[luma_block]) begin
            last_beat_cycle[luma_block] = clk_cycle + 1;
            owed.push_back(luma_block);
          end
          luma_beat = 0;
          luma_position = luma_position + 1;
        end
      end
      if (ch_fire) begin
        chroma_beat = chroma_beat + 1;
        if (chroma_beat == (8 << (2 * block_size[chroma_block]))) begin
          chroma_complete[chroma_block] = 1'b1;
          if (luma_complete[chroma_block]) begin
            last_beat_cycle[chroma_block] = clk_cycle + 1;
            owed.push_back(chroma_block);
          end
          chroma_beat = 0;
          chroma_position = chroma_position + 1;
        end
      end

      if (dec_valid && dec_ready) begin
        if (owed.size() == 0) fail($sformatf("decision %h with no complete block outstanding", dec_data));
        if (dec_data[15:0] !== block_tag[owed[0]])
          fail($sformatf("decision %h carries tag %h, expected %h (block %0d)", dec_data, dec_data[15:0],
                         block_tag[owed[0]], owed[0]));
        decision_word[owed[0]] = dec_data;
        decided[owed[0]] = 1'b1;
        void'(owed.pop_front());
        head_seen = 1'b0;
      end
    end
  end

  task automatic send(int blocks[$]);
    foreach (blocks[i]) begin
      luma_complete[blocks[i]] = 1'b0;
      chroma_complete[blocks[i]] = 1'b0;
      decided[blocks[i]] = 1'b0;
      send_queue.push_back(blocks[i]);
    end
  endtask

  task automatic wait_decided(int blocks[$], int max_cycles, string what);
    int cycles = 0;
    foreach (blocks[i]) begin
      while (!decided[blocks[i]]) begin
        @(posedge clk);
        cycles = cycles + 1;
        if (cycles > max_cycles) fail($sformatf("%s: block %0d not decided after %0d cycles", what, blocks[i], max_cycles));
      end
    end
  endtask

  task automatic reset_unit();
    #(0.25 * clk_period);
    rst_n = 1'b0;
    rrst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (8) @(posedge clk);
    armed = 1'b1;
  endtask

  // isolated 4 x 4 blocks on an idle unit, with every pair of list lengths
  task automatic test_latency();
    int slopes[4] = '{0, 4, 8, -2};
    int blocks[$];
    int one[$];
    int rounds;
    int latency;
    int lengths_seen[9];
    foreach (lengths_seen[i]) lengths_seen[i] = 0;
    for (int cb = 0; cb < 4; cb++)
      for (int cr = 0; cr < 4; cr++)
        for (int repeat_index = 0; repeat_index < 2; repeat_index++)
          blocks.push_back(new_block(0, slopes[cb], slopes[cr], random_range(0, 40)));
    foreach (blocks[i]) begin
      repeat (30) @(posedge clk);
      one = '{blocks[i]};
      send(one);
      wait_decided(one, 2000, "latency");
      rounds = (list_length(blocks[i], 1'b0) + list_length(blocks[i], 1'b1) + 2) / 3;
      lengths_seen[list_length(blocks[i], 1'b0) + list_length(blocks[i], 1'b1)]++;
      latency = int'(decision_cycle[blocks[i]] - last_beat_cycle[blocks[i]]);
      $display("block %0d: %0d+%0d candidates, latency %0d cycles", blocks[i], list_length(blocks[i], 1'b0),
               list_length(blocks[i], 1'b1), latency);
      expect_equal(latency, rounds == 2 ? LATENCY_TWO_ROUNDS : LATENCY_THREE_ROUNDS,
                   $sformatf("latency of 4x4 block %0d (%0d rounds)", blocks[i], rounds));
    end
    if (lengths_seen[6] == 0 || lengths_seen[7] == 0 || lengths_seen[8] == 0)
      fail($sformatf("list lengths not all reached (%0d of 3+3, %0d of 7, %0d of 4+4)", lengths_seen[6],
                     lengths_seen[7], lengths_seen[8]));
  endtask

  // Every block has 4+4 candidates (slopes of 1/2 and -1/4), so its rounds and the ring
  // timing do not depend on the samples.
  task automatic test_rings();
    int blocks[$];
    int base;
    for (int i = 0; i < RING_BLOCKS; i++) blocks.push_back(new_block(3, 4, -2, 30));
    foreach (blocks[i])
      if (list_length(blocks[i], 1'b0) != 4 || list_length(blocks[i], 1'b1) != 4)
        fail($sformatf("ring block %0d has %0d+%0d candidates, not 4+4", i, list_length(blocks[i], 1'b0),
                       list_length(blocks[i], 1'b1)));
    repeat (30) @(posedge clk);
    send(blocks);
    wait_decided(blocks, 40000, "ring run");
    base = int'(first_beat_cycle[blocks[0]]);
    for (int i = 0; i < RING_BLOCKS; i++) begin
      $display("32x32 block %0d: first beat at %0d, last at %0d", i, int'(first_beat_cycle[blocks[i]]) - base,
               int'(last_beat_cycle[blocks[i]]) - base);
      expect_equal(int'(first_beat_cycle[blocks[i]]) - base, RING_FIRST[i], $sformatf("first beat of block %0d", i));
      expect_equal(int'(last_beat_cycle[blocks[i]]) - base, RING_LAST[i], $sformatf("last beat of block %0d", i));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 32'(seed * 32'h9e3779b9);
    if (random_state == 0) random_state = 32'h2545f491;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    reset_unit();
    case (test_name)
      "latency": test_latency();
      "rings": test_rings();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    if (owed.size() != 0) fail($sformatf("%0d blocks still owed a decision", owed.size()));
    if (checks == 0) fail("no check was made");
    if (!failed) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
