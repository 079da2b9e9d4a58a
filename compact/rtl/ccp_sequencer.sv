// Keeps the books of the blocks in flight and schedules their candidate rounds. Every block holds one
// of 16 slots, taken in order at allocation and freed in order once its last round has gone to the
// coefficient select. The slot table holds only what ingest and the fit write. Ring bases and
// transformed components follow from the blocks' order, because both rings are filled block after
// block and the column engine finishes Y, Cb and Cr of one block before the next.
module ccp_sequencer
  import ccp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             neighbours_off,
  input  logic                             ccp_off,
  output logic [4:0]                       blocks_in_flight,

  output logic                             slot_available,
  input  logic                             slot_alloc,
  input  logic [1:0]                       alloc_size,
  input  logic [6:0]                       alloc_qp_cb,
  input  logic [6:0]                       alloc_qp_cr,
  input  logic [15:0]                      alloc_lambda,
  input  logic [15:0]                      alloc_tag,
  input  logic [RING_W-1:0]                alloc_res_base,
  input  logic                             block_ingested,

  input  logic                             fit_done,
  input  logic [3:0]                       fit_w_cb,
  input  logic [3:0]                       fit_w_cr,

  output logic                             row_blk_valid,
  input  logic                             row_blk_take,
  output logic [SLOT_W-1:0]                row_blk_slot,
  output logic [1:0]                       row_blk_size,
  output logic [RING_W-1:0]                row_blk_base,

  input  logic                             col_blk_start,
  input  logic [SLOT_W-1:0]                col_blk_slot,
  input  logic [RING_W-1:0]                col_blk_coef_base,
  input  logic                             col_comp_done,
  input  logic [SLOT_W-1:0]                col_done_slot,
  input  logic [1:0]                       col_done_comp,

  output logic                             round_valid,
  input  logic                             round_ready,
  output logic [1:0]                       round_size,
  output logic [RING_W-1:0]                round_base,
  output logic                             round_need_cb,
  output logic                             round_need_cr,
  output logic                             round_last,
  output logic [15:0]                      round_lambda,
  output logic [LANES-1:0][LANE_CFG_W-1:0] round_lanes,
  output logic                             round_coded,

  output logic                             decide_push,
  output logic [15:0]                      decide_tag,
  output logic [3:0]                       decide_ncand,
  input  logic                             dec_taken
);

  localparam int MAX_CAND = 8;
  localparam logic [3:0] WEIGHT_ZERO = 4'd4;

  // slot pointers, one wrap bit above the slot index
  logic [SLOT_W:0] alloc_pointer;
  logic [SLOT_W:0] ingested_pointer;
  logic [SLOT_W:0] row_pointer;
  logic [SLOT_W:0] fit_pointer;
  logic [SLOT_W:0] issue_pointer;
  logic [4:0]      in_flight;

  // slot table
  logic [1:0]        table_size     [SLOTS];
  logic [6:0]        table_qp_cb    [SLOTS];
  logic [6:0]        table_qp_cr    [SLOTS];
  logic [15:0]       table_lambda   [SLOTS];
  logic [15:0]       table_tag      [SLOTS];
  logic [3:0]        table_w_cb     [SLOTS];
  logic [3:0]        table_w_cr     [SLOTS];

  // ring bases of the blocks at the row and issue pointers, in words of four
  logic [RING_W-1:2] row_base;
  logic [1:0]        row_base_size;
  logic [RING_W-1:2] head_base;
  logic              head_moved;

  // next component the column engine finishes
  logic [SLOT_W:0]   done_pointer;
  logic [1:0]        done_comp;

  // block at the issue pointer
  logic              head_fitted;
  logic [1:0]        head_size;
  logic [6:0]        head_qp_cb;
  logic [6:0]        head_qp_cr;
  logic [15:0]       head_lambda;
  logic [15:0]       head_tag;
  logic [3:0]        head_w_cb;
  logic [3:0]        head_w_cr;
  logic              head_luma_zero;
  logic [3:0]        list_w_cb;
  logic [3:0]        list_w_cr;
  logic              list_neighbours_off;

  // candidate list of the head block, shifted down by LANES at every round
  logic                         list_valid;
  logic                         started;
  logic [MAX_CAND-1:0]          list_comp;
  logic [MAX_CAND-1:0][3:0]     list_widx;
  logic [3:0]                   list_remaining;
  logic                         list_coded;
  logic [2:0]                   list_next_cand;
  logic [1:0]                   reserved;

  logic [MAX_CAND-1:0]          built_comp;
  logic [MAX_CAND-1:0][3:0]     built_widx;
  logic [3:0]                   built_count;

  logic                         alloc_event;
  logic                         free_event;
  logic                         row_take_event;
  logic [SLOT_W:0]              row_pointer_next;
  logic [SLOT_W:0]              ingested_pointer_next;
  logic [4:0]                   in_flight_next;
  logic [SLOT_W-1:0]            issue_slot;
  logic [2:0]                   head_done;
  logic [LANES-1:0]             lane_active;
  logic                         need_cb;
  logic                         need_cr;
  logic                         final_round;
  logic                         issue;

  assign alloc_event = slot_alloc;
  assign free_event = round_valid & round_ready & round_last;
  assign row_take_event = row_blk_take & row_blk_valid;
  assign issue_slot = issue_pointer[SLOT_W-1:0];

  // pointers and in-flight count
  assign row_pointer_next = row_pointer + {{SLOT_W{1'b0}}, row_take_event};
  assign ingested_pointer_next = ingested_pointer + {{SLOT_W{1'b0}}, block_ingested};
  assign in_flight_next = in_flight + {4'd0, alloc_event} - {4'd0, free_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      ingested_pointer <= '0;
      row_pointer <= '0;
      fit_pointer <= '0;
      in_flight <= '0;
      slot_available <= 1'b0;
      row_blk_valid <= 1'b0;
    end else begin
      alloc_pointer <= alloc_pointer + {{SLOT_W{1'b0}}, alloc_event};
      ingested_pointer <= ingested_pointer_next;
      row_pointer <= row_pointer_next;
      fit_pointer <= fit_pointer + {{SLOT_W{1'b0}}, fit_done};
      in_flight <= in_flight_next;
      slot_available <= in_flight_next < 5'(SLOTS);
      row_blk_valid <= row_pointer_next != ingested_pointer_next;
    end
  end

  assign blocks_in_flight = in_flight;

  // Row engine offer. The base adder reads its own copy of the size, so that row_blk_size, which
  // times the row engine's read address, drives the same load as released.
  always_ff @(posedge clk) begin
    row_blk_slot <= row_pointer_next[SLOT_W-1:0];
    row_blk_size <= table_size[row_pointer_next[SLOT_W-1:0]];
    row_base_size <= table_size[row_pointer_next[SLOT_W-1:0]];
  end

  // Each block starts where the one before it ends, in the residual ring as in the coefficient ring.
  always_ff @(posedge clk) begin
    if (reset) begin
      row_base <= '0;
    end else if (row_take_event) begin
      row_base <= row_base + (7'd1 << (2 * row_base_size));
    end
  end

  assign row_blk_base = {row_base, 2'd0};

  // slot fields
  always_ff @(posedge clk) begin
    if (alloc_event) begin
      table_size[alloc_pointer[SLOT_W-1:0]] <= alloc_size;
      table_qp_cb[alloc_pointer[SLOT_W-1:0]] <= alloc_qp_cb;
      table_qp_cr[alloc_pointer[SLOT_W-1:0]] <= alloc_qp_cr;
      table_lambda[alloc_pointer[SLOT_W-1:0]] <= alloc_lambda;
      table_tag[alloc_pointer[SLOT_W-1:0]] <= alloc_tag;
    end
    if (fit_done) begin
      table_w_cb[fit_pointer[SLOT_W-1:0]] <= fit_w_cb;
      table_w_cr[fit_pointer[SLOT_W-1:0]] <= fit_w_cr;
    end
  end

  // transformed components, in block order
  always_ff @(posedge clk) begin
    if (reset) begin
      done_pointer <= '0;
      done_comp <= 2'd0;
    end else if (col_comp_done) begin
      if (done_comp == 2'd2) begin
        done_pointer <= done_pointer + 1'b1;
        done_comp <= 2'd0;
      end else begin
        done_comp <= done_comp + 2'd1;
      end
    end
  end

  // Head fields are copied from the table every cycle. The copy lags the table by one cycle, so the
  // fitted flag is cleared in the cycle the issue pointer moves and the list waits one more cycle.
  always_ff @(posedge clk) begin
    head_size <= table_size[issue_slot];
    head_qp_cb <= table_qp_cb[issue_slot];
    head_qp_cr <= table_qp_cr[issue_slot];
    head_lambda <= table_lambda[issue_slot];
    head_tag <= table_tag[issue_slot];
    head_w_cb <= {table_w_cb[issue_slot][3] & ~table_w_cb[issue_slot][2], table_w_cb[issue_slot][2:0]};
    head_luma_zero <= table_w_cb[issue_slot][3] & table_w_cb[issue_slot][2];
    head_w_cr <= table_w_cr[issue_slot];
  end

  // done flags, with this cycle's announcement folded in to save a cycle of latency
  always_comb begin
    for (int comp = 0; comp < 3; comp++) begin
      head_done[comp] = (done_pointer != issue_pointer) |
                        (done_comp > 2'(comp)) |
                        (col_comp_done & (col_done_slot == issue_slot) & (col_done_comp == 2'(comp)));
    end
  end

  // The head copy takes the Cb weight code 12 of a block without luma energy apart into weight
  // zero and head_luma_zero.

  // CCP_OFF builds the list of a fitted weight of zero with no neighbours, which is weight zero
  // alone for each component.
  assign list_w_cb = ccp_off ? WEIGHT_ZERO : head_w_cb;
  assign list_w_cr = ccp_off ? WEIGHT_ZERO : head_w_cr;
  assign list_neighbours_off = neighbours_off | ccp_off;

  // candidate list of the head block
  ccp_sequencer_candidates u_candidates (
    .w_cb           (list_w_cb),
    .w_cr           (list_w_cr),
    .neighbours_off (list_neighbours_off),
    .cand_comp      (built_comp),
    .cand_widx      (built_widx),
    .cand_count     (built_count)
  );

  // round to issue next
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = 4'(lane) < list_remaining;
    end
    need_cb = |(lane_active & ~list_comp[LANES-1:0]);
    need_cr = |(lane_active & list_comp[LANES-1:0]);
    final_round = list_remaining <= 4'(LANES);
  end

  assign issue = list_valid &
                 (~round_valid | round_ready) &
                 head_done[0] &
                 head_done[1] &
                 (~need_cr | head_done[2]) &
                 (started | (reserved < 2'(OUT_DEPTH)));

  // The head's base moves on in the cycle after its last round, in which head_size still holds the
  // size of that block. This keeps the issue condition off the adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_moved <= 1'b0;
      head_base <= '0;
    end else begin
      head_moved <= issue & final_round;
      if (head_moved) begin
        head_base <= head_base + (7'd1 << (2 * head_size));
      end
    end
  end

  // issue pointer, list and reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pointer <= '0;
      head_fitted <= 1'b0;
      list_valid <= 1'b0;
      started <= 1'b0;
      reserved <= '0;
    end else begin
      if (issue && final_round) begin
        issue_pointer <= issue_pointer + 1'b1;
        head_fitted <= 1'b0;
        list_valid <= 1'b0;
        started <= 1'b0;
      end else begin
        head_fitted <= fit_pointer != issue_pointer;
        if (!started) begin
          list_valid <= head_fitted;
        end
        if (issue) begin
          started <= 1'b1;
        end
      end
      reserved <= reserved + {1'b0, issue & ~started} - {1'b0, dec_taken};
    end
  end

  // The list follows the fitted weights and the control bits until the first round leaves, which
  // is when NEIGHBOURS_OFF and CCP_OFF count for the block.
  always_ff @(posedge clk) begin
    if (!started && !issue) begin
      list_comp <= built_comp;
      list_widx <= built_widx;
      list_remaining <= built_count;
      list_next_cand <= '0;
    end else if (issue) begin
      for (int index = 0; index < MAX_CAND; index++) begin
        if (index + LANES < MAX_CAND) begin
          list_comp[index] <= list_comp[index+LANES];
          list_widx[index] <= list_widx[index+LANES];
        end
      end
      list_remaining <= final_round ? 4'd0 : list_remaining - 4'(LANES);
      list_next_cand <= list_next_cand + 3'(LANES);
    end
  end

  // The candidates' syntax elements are coded only with CCP enabled and some luma energy. The
  // condition is fixed with the list and goes out with every round of the block.
  always_ff @(posedge clk) begin
    if (!started && !issue) begin
      list_coded <= ~ccp_off & ~head_luma_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      round_coded <= list_coded;
    end
  end

  // round descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else if (issue) begin
      round_valid <= 1'b1;
    end else if (round_ready) begin
      round_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      round_size <= head_size;
      round_base <= {head_base, 2'd0};
      round_need_cb <= need_cb;
      round_need_cr <= need_cr;
      round_last <= final_round;
      round_lambda <= head_lambda;
      // lanes past the end of the list go out as all zeros
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_active[lane]) begin
          round_lanes[lane] <= {1'b1,
                                list_comp[lane],
                                list_widx[lane],
                                list_next_cand + 3'(lane),
                                list_comp[lane] ? head_qp_cr : head_qp_cb};
        end else begin
          round_lanes[lane] <= '0;
        end
      end
    end
  end

  // decision announcement with the first round
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_push <= 1'b0;
    end else begin
      decide_push <= issue & ~started;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !started) begin
      decide_tag <= head_tag;
      decide_ncand <= list_remaining;
    end
  end

  // Ring bases and done flags are not kept per slot, so the order that they follow from is checked on
  // the neighbours' ports. These registers only serve the assertions, and synthesis removes them.
  logic [RING_W-1:0] alloc_base_expected;
  logic [RING_W-1:0] column_base_expected;
  logic [SLOT_W-1:0] column_slot_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_base_expected <= '0;
      column_base_expected <= '0;
      column_slot_expected <= '0;
    end else begin
      if (slot_alloc) begin
        alloc_base_expected <= alloc_res_base + (RING_W'(4) << (2 * alloc_size));
      end
      if (col_blk_start) begin
        column_base_expected <= col_blk_coef_base + (RING_W'(4) << (2 * table_size[col_blk_slot]));
        column_slot_expected <= col_blk_slot + 1'b1;
      end
    end
  end

  residual_bases_packed: assert property (@(posedge clk) disable iff (reset)
    slot_alloc |-> alloc_res_base == alloc_base_expected);

  coefficient_bases_packed: assert property (@(posedge clk) disable iff (reset)
    col_blk_start |-> col_blk_slot == column_slot_expected && col_blk_coef_base == column_base_expected);

  components_done_in_order: assert property (@(posedge clk) disable iff (reset)
    col_comp_done |-> col_done_slot == done_pointer[SLOT_W-1:0] && col_done_comp == done_comp);

endmodule
