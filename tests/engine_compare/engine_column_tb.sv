// Random comparison of the rewritten second transform pass with the released one at the unit's ports

module engine_column_tb;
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
  logic [1:0]             tr_full = '0;
  logic [1:0][1:0]        tr_size = '0;
  logic [1:0][1:0]        tr_comp = '0;
  logic [1:0][SLOT_W-1:0] tr_slot = '0;
  logic [1:0][63:0]       tr_rdata = '0;
  logic                   coef_release = 1'b0;
  logic [9:0]             coef_release_words = '0;

  always #0.5 clk = ~clk;

  // outputs of both units
  logic [1:0]             released_tr_release, derived_tr_release;
  logic [1:0]             released_tr_re, derived_tr_re;
  logic [7:0]             released_tr_raddr, derived_tr_raddr;
  logic                   released_coef_we, derived_coef_we;
  logic [1:0]             released_coef_wcomp, derived_coef_wcomp;
  logic [RING_W-1:0]      released_coef_waddr, derived_coef_waddr;
  logic [63:0]            released_coef_wdata, derived_coef_wdata;
  logic                   released_blk_start, derived_blk_start;
  logic [SLOT_W-1:0]      released_blk_slot, derived_blk_slot;
  logic [RING_W-1:0]      released_blk_coef_base, derived_blk_coef_base;
  logic                   released_comp_done, derived_comp_done;
  logic [SLOT_W-1:0]      released_done_slot, derived_done_slot;
  logic [1:0]             released_done_comp, derived_done_comp;

  released_ccp_column_transform released (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .tr_full            (tr_full),
    .tr_size            (tr_size),
    .tr_comp            (tr_comp),
    .tr_slot            (tr_slot),
    .tr_release         (released_tr_release),
    .tr_re              (released_tr_re),
    .tr_raddr           (released_tr_raddr),
    .tr_rdata           (tr_rdata),
    .coef_we            (released_coef_we),
    .coef_wcomp         (released_coef_wcomp),
    .coef_waddr         (released_coef_waddr),
    .coef_wdata         (released_coef_wdata),
    .coef_release       (coef_release),
    .coef_release_words (coef_release_words),
    .blk_start          (released_blk_start),
    .blk_slot           (released_blk_slot),
    .blk_coef_base      (released_blk_coef_base),
    .comp_done          (released_comp_done),
    .done_slot          (released_done_slot),
    .done_comp          (released_done_comp)
  );

  ccp_column_transform derived (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .tr_full            (tr_full),
    .tr_size            (tr_size),
    .tr_comp            (tr_comp),
    .tr_slot            (tr_slot),
    .tr_release         (derived_tr_release),
    .tr_re              (derived_tr_re),
    .tr_raddr           (derived_tr_raddr),
    .tr_rdata           (tr_rdata),
    .coef_we            (derived_coef_we),
    .coef_wcomp         (derived_coef_wcomp),
    .coef_waddr         (derived_coef_waddr),
    .coef_wdata         (derived_coef_wdata),
    .coef_release       (coef_release),
    .coef_release_words (coef_release_words),
    .blk_start          (derived_blk_start),
    .blk_slot           (derived_blk_slot),
    .blk_coef_base      (derived_blk_coef_base),
    .comp_done          (derived_comp_done),
    .done_slot          (derived_done_slot),
    .done_comp          (derived_done_comp)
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
      $display("engine_column: first mismatch on %s in cycle %0d: released %s, derived %s",
               name, cycle, released_value, derived_value);
    end
    fail($sformatf("engine_column: mismatch on %s", name));
  endfunction

`define ENGINE_COMPARE(port) \
  comparisons++; \
  if (released_``port !== derived_``port) \
    mismatch(`"port`", $sformatf("%h", released_``port), $sformatf("%h", derived_``port));

  task automatic compare_outputs();
    `ENGINE_COMPARE(tr_release)
    `ENGINE_COMPARE(tr_re)
    `ENGINE_COMPARE(tr_raddr)
    `ENGINE_COMPARE(coef_we)
    `ENGINE_COMPARE(coef_wcomp)
    `ENGINE_COMPARE(coef_waddr)
    `ENGINE_COMPARE(coef_wdata)
    `ENGINE_COMPARE(blk_start)
    `ENGINE_COMPARE(blk_slot)
    `ENGINE_COMPARE(blk_coef_base)
    `ENGINE_COMPARE(comp_done)
    `ENGINE_COMPARE(done_slot)
    `ENGINE_COMPARE(done_comp)
  endtask

`undef ENGINE_COMPARE

  // Segments run from one reset to the next. Most follow the row pass's and the coefficient
  // select's handshakes, the rest drive every input at random, because the rewrite claims equal
  // ports for any input sequence and not only for legal ones.
  bit segment_free = 1'b0;
  int reset_left = 0;

  // run figures
  int resets = 0;
  int resets_in_block = 0;
  int free_segments = 0;
  int blocks_started [4] = '{default: 0};
  int blocks_completed [4] = '{default: 0};
  int words_written = 0;
  int limit_words = 0;

  // The row pass as the producer: components 0, 1 and 2 of each block into the two transpose
  // buffers in turn. A buffer's size, component and slot are set when its first row starts and
  // its full flag when its last row is written; a release clears the flag one cycle later, as
  // the row pass's register does.
  typedef enum {BUFFER_FREE, BUFFER_FILLING, BUFFER_FULL, BUFFER_RELEASING} buffer_state_t;

  buffer_state_t buffer_state [2];
  int            fill_left [2];
  bit            producer_target;
  int            producer_gap;
  logic [1:0]    producer_comp;
  logic [1:0]    producer_size;
  logic [SLOT_W-1:0] producer_slot;

  // the coefficient select as the consumer: each block's words are released some time after
  // its last component is written
  int sizes_open [$];
  int releases_due [$];
  int release_left;

  function automatic int component_gap();
    if (one_in(2)) return 0;
    if (one_in(20)) return random_range(1, 2000);
    return random_range(1, 30);
  endfunction

  function automatic int fill_time(logic [1:0] size);
    if (one_in(2)) return random_range(0, 8);
    return random_range(0, 16 << (2 * size));
  endfunction

  function automatic int release_delay();
    if (one_in(10)) return random_range(0, 3000);
    if (one_in(3)) return random_range(0, 300);
    return random_range(0, 16);
  endfunction

  task automatic producer_restart();
    buffer_state = '{default: BUFFER_FREE};
    fill_left = '{default: 0};
    producer_target = 1'b0;
    producer_gap = component_gap();
    producer_comp = 2'd0;
    producer_size = 2'(random32());
    producer_slot = SLOT_W'(random32());
    sizes_open.delete();
    releases_due.delete();
    release_left = release_delay();
  endtask

  // One transpose word of four 16-bit row results. Some words take only the ends of the range,
  // which drives the butterflies and the final clip to their limits.
  // Stretches of one extreme value in every lane, so that whole rows and columns reach the
  // final clip.
  logic [63:0] held_word;
  int          held_left = 0;

  function automatic logic [63:0] transpose_word();
    logic [63:0] word;
    bit          extremes;

    if (held_left > 0) begin
      held_left--;
      return held_word;
    end
    if (one_in(2000)) begin
      held_word = {4{one_in(2) ? 16'h7fff : 16'h8000}};
      held_left = random_range(8, 1200);
    end
    extremes = one_in(8);
    for (int lane = 0; lane < 4; lane++) begin
      if (extremes) begin
        case (random32() % 4)
          0: word[16 * lane +: 16] = 16'h7fff;
          1: word[16 * lane +: 16] = 16'h8000;
          2: word[16 * lane +: 16] = 16'h8001;
          default: word[16 * lane +: 16] = 16'h0000;
        endcase
      end else if (one_in(4)) begin
        word[16 * lane +: 16] = 16'(random_range(-256, 256));
      end else begin
        word[16 * lane +: 16] = 16'(random32());
      end
    end
    return word;
  endfunction

  // ports as the row pass and the coefficient select drive them
  task automatic drive_protocol();
    for (int target = 0; target < 2; target++) begin
      tr_rdata[target] = transpose_word();
    end
    coef_release = 1'b0;
    coef_release_words = 10'(random32());

    if (reset) begin
      tr_full = 2'b00;
      producer_restart();
      return;
    end

    // transpose buffers
    for (int target = 0; target < 2; target++) begin
      case (buffer_state[target])
        BUFFER_RELEASING: begin
          tr_full[target] = 1'b0;
          buffer_state[target] = BUFFER_FREE;
        end
        BUFFER_FULL: begin
          if (released_tr_release[target]) buffer_state[target] = BUFFER_RELEASING;
        end
        BUFFER_FILLING: begin
          if (fill_left[target] == 0) begin
            tr_full[target] = 1'b1;
            buffer_state[target] = BUFFER_FULL;
          end else begin
            fill_left[target]--;
          end
        end
        default: ;
      endcase
    end

    // The row pass fills one component at a time, so the next starts when the previous is full.
    if (buffer_state[producer_target] == BUFFER_FREE && buffer_state[!producer_target] != BUFFER_FILLING) begin
      if (producer_gap > 0) begin
        producer_gap--;
      end else begin
        tr_size[producer_target] = producer_size;
        tr_comp[producer_target] = producer_comp;
        tr_slot[producer_target] = producer_slot;
        fill_left[producer_target] = fill_time(producer_size);
        buffer_state[producer_target] = BUFFER_FILLING;
        producer_target = !producer_target;
        producer_gap = component_gap();
        if (producer_comp == 2'd2) begin
          producer_comp = 2'd0;
          producer_size = 2'(random32());
          producer_slot = SLOT_W'(random32());
        end else begin
          producer_comp++;
        end
      end
    end

    // coefficient ring releases, one block at a time
    if (releases_due.size() > 0) begin
      if (release_left == 0) begin
        coef_release = 1'b1;
        coef_release_words = 10'd4 << (2 * releases_due.pop_front());
        release_left = release_delay();
      end else begin
        release_left--;
      end
    end
  endtask

  // every input at random
  task automatic drive_free();
    for (int target = 0; target < 2; target++) begin
      tr_rdata[target] = one_in(2) ? transpose_word() : {random32(), random32()};
      if (one_in(16)) tr_size[target] = 2'(random32());
      if (one_in(16)) tr_comp[target] = 2'(random32());
      if (one_in(16)) tr_slot[target] = SLOT_W'(random32());
    end
    if (one_in(4)) tr_full = one_in(2) ? 2'b11 : 2'(random32());
    coef_release = one_in(4);
    coef_release_words = one_in(8) ? 10'(random32()) : 10'd4 << (2 * (random32() % 4));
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
      resets_in_block += sizes_open.size() > 0 || released.component_open || released.read_active
                       || released.compute_valid;
    end
  endtask

  // Blocks by size. A block's size is the reference's when it starts, and the blocks of a
  // segment that follows the handshakes complete in the order they start.
  task automatic count_blocks();
    if (released_blk_start) begin
      blocks_started[released.component_size]++;
      if (!segment_free) sizes_open.push_back(released.component_size);
    end
    if (!segment_free && !reset && released_comp_done && released_done_comp == 2'd2
        && sizes_open.size() > 0) begin
      int size;

      size = sizes_open.pop_front();
      blocks_completed[size]++;
      releases_due.push_back(size);
    end
    if (released_coef_we) begin
      words_written++;
      for (int lane = 0; lane < 4; lane++) begin
        limit_words += released_coef_wdata[16 * lane +: 16] inside {16'h7fff, 16'h8000};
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
    producer_restart();
    reset_left = 3;
    resets = 1;

    // watchdog, twice the run's clock cycles
    fork
      begin
        #(2.0 * (cycles + 100));
        fail("engine_column: watchdog, run not finished");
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

    $display("engine_column summary: seed %0d, %0d cycles, %0d comparisons, %0d resets (%0d in a block), %0d free segments, blocks started by size 4/8/16/32: %0d/%0d/%0d/%0d, completed: %0d/%0d/%0d/%0d, %0d coefficient writes, %0d results at the 16-bit limits",
             seed, cycles, comparisons, resets, resets_in_block, free_segments,
             blocks_started[0], blocks_started[1], blocks_started[2], blocks_started[3],
             blocks_completed[0], blocks_completed[1], blocks_completed[2], blocks_completed[3],
             words_written, limit_words);
    for (int size = 0; size < 4; size++) begin
      if (blocks_completed[size] < minimum_blocks) begin
        fail($sformatf("engine_column: %0d blocks of %0d x %0d completed, fewer than %0d",
                       blocks_completed[size], 4 << size, 4 << size, minimum_blocks));
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
