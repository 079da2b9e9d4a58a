// Streams each round's coefficients to the lanes in reverse diagonal scan, one scan pair per cycle.
// A walker reads the four column words of one sub-block after another (Y, Cb and Cr side by side) into
// two sub-block buffers, alternating, and a drain broadcasts the eight beats of each buffer in turn.
// Every column of a buffer is tracked on its own, so the drain starts a sub-block as soon as the
// columns of its first beat have landed and the walker refills a column as soon as its last beat has left.
// Each column word of the store, each queue entry and each group of beat registers has a clock gate of
// its own, so that these registers need no hold path.
module ccp_coef_select
  import ccp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             round_valid,
  output logic                             round_ready,
  input  logic [1:0]                       round_size,
  input  logic [RING_W-1:0]                round_base,
  input  logic                             round_need_cb,
  input  logic                             round_need_cr,
  input  logic                             round_last,
  input  logic [15:0]                      round_lambda,
  input  logic [LANES-1:0][LANE_CFG_W-1:0] round_lanes,
  input  logic                             round_coded,

  output logic                             coef_re,
  output logic                             coef_need_cb,
  output logic                             coef_need_cr,
  output logic [RING_W-1:0]                coef_raddr,
  input  logic                             coef_read_grant,
  input  logic [5:0][63:0]                 coef_rdata,
  output logic                             coef_release,
  output logic [9:0]                       coef_release_words,

  output logic                             beat_valid,
  output logic                             beat_first,
  output logic                             beat_last,
  output logic                             beat_sb_first,
  output logic                             beat_sb_last,
  output logic [1:0][15:0]                 beat_y,
  output logic [1:0][15:0]                 beat_cb,
  output logic [1:0][15:0]                 beat_cr,
  output logic [1:0]                       beat_size,
  output logic [15:0]                      beat_lambda,
  output logic [LANES-1:0][LANE_CFG_W-1:0] beat_lanes,
  output logic                             beat_coded
);

  // diagonal scan of a 4x4 sub-block: scan position to column x and row y
  localparam logic [15:0][1:0] SCAN_X = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2,
                                         2'd1, 2'd0, 2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0};
  localparam logic [15:0][1:0] SCAN_Y = {2'd3, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
                                         2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd0};

  // columns a beat reads, and columns whose last beat it is
  function automatic logic [3:0] beat_columns(input int beat);
    beat_columns = '0;
    beat_columns[SCAN_X[15-2*beat]] = 1'b1;
    beat_columns[SCAN_X[14-2*beat]] = 1'b1;
  endfunction

  function automatic logic [3:0] last_columns(input int beat);
    last_columns = beat_columns(beat);
    for (int later = beat + 1; later < 8; later++) begin
      last_columns = last_columns & ~beat_columns(later);
    end
  endfunction

  // round queue: the walker starts entries, the drain frees them at the round's first beat
  logic [1:0]              queue_write;
  logic [1:0]              queue_walk;
  logic [1:0]              queue_drain;
  logic [1:0]              queue_count_next;
  logic [1:0]              queue_size       [2];
  logic [RING_W-1:2]       queue_base       [2];
  logic [RING_W-1:2]       queue_first_addr [2];
  logic                    queue_need_cb    [2];
  logic                    queue_need_cr    [2];
  logic                    queue_last       [2];
  logic [15:0]             queue_lambda     [2];
  logic [LANES-1:0][LANE_CFG_W-1:0] queue_lanes [2];
  logic                    queue_coded      [2];

  logic                    accept;
  logic [RING_W-1:0]       accept_first_addr;
  logic [1:0]              queue_clk;

  // walker
  logic                    walk_busy;
  logic [1:0]              walk_size;
  logic [RING_W-1:2]       walk_base;
  logic                    walk_last;
  logic                    walk_first_sb;
  logic [2:0]              walk_x;
  logic [2:0]              walk_y;
  logic [1:0]              walk_col;
  logic                    walk_buffer;
  logic [2:0]              step_limit;
  logic [3:0]              step_diagonal;
  logic [2:0]              next_x;
  logic [2:0]              next_y;
  logic [RING_W-1:0]       next_sb_addr;

  logic                    pending;
  logic                    source_queue;
  logic [1:0]              source_size;
  logic [RING_W-1:2]       source_base;
  logic [RING_W-1:0]       source_first_addr;
  logic                    source_need_cb;
  logic                    source_need_cr;
  logic                    source_last;
  logic                    read_done;
  logic                    at_last_col;
  logic                    at_last_sb;
  logic                    step_col;
  logic                    step_sb;
  logic                    end_round;
  logic                    start_round;
  logic                    start_buffer;

  // column state of both buffers
  logic [1:0][3:0]         held;
  logic [1:0][3:0]         landed;
  logic [1:0][3:0]         releasing;
  logic [1:0][3:0]         free;
  logic [1:0]              sb_round_first;
  logic [1:0]              sb_round_last;

  // read data in flight
  logic                    land1_valid;
  logic                    land1_buffer;
  logic [1:0]              land1_col;
  logic                    land1_half;
  logic                    land1_need_cb;
  logic                    land1_need_cr;
  logic                    land2_valid;
  logic                    land2_buffer;
  logic [1:0]              land2_col;
  logic                    land2_half;
  logic                    land2_need_cb;
  logic                    land2_need_cr;

  // sub-block buffers: [buffer][column][component]
  logic [63:0]             store [2][4][3];
  logic [2:0]              land2_need;
  logic [1:0][3:0][2:0]    store_write;
  logic [1:0][3:0][2:0]    store_clk;

  // drain
  logic                    drain_buffer;
  logic [2:0]              drain_beat;
  logic [3:0]              drain_need;
  logic [3:0]              drain_release;
  logic                    drain_load;
  logic                    drain_round_first;
  logic [2:0][1:0][15:0]   drain_pair;
  logic                    beat_clk;
  logic                    round_clk;

  // round queue
  assign accept = round_valid & round_ready;
  assign queue_count_next = queue_write - queue_drain + {1'b0, accept} - {1'b0, drain_round_first};

  always_comb begin
    case (round_size)
      2'd0: accept_first_addr = round_base + 9'd3;
      2'd1: accept_first_addr = round_base + 9'd15;
      2'd2: accept_first_addr = round_base + 9'd63;
      default: accept_first_addr = round_base + 9'd255;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_walk <= '0;
      queue_drain <= '0;
      round_ready <= 1'b0;
    end else begin
      queue_write <= queue_write + {1'b0, accept};
      queue_walk <= queue_walk + {1'b0, start_round};
      queue_drain <= queue_drain + {1'b0, drain_round_first};
      round_ready <= queue_count_next < 2'd2;
    end
  end

  // Queue entries. The clock gate of an entry opens for exactly the edges that write it.
  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic [1:0]                       size;
    logic [RING_W-1:2]                base;
    logic [RING_W-1:2]                first_addr;
    logic                             need_cb;
    logic                             need_cr;
    logic                             last;
    logic [15:0]                      lambda;
    logic [LANES-1:0][LANE_CFG_W-1:0] lanes;

    ccp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (accept & (queue_write[0] == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      size <= round_size;
      base <= round_base[RING_W-1:2];
      first_addr <= accept_first_addr[RING_W-1:2];
      need_cb <= round_need_cb;
      need_cr <= round_need_cr;
      last <= round_last;
      lambda <= round_lambda;
      lanes <= round_lanes;
    end

    assign queue_size[entry] = size;
    assign queue_base[entry] = base;
    assign queue_first_addr[entry] = first_addr;
    assign queue_need_cb[entry] = need_cb;
    assign queue_need_cr[entry] = need_cr;
    assign queue_last[entry] = last;
    assign queue_lambda[entry] = lambda;
    assign queue_lanes[entry] = lanes;
  end

  // the round's coded flag, queued and sent like its lane settings
  always_ff @(posedge clk) begin
    if (accept) begin
      queue_coded[queue_write[0]] <= round_coded;
    end
    if (drain_round_first) begin
      beat_coded <= queue_coded[queue_drain[0]];
    end
  end

  // next round for the walker, straight from the port when the queue holds none
  assign source_queue = queue_walk != queue_write;
  assign pending = source_queue | accept;
  assign source_size = source_queue ? queue_size[queue_walk[0]] : round_size;
  assign source_base = source_queue ? queue_base[queue_walk[0]] : round_base[RING_W-1:2];
  assign source_first_addr = source_queue ? {queue_first_addr[queue_walk[0]], 2'd3} : accept_first_addr;
  assign source_need_cb = source_queue ? queue_need_cb[queue_walk[0]] : round_need_cb;
  assign source_need_cr = source_queue ? queue_need_cr[queue_walk[0]] : round_need_cr;
  assign source_last = source_queue ? queue_last[queue_walk[0]] : round_last;

  // walker steps: column 3 down to 0, then the next sub-block, then the next round
  assign read_done = coef_re & coef_read_grant;
  assign at_last_col = walk_col == 2'd0;
  assign at_last_sb = (walk_x == 3'd0) & (walk_y == 3'd0);
  assign step_col = read_done & ~at_last_col;
  assign step_sb = read_done & at_last_col & ~at_last_sb;
  assign end_round = read_done & at_last_col & at_last_sb;
  assign start_round = pending & (~walk_busy | end_round);
  assign start_buffer = walk_busy ? ~walk_buffer : walk_buffer;

  // a read stays presented until it is granted
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b0;
      walk_buffer <= 1'b0;
      coef_re <= 1'b0;
    end else if (start_round) begin
      walk_busy <= 1'b1;
      walk_buffer <= start_buffer;
      coef_re <= free[start_buffer][3];
    end else if (end_round) begin
      walk_busy <= 1'b0;
      walk_buffer <= ~walk_buffer;
      coef_re <= 1'b0;
    end else if (step_sb) begin
      walk_buffer <= ~walk_buffer;
      coef_re <= free[~walk_buffer][3];
    end else if (step_col) begin
      coef_re <= free[walk_buffer][walk_col-2'd1];
    end else if (walk_busy && !coef_re) begin
      coef_re <= free[walk_buffer][walk_col];
    end
  end

  always_ff @(posedge clk) begin
    if (start_round) begin
      walk_size <= source_size;
      walk_base <= source_base;
      walk_last <= source_last;
      coef_need_cb <= source_need_cb;
      coef_need_cr <= source_need_cr;
      walk_first_sb <= 1'b1;
      walk_x <= 3'((1 << source_size) - 1);
      walk_y <= 3'((1 << source_size) - 1);
      walk_col <= 2'd3;
      coef_raddr <= source_first_addr;
    end else if (step_sb) begin
      walk_first_sb <= 1'b0;
      walk_x <= next_x;
      walk_y <= next_y;
      walk_col <= 2'd3;
      coef_raddr <= next_sb_addr;
    end else if (step_col) begin
      walk_col <= walk_col - 2'd1;
      coef_raddr <= coef_raddr - (RING_W'(1) << walk_size);
    end
  end

  // Next sub-block of the reverse diagonal scan and its first address, one stage each. Both are ready
  // three cycles after a move, before the four reads of a sub-block can end.
  assign step_limit = 3'((1 << walk_size) - 1);
  assign step_diagonal = {1'b0, walk_x} + {1'b0, walk_y} - 4'd1;

  always_ff @(posedge clk) begin
    if (walk_x != 3'd0 && walk_y != step_limit) begin
      next_x <= walk_x - 3'd1;
      next_y <= walk_y + 3'd1;
    end else if (step_diagonal >= {1'b0, step_limit}) begin
      next_x <= step_limit;
      next_y <= 3'(step_diagonal - {1'b0, step_limit});
    end else begin
      next_x <= step_diagonal[2:0];
      next_y <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    case (walk_size)
      2'd0: next_sb_addr <= {walk_base, 2'd0} + 9'd3;
      2'd1: next_sb_addr <= {walk_base, 2'd0} + {5'd0, next_x[0], 2'd3, next_y[0]};
      2'd2: next_sb_addr <= {walk_base, 2'd0} + {3'd0, next_x[1:0], 2'd3, next_y[1:0]};
      default: next_sb_addr <= {walk_base, 2'd0} + {1'd0, next_x, 2'd3, next_y};
    endcase
  end

  // ring words go back after the last read of a block
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_release <= 1'b0;
    end else begin
      coef_release <= end_round & walk_last;
    end
  end

  always_ff @(posedge clk) begin
    coef_release_words <= 10'd4 << (2 * walk_size);
  end

  // column ownership: held from the read until the drain's last beat on it, landed once written
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      releasing[buffer] = {4{drain_load & (drain_buffer == buffer[0])}} & drain_release;
    end
    free = ~held | releasing;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      landed <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int col = 0; col < 4; col++) begin
          if (releasing[buffer][col]) begin
            held[buffer][col] <= 1'b0;
            landed[buffer][col] <= 1'b0;
          end
          if (read_done && walk_buffer == buffer[0] && walk_col == 2'(col)) begin
            held[buffer][col] <= 1'b1;
          end
          if (land2_valid && land2_buffer == buffer[0] && land2_col == 2'(col)) begin
            landed[buffer][col] <= 1'b1;
          end
        end
      end
    end
  end

  // Round marks of a buffer. The first-beat mark is written with column 3 and the last-beat mark with
  // column 0, each after the previous sub-block's drain has passed the beat that reads it.
  always_ff @(posedge clk) begin
    if (read_done && walk_col == 2'd3) begin
      sb_round_first[walk_buffer] <= walk_first_sb;
    end
    if (read_done && walk_col == 2'd0) begin
      sb_round_last[walk_buffer] <= at_last_sb;
    end
  end

  // read pipeline, matching the two cycles to captured read data
  always_ff @(posedge clk) begin
    if (reset) begin
      land1_valid <= 1'b0;
      land2_valid <= 1'b0;
    end else begin
      land1_valid <= read_done;
      land2_valid <= land1_valid;
    end
  end

  always_ff @(posedge clk) begin
    land1_buffer <= walk_buffer;
    land1_col <= walk_col;
    land1_half <= coef_raddr[RING_W-1];
    land1_need_cb <= coef_need_cb;
    land1_need_cr <= coef_need_cr;
    land2_buffer <= land1_buffer;
    land2_col <= land1_col;
    land2_half <= land1_half;
    land2_need_cb <= land1_need_cb;
    land2_need_cr <= land1_need_cr;
  end

  // sub-block store, only components that were read
  assign land2_need = {land2_need_cr, land2_need_cb, 1'b1};

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int col = 0; col < 4; col++) begin
        for (int comp = 0; comp < 3; comp++) begin
          store_write[buffer][col][comp] = land2_valid & (land2_buffer == buffer[0]) & (land2_col == 2'(col)) &
                                           land2_need[comp];
        end
      end
    end
  end

  // In scan shift every gate is open and these registers take new data at each edge, where the
  // released hold path kept them. Their contents after shift are undefined in the netlist either way.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar col = 0; col < 4; col++) begin : g_col
      for (genvar comp = 0; comp < 3; comp++) begin : g_comp
        ccp_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (store_write[buffer][col][comp]),
          .test_enable (scan_en),
          .gated_clk   (store_clk[buffer][col][comp])
        );

        logic [63:0] word;

        always_ff @(posedge store_clk[buffer][col][comp]) begin
          word <= land2_half ? coef_rdata[comp+3] : coef_rdata[comp];
        end

        assign store[buffer][col][comp] = word;
      end
    end
  end

  // drain: a beat leaves once the columns it reads have landed
  always_comb begin
    drain_need = '0;
    drain_release = '0;
    for (int beat = 0; beat < 8; beat++) begin
      if (drain_beat == 3'(beat)) begin
        drain_need = beat_columns(beat);
        drain_release = last_columns(beat);
      end
    end
  end

  assign drain_load = &(landed[drain_buffer] | ~drain_need);
  assign drain_round_first = drain_load & (drain_beat == 3'd0) & sb_round_first[drain_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_buffer <= 1'b0;
      drain_beat <= '0;
    end else if (drain_load) begin
      drain_beat <= drain_beat + 3'd1;
      if (drain_beat == 3'd7) begin
        drain_buffer <= ~drain_buffer;
      end
    end
  end

  // scan pair of the current beat, [0] the higher scan position
  always_comb begin
    drain_pair = '0;
    for (int beat = 0; beat < 8; beat++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int comp = 0; comp < 3; comp++) begin
          drain_pair[comp][pair] = drain_pair[comp][pair] |
            ({16{drain_beat == 3'(beat)}} &
             store[drain_buffer][SCAN_X[15-2*beat-pair]][comp][16*SCAN_Y[15-2*beat-pair] +: 16]);
        end
      end
    end
  end

  // broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_sb_first <= 1'b0;
      beat_sb_last <= 1'b0;
    end else begin
      beat_valid <= drain_load;
      beat_first <= drain_round_first;
      beat_last <= drain_load & (drain_beat == 3'd7) & sb_round_last[drain_buffer];
      beat_sb_first <= drain_load & (drain_beat == 3'd0);
      beat_sb_last <= drain_load & (drain_beat == 3'd7);
    end
  end

  ccp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_y <= drain_pair[0];
    beat_cb <= drain_pair[1];
    beat_cr <= drain_pair[2];
  end

  ccp_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (drain_round_first),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    beat_size <= queue_size[queue_drain[0]];
    beat_lambda <= queue_lambda[queue_drain[0]];
    beat_lanes <= queue_lanes[queue_drain[0]];
  end

  // Ring bases are whole numbers of four-word sub-block columns, since every block size is, so the
  // queue and the walker keep no low bits of them.
  round_base_aligned: assert property (@(posedge clk) disable iff (reset)
    round_valid |-> round_base[1:0] == 2'd0);

endmodule
