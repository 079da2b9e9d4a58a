// Random comparison of the rewritten first transform pass with the released one at the unit's ports

module engine_row_tb;
  import ccp_pkg::*;

  // run options
  int seed = 1;
  int cycles = 200000;
  int reset_interval = 5000;
  int minimum_blocks = 10;

  // random numbers of our own, so a run repeats on any simulator
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit one_in(int count);
    return random32() % count == 0;
  endfunction

  // clock and inputs
  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   blk_valid = 1'b0;
  logic [SLOT_W-1:0]      blk_slot = '0;
  logic [1:0]             blk_size = '0;
  logic [RING_W-1:0]      blk_base = '0;
  logic [5:0][63:0]       res_rdata = '0;
  logic [1:0]             tr_release = '0;

  always #0.5 clk = ~clk;

  // outputs of both units
  logic                   released_blk_take, derived_blk_take;
  logic                   released_res_re, derived_res_re;
  logic [1:0]             released_res_rcomp, derived_res_rcomp;
  logic [RING_W-1:0]      released_res_raddr, derived_res_raddr;
  logic                   released_res_release, derived_res_release;
  logic [9:0]             released_res_release_words, derived_res_release_words;
  logic [1:0]             released_tr_we, derived_tr_we;
  logic [7:0]             released_tr_waddr, derived_tr_waddr;
  logic [63:0]            released_tr_wdata, derived_tr_wdata;
  logic [1:0]             released_tr_full, derived_tr_full;
  logic [1:0][1:0]        released_tr_size, derived_tr_size;
  logic [1:0][1:0]        released_tr_comp, derived_tr_comp;
  logic [1:0][SLOT_W-1:0] released_tr_slot, derived_tr_slot;

  released_ccp_row_transform released (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .blk_valid         (blk_valid),
    .blk_take          (released_blk_take),
    .blk_slot          (blk_slot),
    .blk_size          (blk_size),
    .blk_base          (blk_base),
    .res_re            (released_res_re),
    .res_rcomp         (released_res_rcomp),
    .res_raddr         (released_res_raddr),
    .res_rdata         (res_rdata),
    .res_release       (released_res_release),
    .res_release_words (released_res_release_words),
    .tr_we             (released_tr_we),
    .tr_waddr          (released_tr_waddr),
    .tr_wdata          (released_tr_wdata),
    .tr_full           (released_tr_full),
    .tr_size           (released_tr_size),
    .tr_comp           (released_tr_comp),
    .tr_slot           (released_tr_slot),
    .tr_release        (tr_release)
  );

  ccp_row_transform derived (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .blk_valid         (blk_valid),
    .blk_take          (derived_blk_take),
    .blk_slot          (blk_slot),
    .blk_size          (blk_size),
    .blk_base          (blk_base),
    .res_re            (derived_res_re),
    .res_rcomp         (derived_res_rcomp),
    .res_raddr         (derived_res_raddr),
    .res_rdata         (res_rdata),
    .res_release       (derived_res_release),
    .res_release_words (derived_res_release_words),
    .tr_we             (derived_tr_we),
    .tr_waddr          (derived_tr_waddr),
    .tr_wdata          (derived_tr_wdata),
    .tr_full           (derived_tr_full),
    .tr_size           (derived_tr_size),
    .tr_comp           (derived_tr_comp),
    .tr_slot           (derived_tr_slot),
    .tr_release        (tr_release)
  );

  // failure and comparison
  int     cycle = 0;
  longint comparisons = 0;
  bit     failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (seed %0d, cycle %0d)", reason, seed, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void mismatch(string name, string released_value, string derived_value);
    if (!failed) begin
      $display("engine_row: first mismatch on %s in cycle %0d: released %s, derived %s",
               name, cycle, released_value, derived_value);
    end
    fail($sformatf("engine_row: mismatch on %s", name));
  endfunction

