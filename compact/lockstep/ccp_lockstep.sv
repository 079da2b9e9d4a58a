// Lockstep of the compact derivative against the released RTL, with the ports of the released top.
// The derivative drives the ports and the released RTL runs beside it on the same inputs. Every
// rising clk edge compares the values of the cycle that ends there, in four states, on the output
// ports and on the output ports of the sequencer and the coefficient select, and every rising rclk
// edge the output ports again. Both designs keep a record of each CONTROL write, the round it lands
// in and the next list fixed after it, and the first difference of either kind fails the run.

`ifndef LOCKSTEP_BENCH
`define LOCKSTEP_BENCH ccp_tb
`endif

// one record of CONTROL writes, kept from one design's sequencer and coefficient select ports
module lockstep_landing (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         control_ack,
  input  logic                         control_we,
  input  logic [7:0]                   control_addr,
  input  logic                         ccp_off,
  input  logic                         round_valid,
  input  logic                         round_ready,
  input  logic                         round_last,
  input  logic                         round_coded,
  input  logic                         decide_push,
  input  logic [15:0]                  decide_tag,
  input  logic [3:0]                   decide_ncand,
  input  logic                         beat_first,
  input  logic                         beat_last
);

  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam int MAX_ROUNDS = 4;

  typedef struct {
    int     block;
    int     round;
  } round_t;

  typedef struct {
    int     index;
    longint cycle;
    bit     old_value;
    bit     value;
    bit     during_round;
    round_t position;
  } write_t;

  longint cycle = 0;
  logic   ack_before = 1'b0;
  logic   valid_before = 1'b0;
  logic   ready_before = 1'b0;
  logic   ccp_off_history [2];

  // schedule
  int     blocks = 0;
  int     block_rounds = 0;
  int     most_block_rounds = 0;
  round_t issued [$];
  round_t broadcast;
  bit     broadcasting = 1'b0;

  // writes and their landings
  write_t pending [$];
  string  records [$];
  int     writes = 0;
  int     changed_writes = 0;
  int     landed_in_round [MAX_ROUNDS];
  int     landed_between = 0;
  int     taken_by_list = 0;
  int     cleared_by_reset = 0;
  int     open_at_end = 0;

  function automatic string position_text(write_t write);
    if (write.during_round)
      return $sformatf("round %0d of block %0d", write.position.round, write.position.block);
    return "no round";
  endfunction

  // A write gives two records: where it lands, at once, and what follows it, once that is known.
  function automatic void resolve(write_t write, string outcome);
    records.push_back($sformatf("write %0d: %s", write.index, outcome));
  endfunction

  // The values seen at an edge are those of the cycle that ends there, so what they show was
  // registered at the edge before.
  always @(posedge clk) begin
    longint event_edge;
    longint fix_edge;
    bit issue;
    write_t write;
    write_t still_open [$];

    cycle = cycle + 1;
    event_edge = cycle - 1;
    issue = round_valid === 1'b1 && (valid_before !== 1'b1 || ready_before === 1'b1);

    if (reset === 1'b1) begin
      foreach (pending[i]) begin
        resolve(pending[i], $sformatf("cleared by the reset at clk cycle %0d", cycle));
        cleared_by_reset = cleared_by_reset + 1;
      end
      pending.delete();
      issued.delete();
      broadcasting = 1'b0;
      block_rounds = 0;
    end else begin
      // A list is loaded for the last time at the edge before its first round issues, from the
      // register as it stood before that edge.
      if (issue) begin
        if (decide_push === 1'b1) begin
          blocks = blocks + 1;
          block_rounds = 0;
          fix_edge = event_edge - 1;
          still_open.delete();
          foreach (pending[i]) begin
            if (pending[i].cycle <= fix_edge - 1) begin
              resolve(pending[i], $sformatf("next list that of block %0d (tag %h, %0d candidates, coded %b), fixed at clk cycle %0d with CCP_OFF %0d",
                                            blocks, decide_tag, decide_ncand, round_coded, fix_edge,
                                            ccp_off_history[1]));
              taken_by_list = taken_by_list + 1;
            end else begin
              still_open.push_back(pending[i]);
            end
          end
          pending = still_open;
        end
        issued.push_back('{block: blocks, round: block_rounds});
        block_rounds = block_rounds + 1;
        if (block_rounds > most_block_rounds) most_block_rounds = block_rounds;
      end

      if (beat_first === 1'b1) begin
        if (issued.size() == 0) begin
          $error("lockstep: a round was broadcast that the sequencer never issued (clk cycle %0d)", cycle);
        end else begin
          broadcast = issued.pop_front();
          broadcasting = 1'b1;
        end
      end

      if (control_ack === 1'b1 && ack_before !== 1'b1 && control_we === 1'b1 && control_addr === ADDR_CONTROL) begin
        writes = writes + 1;
        write.index = writes;
        write.cycle = event_edge;
        write.old_value = ccp_off_history[0];
        write.value = ccp_off;
        write.during_round = broadcasting;
        write.position = broadcast;
        if (write.value != write.old_value) changed_writes = changed_writes + 1;
        if (!broadcasting) landed_between = landed_between + 1;
        else if (broadcast.round < MAX_ROUNDS) landed_in_round[broadcast.round] = landed_in_round[broadcast.round] + 1;
        pending.push_back(write);
        records.push_back($sformatf("write %0d at clk cycle %0d, CCP_OFF %0d to %0d, in %s", write.index, write.cycle,
                                    write.old_value, write.value, position_text(write)));
      end

      if (beat_last === 1'b1) broadcasting = 1'b0;
    end

    ack_before = control_ack;
    valid_before = round_valid;
    ready_before = round_ready;
    ccp_off_history[1] = ccp_off_history[0];
    ccp_off_history[0] = ccp_off;
  end

  function automatic string landing_summary();
    string text;
    text = $sformatf("%0d CONTROL writes (%0d change CCP_OFF), landed in", writes, changed_writes);
    for (int round = 0; round < most_block_rounds && round < MAX_ROUNDS; round++)
      text = {text, $sformatf(" round %0d: %0d,", round, landed_in_round[round])};
    return {text, $sformatf(" no round: %0d; followed by a list %0d, by a reset %0d, by neither %0d",
                            landed_between, taken_by_list, cleared_by_reset, open_at_end)};
  endfunction

  function automatic void close_pending();
    foreach (pending[i]) resolve(pending[i], "no list fixed before the end");
    open_at_end = open_at_end + pending.size();
    pending.delete();
  endfunction

endmodule

module ccp #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  input  logic        lu_valid,
  output logic        lu_ready,
  input  logic [25:0] lu_data,
  input  logic [15:0] lu_tag,

  input  logic        ch_valid,
  output logic        ch_ready,
  input  logic [51:0] ch_data,
  input  logic [31:0] ch_desc,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,

  input  logic        rp_req,
  output logic        rp_ack,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // released outputs
  logic        released_lu_ready;
  logic        released_ch_ready;
  logic        released_dec_valid;
  logic [63:0] released_dec_data;
  logic        released_rp_ack;
  logic [31:0] released_rp_rdata;
  logic [15:0] released_scan_out;

  derived_ccp #(
    .LANES (LANES)
  ) derived (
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

  released_ccp #(
    .LANES (LANES)
  ) released (
    .clk       (clk),
    .rst_n     (rst_n),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .lu_valid  (lu_valid),
    .lu_ready  (released_lu_ready),
    .lu_data   (lu_data),
    .lu_tag    (lu_tag),
    .ch_valid  (ch_valid),
    .ch_ready  (released_ch_ready),
    .ch_data   (ch_data),
    .ch_desc   (ch_desc),
    .dec_valid (released_dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (released_dec_data),
    .rp_req    (rp_req),
    .rp_ack    (released_rp_ack),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_rdata  (released_rp_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (released_scan_out)
  );

  // comparison state
  bit     armed = 1'b0;
  bit     mismatched = 1'b0;
  longint cycles = 0;
  longint rclk_edges = 0;
  longint comparisons = 0;
  string  differing [$];
  string  first_values;

  // A data output is compared only while its qualifier is 1, because its consumer ignores it
  // otherwise and a trimmed unit need not hold it. Every qualifier is compared on its own first.
  `define LOCKSTEP_COMPARE(signal, qualifier) \
    if ((qualifier) === 1'b1) begin \
      comparisons = comparisons + 1; \
      if (derived.signal !== released.signal) begin \
        if (differing.size() == 0) \
          first_values = $sformatf("derived %h, released %h", derived.signal, released.signal); \
        differing.push_back(`"signal`"); \
      end \
    end

  `define LOCKSTEP_PORT(signal) \
    comparisons = comparisons + 1; \
    if (signal !== released_``signal) begin \
      if (differing.size() == 0) first_values = $sformatf("derived %h, released %h", signal, released_``signal); \
      differing.push_back(`"signal`"); \
    end

  localparam int SEQUENCER_OUTPUTS = 18;
  localparam int SELECT_OUTPUTS = 19;
  localparam int INGEST_OUTPUTS = 19;
  localparam int PORT_OUTPUTS = 7;

  task automatic compare_sequencer();
    `LOCKSTEP_COMPARE(u_sequencer.blocks_in_flight, 1'b1)
    `LOCKSTEP_COMPARE(u_sequencer.slot_available, 1'b1)
    `LOCKSTEP_COMPARE(u_sequencer.row_blk_valid, 1'b1)
    `LOCKSTEP_COMPARE(u_sequencer.row_blk_slot, derived.u_sequencer.row_blk_valid)
    `LOCKSTEP_COMPARE(u_sequencer.row_blk_size, derived.u_sequencer.row_blk_valid)
    `LOCKSTEP_COMPARE(u_sequencer.row_blk_base, derived.u_sequencer.row_blk_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_valid, 1'b1)
    `LOCKSTEP_COMPARE(u_sequencer.round_size, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_base, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_need_cb, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_need_cr, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_last, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_lambda, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_lanes, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.round_coded, derived.u_sequencer.round_valid)
    `LOCKSTEP_COMPARE(u_sequencer.decide_push, 1'b1)
    `LOCKSTEP_COMPARE(u_sequencer.decide_tag, derived.u_sequencer.decide_push)
    `LOCKSTEP_COMPARE(u_sequencer.decide_ncand, derived.u_sequencer.decide_push)
  endtask

  task automatic compare_ingest();
    `LOCKSTEP_COMPARE(u_ingest.lu_ready, 1'b1)
    `LOCKSTEP_COMPARE(u_ingest.ch_ready, 1'b1)
    `LOCKSTEP_COMPARE(u_ingest.slot_alloc, 1'b1)
    `LOCKSTEP_COMPARE(u_ingest.alloc_size, derived.u_ingest.slot_alloc)
    `LOCKSTEP_COMPARE(u_ingest.alloc_qp_cb, derived.u_ingest.slot_alloc)
    `LOCKSTEP_COMPARE(u_ingest.alloc_qp_cr, derived.u_ingest.slot_alloc)
    `LOCKSTEP_COMPARE(u_ingest.alloc_lambda, derived.u_ingest.slot_alloc)
    `LOCKSTEP_COMPARE(u_ingest.alloc_tag, derived.u_ingest.slot_alloc)
    `LOCKSTEP_COMPARE(u_ingest.alloc_res_base, derived.u_ingest.slot_alloc)
    `LOCKSTEP_COMPARE(u_ingest.block_ingested, 1'b1)
    `LOCKSTEP_COMPARE(u_ingest.res_we, 1'b1)
    `LOCKSTEP_COMPARE(u_ingest.res_waddr, derived.u_ingest.res_we)
    `LOCKSTEP_COMPARE(u_ingest.res_wdata, derived.u_ingest.res_we)
    `LOCKSTEP_COMPARE(u_ingest.fit_valid, 1'b1)
    `LOCKSTEP_COMPARE(u_ingest.fit_y, derived.u_ingest.fit_valid)
    `LOCKSTEP_COMPARE(u_ingest.fit_cb, derived.u_ingest.fit_valid)
    `LOCKSTEP_COMPARE(u_ingest.fit_cr, derived.u_ingest.fit_valid)
    `LOCKSTEP_COMPARE(u_ingest.fit_first, derived.u_ingest.fit_valid)
    `LOCKSTEP_COMPARE(u_ingest.fit_last, derived.u_ingest.fit_valid)
  endtask

  task automatic compare_select();
    `LOCKSTEP_COMPARE(u_select.round_ready, 1'b1)
    `LOCKSTEP_COMPARE(u_select.coef_re, 1'b1)
    `LOCKSTEP_COMPARE(u_select.coef_need_cb, derived.u_select.coef_re)
    `LOCKSTEP_COMPARE(u_select.coef_need_cr, derived.u_select.coef_re)
    `LOCKSTEP_COMPARE(u_select.coef_raddr, derived.u_select.coef_re)
    `LOCKSTEP_COMPARE(u_select.coef_release, 1'b1)
    `LOCKSTEP_COMPARE(u_select.coef_release_words, derived.u_select.coef_release)
    `LOCKSTEP_COMPARE(u_select.beat_valid, 1'b1)
    `LOCKSTEP_COMPARE(u_select.beat_first, 1'b1)
    `LOCKSTEP_COMPARE(u_select.beat_last, 1'b1)
    `LOCKSTEP_COMPARE(u_select.beat_sb_first, 1'b1)
    `LOCKSTEP_COMPARE(u_select.beat_sb_last, 1'b1)
    `LOCKSTEP_COMPARE(u_select.beat_y, derived.u_select.beat_valid)
    `LOCKSTEP_COMPARE(u_select.beat_cb, derived.u_select.beat_valid)
    `LOCKSTEP_COMPARE(u_select.beat_cr, derived.u_select.beat_valid)
    `LOCKSTEP_COMPARE(u_select.beat_size, derived.u_select.beat_valid & derived.u_select.beat_first)
    `LOCKSTEP_COMPARE(u_select.beat_lambda, derived.u_select.beat_valid & derived.u_select.beat_first)
    `LOCKSTEP_COMPARE(u_select.beat_lanes, derived.u_select.beat_valid & derived.u_select.beat_first)
    `LOCKSTEP_COMPARE(u_select.beat_coded, derived.u_select.beat_valid & derived.u_select.beat_first)
  endtask

  task automatic compare_ports();
    `LOCKSTEP_PORT(lu_ready)
    `LOCKSTEP_PORT(ch_ready)
    `LOCKSTEP_PORT(dec_valid)
    `LOCKSTEP_PORT(dec_data)
    `LOCKSTEP_PORT(rp_ack)
    `LOCKSTEP_PORT(rp_rdata)
    `LOCKSTEP_PORT(scan_out)
  endtask

  function automatic void fail(string reason);
    if (mismatched) return;
    mismatched = 1'b1;
    $error("lockstep: %s", reason);
    `LOCKSTEP_BENCH.fail({"lockstep: ", reason});
  endfunction

  task automatic report(string clock_name);
    string others;
    if (differing.size() == 0) return;
    others = "";
    for (int i = 1; i < differing.size(); i++) others = {others, i == 1 ? "" : ", ", differing[i]};
    fail($sformatf("first mismatch %s at %0.3f ns (%s edge, clk cycle %0d): %s%s", differing[0], $realtime,
                   clock_name, cycles, first_values, differing.size() > 1 ? {"; also ", others} : ""));
  endtask

  // The bench judges no output before the first clk edge in reset, and neither do we.
  always @(posedge clk) begin
    if (rst_n === 1'b0) armed = 1'b1;
    if (armed && !mismatched) begin
      cycles = cycles + 1;
      differing.delete();
      compare_sequencer();
      compare_select();
      compare_ingest();
      compare_ports();
      report("clk");
    end
  end

  always @(posedge rclk) begin
    if (armed && !mismatched) begin
      rclk_edges = rclk_edges + 1;
      differing.delete();
      compare_ports();
      report("rclk");
    end
  end

  // CONTROL writes in both designs
  `define LOCKSTEP_LANDING(design) \
    lockstep_landing design``_landing ( \
      .clk           (clk), \
      .reset         (design.u_sequencer.reset), \
      .control_ack   (design.u_registers.ack), \
      .control_we    (design.u_registers.we), \
      .control_addr  (design.u_registers.addr), \
      .ccp_off       (design.u_sequencer.ccp_off), \
      .round_valid   (design.u_sequencer.round_valid), \
      .round_ready   (design.u_sequencer.round_ready), \
      .round_last    (design.u_sequencer.round_last), \
      .round_coded   (design.u_sequencer.round_coded), \
      .decide_push   (design.u_sequencer.decide_push), \
      .decide_tag    (design.u_sequencer.decide_tag), \
      .decide_ncand  (design.u_sequencer.decide_ncand), \
      .beat_first    (design.u_select.beat_first), \
      .beat_last     (design.u_select.beat_last) \
    );

  `LOCKSTEP_LANDING(derived)
  `LOCKSTEP_LANDING(released)

  int records_compared = 0;

  function automatic void compare_records();
    string derived_record;
    string released_record;
    while (derived_landing.records.size() > 0 && released_landing.records.size() > 0) begin
      derived_record = derived_landing.records.pop_front();
      released_record = released_landing.records.pop_front();
      records_compared = records_compared + 1;
      $display("lockstep CCP_OFF %s", derived_record);
      if (derived_record != released_record)
        fail($sformatf("CCP_OFF landings differ at %0.3f ns: derived %s; released %s", $realtime, derived_record,
                       released_record));
    end
  endfunction

  always @(negedge clk) compare_records();

  // bounds of the trimmed units, measured on the derivative's ports
  longint slot_allocated [$];
  longint slot_lifetime = 0;
  int     rounds_queued = 0;
  int     decisions_reserved = 0;
  int     block_candidates = 0;
  int     beats_in_round = 0;

  always @(posedge clk) begin
    if (derived.u_sequencer.reset === 1'b1) begin
      slot_allocated.delete();
      rounds_queued = 0;
      decisions_reserved = 0;
    end else begin
      if (derived.u_sequencer.slot_alloc === 1'b1) slot_allocated.push_back(cycles);
      if (derived.u_sequencer.round_valid === 1'b1 && derived.u_sequencer.round_ready === 1'b1) begin
        rounds_queued = rounds_queued + 1;
        if (derived.u_sequencer.round_last === 1'b1 && slot_allocated.size() > 0)
          slot_lifetime = cycles - slot_allocated.pop_front();
      end
      if (derived.u_select.beat_first === 1'b1) rounds_queued = rounds_queued - 1;
      if (derived.u_sequencer.decide_push === 1'b1) begin
        decisions_reserved = decisions_reserved + 1;
        block_candidates = derived.u_sequencer.decide_ncand;
      end
      if (derived.u_sequencer.dec_taken === 1'b1) decisions_reserved = decisions_reserved - 1;
      if (derived.u_select.beat_valid === 1'b1)
        beats_in_round = derived.u_select.beat_first === 1'b1 ? 1 : beats_in_round + 1;
    end
  end

  `include "lockstep_bounds.svh"

  always @(posedge clk) begin
    if (armed && !mismatched) begin
      for (int bound = 0; bound < BOUNDS; bound++) begin
        if (BOUND_LIMIT[bound] >= 0 && bound_largest[bound] > BOUND_LIMIT[bound])
          fail($sformatf("%s reached %0d, over its bound of %0d", BOUND_NAME[bound], bound_largest[bound],
                         BOUND_LIMIT[bound]));
      end
    end
  end

  // one summary line for the run
  final begin
    string test_name;
    string seed;
    string bounds_text;
    compare_records();
    derived_landing.close_pending();
    released_landing.close_pending();
    compare_records();
    if (derived_landing.records.size() != released_landing.records.size())
      fail($sformatf("CCP_OFF landings differ: %0d records left over in the derivative, %0d in the released RTL",
                     derived_landing.records.size(), released_landing.records.size()));
    if (!$value$plusargs("test=%s", test_name)) test_name = "?";
    if (!$value$plusargs("seed=%s", seed)) seed = "1";
    bounds_text = "";
    for (int bound = 0; bound < BOUNDS; bound++)
      bounds_text = {bounds_text, bound == 0 ? "" : ", ", $sformatf("%s %0d", BOUND_NAME[bound], bound_largest[bound]),
                     BOUND_LIMIT[bound] >= 0 ? $sformatf(" of %0d", BOUND_LIMIT[bound]) : ""};
    $display("lockstep summary: test %s seed %s: %s; %0d clk and %0d rclk edges compared, %0d outputs (%0d ports, u_sequencer %0d, u_select %0d, u_ingest %0d), %0d comparisons; CCP_OFF: %s, %0d records alike; largest values: %s",
             test_name, seed, mismatched ? "MISMATCH" : "no mismatch", cycles, rclk_edges,
             PORT_OUTPUTS + SEQUENCER_OUTPUTS + SELECT_OUTPUTS + INGEST_OUTPUTS, PORT_OUTPUTS, SEQUENCER_OUTPUTS,
             SELECT_OUTPUTS, INGEST_OUTPUTS,
             comparisons, derived_landing.landing_summary(), records_compared, bounds_text);
  end

endmodule