`define ENGINE_COMPARE(port) \
  comparisons++; \
  if (released_``port !== derived_``port) \
    mismatch(`"port`", $sformatf("%h", released_``port), $sformatf("%h", derived_``port));

  task automatic compare_outputs();
    `ENGINE_COMPARE(blk_take)
    `ENGINE_COMPARE(res_re)
    `ENGINE_COMPARE(res_rcomp)
    `ENGINE_COMPARE(res_raddr)
    `ENGINE_COMPARE(res_release)
    `ENGINE_COMPARE(res_release_words)
    `ENGINE_COMPARE(tr_we)
    `ENGINE_COMPARE(tr_waddr)
    `ENGINE_COMPARE(tr_wdata)
    `ENGINE_COMPARE(tr_full)
    `ENGINE_COMPARE(tr_size)
    `ENGINE_COMPARE(tr_comp)
    `ENGINE_COMPARE(tr_slot)
  endtask

`undef ENGINE_COMPARE

  // Segments run from one reset to the next. Most follow the sequencer's and the column pass's
  // handshakes, the rest drive every input at random, because the rewrite claims equal ports for
  // any input sequence and not only for legal ones.
  bit segment_free = 1'b0;
  int reset_left = 0;

  // run figures
  int resets = 0;
  int resets_in_block = 0;
  int free_segments = 0;
  int blocks_started [4] = '{default: 0};
  int blocks_completed [4] = '{default: 0};
  int rows_written = 0;
  int limit_words = 0;

  // block requests
  int request_gap = 0;

  function automatic int next_gap();
    if (one_in(2)) return 0;
    if (one_in(20)) return random_range(1, 3000);
    return random_range(1, 40);
  endfunction

  // transpose releases, each some time after the buffer is full
  int release_wait [2] = '{default: -1};

  function automatic int release_delay(logic [1:0] size);
    if (one_in(4)) return random_range(0, 3);
    if (one_in(20)) return random_range(0, 2000);
    return random_range(0, 8 << (2 * size));
  endfunction

  // One residual word of four sign-extended 13-bit samples. Some words take only the ends of
  // the range, which drives the butterflies and sums to their limits.
  // Stretches of one extreme value in every lane, so that whole rows and columns reach the
  // final clip.
  logic [63:0] held_word;
  int          held_left = 0;

  function automatic logic [63:0] residual_word();
    logic [63:0] word;
    bit          extremes;

    if (held_left > 0) begin
      held_left--;
      return held_word;
    end
    if (one_in(2000)) begin
      held_word = {4{one_in(2) ? 16'h0fff : 16'hf000}};
      held_left = random_range(8, 1200);
    end
    extremes = one_in(8);
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [12:0] sample;

      if (extremes) begin
        case (random32() % 4)
          0: sample = 13'sd4095;
          1: sample = -13'sd4096;
          2: sample = -13'sd4095;
          default: sample = 13'sd0;
        endcase
      end else if (one_in(4)) begin
        sample = 13'(random_range(-64, 64));
      end else begin
        sample = 13'(random32());
      end
      word[16 * lane +: 16] = 16'($signed(sample));
    end
    return word;
  endfunction

  // ports as the sequencer and the column pass drive them
  task automatic drive_protocol();
    for (int macro = 0; macro < 6; macro++) begin
      res_rdata[macro] = residual_word();
    end

    if (reset) begin
      blk_valid = 1'b0;
      tr_release = 2'b00;
      request_gap = next_gap();
      release_wait = '{default: -1};
      return;
    end

    if (blk_valid && released_blk_take) begin
      blk_valid = 1'b0;
      request_gap = next_gap();
    end
    if (!blk_valid) begin
      if (request_gap == 0) begin
        blk_valid = 1'b1;
        blk_size = 2'(random32());
        blk_slot = SLOT_W'(random32());
        blk_base = RING_W'(random32());
      end else begin
        request_gap--;
      end
    end

    tr_release = 2'b00;
    for (int target = 0; target < 2; target++) begin
      if (release_wait[target] < 0 && released_tr_full[target]) begin
        release_wait[target] = release_delay(released_tr_size[target]);
      end
      if (release_wait[target] == 0) begin
        tr_release[target] = 1'b1;
        release_wait[target] = -1;
      end else if (release_wait[target] > 0) begin
        release_wait[target]--;
      end
    end
  endtask

  // every input at random
  task automatic drive_free();
    for (int macro = 0; macro < 6; macro++) begin
      res_rdata[macro] = one_in(2) ? residual_word() : {random32(), random32()};
    end
    blk_valid = !one_in(4);
    if (one_in(4)) blk_size = 2'(random32());
    blk_slot = SLOT_W'(random32());
    blk_base = RING_W'(random32());
    tr_release = one_in(12) ? 2'(random32()) : 2'b00;
    if (one_in(64)) scan_en = ~scan_en;
  endtask

  // resets at random points, a block in progress or not
  task automatic drive_reset();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        reset = 1'b0;
        segment_free = one_in(4);
        free_segments += segment_free;
        scan_en = 1'b0;
      end
    end else if (one_in(reset_interval)) begin
      reset = 1'b1;
      reset_left = random_range(1, 4);
      resets++;
      resets_in_block += released.block_open;
    end
  endtask

  // blocks by size, from the reference's ports
  logic [1:0] full_before = '0;

  task automatic count_blocks();
    if (released_blk_take) begin
      blocks_started[released.block_size]++;
    end
    for (int target = 0; target < 2; target++) begin
      if (!segment_free && !reset && released_tr_full[target] && !full_before[target]
          && released_tr_comp[target] == 2'd2) begin
        blocks_completed[released_tr_size[target]]++;
      end
    end
    full_before = released_tr_full;
    if (|released_tr_we) begin
      rows_written++;
      for (int lane = 0; lane < 4; lane++) begin
        limit_words += released_tr_wdata[16 * lane +: 16] inside {16'h7fff, 16'h8000};
      end
    end
  endtask

  // Inputs change at the falling edge from what the outputs showed there, and both units'
  // outputs are compared shortly before the rising edge that takes those inputs.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_interval=%d", reset_interval));
    void'($value$plusargs("minimum_blocks=%d", minimum_blocks));
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    reset_left = 3;
    resets = 1;

    // watchdog, twice the run's clock cycles
    fork
      begin
        #(2.0 * (cycles + 100));
        fail("engine_row: watchdog, run not finished");
      end
    join_none

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      count_blocks();
      drive_reset();
      if (segment_free && !reset) begin
        drive_free();
      end else begin
        drive_protocol();
      end
      #0.4;
      compare_outputs();
    end

    $display("engine_row summary: seed %0d, %0d cycles, %0d comparisons, %0d resets (%0d in a block), %0d free segments, blocks started by size 4/8/16/32: %0d/%0d/%0d/%0d, completed: %0d/%0d/%0d/%0d, %0d transpose writes, %0d results at the 16-bit limits",
             seed, cycles, comparisons, resets, resets_in_block, free_segments,
             blocks_started[0], blocks_started[1], blocks_started[2], blocks_started[3],
             blocks_completed[0], blocks_completed[1], blocks_completed[2], blocks_completed[3],
             rows_written, limit_words);
    for (int size = 0; size < 4; size++) begin
      if (blocks_completed[size] < minimum_blocks) begin
        fail($sformatf("engine_row: %0d blocks of %0d x %0d completed, fewer than %0d",
                       blocks_completed[size], 4 << size, 4 << size, minimum_blocks));
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
