// First transform pass. Rows of each component (Y, Cb, Cr) are read from the residual rings,
// butterflied into even and odd halves and multiplied out two coefficients per cycle (a whole
// 4-point row per cycle), and every four results go to a transpose word. The even half is split
// again when the row is loaded, into sums for the rows 0 mod 4 and differences for the rows
// 2 mod 4, so an even row takes eight products. A row is launched only when its last word will
// arrive as the dot products finish the previous row, so reads and arithmetic overlap.
module ccp_row_transform
  import ccp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   blk_valid,
  output logic                   blk_take,
  input  logic [SLOT_W-1:0]      blk_slot,
  input  logic [1:0]             blk_size,
  input  logic [RING_W-1:0]      blk_base,

  output logic                   res_re,
  output logic [1:0]             res_rcomp,
  output logic [RING_W-1:0]      res_raddr,
  input  logic [5:0][63:0]       res_rdata,
  output logic                   res_release,
  output logic [9:0]             res_release_words,

  output logic [1:0]             tr_we,
  output logic [7:0]             tr_waddr,
  output logic [63:0]            tr_wdata,
  output logic [1:0]             tr_full,
  output logic [1:0][1:0]        tr_size,
  output logic [1:0][1:0]        tr_comp,
  output logic [1:0][SLOT_W-1:0] tr_slot,
  input  logic [1:0]             tr_release
);

  // block in progress
  logic              block_open;
  logic [1:0]        block_size;
  logic [SLOT_W-1:0] block_slot;
  logic [RING_W-1:0] block_base;
  logic [1:0]        comp;
  logic [4:0]        row;
  logic              target;
  logic              next_target;
  logic [1:0]        claimed;

  // next row to launch
  logic              candidate_valid;
  logic [1:0]        candidate_size;
  logic [RING_W-1:0] candidate_base;
  logic              candidate_new_block;
  logic              candidate_target;
  logic [3:0]        candidate_words;
  logic              candidate_row_last;
  logic [1:0]        transpose_free;
  logic              read_idle;
  logic [5:0]        compute_left;
  logic              launch;

  // read issue
  logic [2:0]        read_word;
  logic              read_word_last;
  logic [1:0]        read_size;
  logic [4:0]        read_row;
  logic              read_target;
  logic              read_row_last;
  logic              read_release;

  assign transpose_free = ~claimed | tr_release;
  assign read_idle = ~res_re | read_word_last;

  always_comb begin
    candidate_new_block = ~block_open;
    candidate_size = block_open ? block_size : blk_size;
    candidate_base = block_open ? block_base : blk_base;
    candidate_target = (block_open && row != 5'd0) ? target : next_target;
    candidate_valid = block_open ? (row != 5'd0 || transpose_free[next_target])
                                 : (blk_valid && transpose_free[next_target]);
    candidate_words = 4'd1 << candidate_size;
    candidate_row_last = row == 5'((4 << candidate_size) - 1);
  end

  assign launch = candidate_valid && read_idle && compute_left <= 6'd2 + 6'(candidate_words);

  // components, rows and transpose ownership
  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      block_size <= 2'd0;
      block_slot <= '0;
      block_base <= '0;
      comp <= 2'd0;
      row <= 5'd0;
      target <= 1'b0;
      next_target <= 1'b0;
      claimed <= 2'b00;
      blk_take <= 1'b0;
      tr_size <= '0;
      tr_comp <= '0;
      tr_slot <= '0;
    end else begin
      blk_take <= launch && candidate_new_block;
      for (int t = 0; t < 2; t++) begin
        if (tr_release[t]) begin
          claimed[t] <= 1'b0;
        end
      end

      if (launch) begin
        if (candidate_new_block) begin
          block_open <= 1'b1;
          block_size <= blk_size;
          block_slot <= blk_slot;
          block_base <= blk_base;
        end
        if (row == 5'd0) begin
          target <= next_target;
          next_target <= ~next_target;
          claimed[next_target] <= 1'b1;
          tr_size[next_target] <= candidate_size;
          tr_comp[next_target] <= comp;
          tr_slot[next_target] <= candidate_new_block ? blk_slot : block_slot;
        end
        if (candidate_row_last) begin
          row <= 5'd0;
          comp <= (comp == 2'd2) ? 2'd0 : comp + 2'd1;
          if (comp == 2'd2) begin
            block_open <= 1'b0;
          end
        end else begin
          row <= row + 5'd1;
        end
      end
    end
  end

  // residual reads, one row at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      res_re <= 1'b0;
      read_word_last <= 1'b0;
      res_release <= 1'b0;
      compute_left <= 6'd0;
    end else begin
      res_release <= 1'b0;
      if (launch) begin
        res_re <= 1'b1;
        read_word_last <= candidate_words == 4'd1;
        res_release <= candidate_words == 4'd1 && candidate_row_last && comp == 2'd2;
        compute_left <= 6'(candidate_words) + ((candidate_size == 2'd0) ? 6'd1 : 6'(2 << candidate_size)) + 6'd1;
      end else begin
        if (read_word_last) begin
          res_re <= 1'b0;
        end
        read_word_last <= read_word + 3'd2 == 3'(1 << read_size);
        res_release <= res_re && !read_word_last && read_release && read_word + 3'd2 == 3'(1 << read_size);
        if (compute_left != 6'd0) begin
          compute_left <= compute_left - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_word <= 3'd0;
      read_size <= candidate_size;
      read_row <= row;
      read_target <= candidate_target;
      read_row_last <= candidate_row_last;
      read_release <= candidate_row_last && comp == 2'd2;
      res_rcomp <= comp;
      res_raddr <= candidate_base + (RING_W'(row) << candidate_size);
      res_release_words <= 10'd4 << (2 * candidate_size);
    end else begin
      read_word <= read_word + 3'd1;
      res_raddr <= res_raddr + RING_W'(1);
    end
  end

  // read data arrival, two cycles after the read
  logic       fetch_valid;
  logic       fetch_last;
  logic [2:0] fetch_word;
  logic [1:0] fetch_size;
  logic [4:0] fetch_row;
  logic       fetch_target;
  logic       fetch_row_last;
  logic [5:0] fetch_select;
  logic       arrive_valid;
  logic       arrive_last;
  logic [2:0] arrive_word;
  logic [1:0] arrive_size;
  logic [4:0] arrive_row;
  logic       arrive_target;
  logic       arrive_row_last;
  logic [5:0] arrive_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid <= res_re;
      arrive_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= read_word_last;
    fetch_word <= read_word;
    fetch_size <= read_size;
    fetch_row <= read_row;
    fetch_target <= read_target;
    fetch_row_last <= read_row_last;
    fetch_select <= 6'b1 << (res_raddr[8] ? 3'd3 + {1'b0, res_rcomp} : {1'b0, res_rcomp});
    arrive_last <= fetch_last;
    arrive_word <= fetch_word;
    arrive_size <= fetch_size;
    arrive_row <= fetch_row;
    arrive_target <= fetch_target;
    arrive_row_last <= fetch_row_last;
    arrive_select <= fetch_select;
  end

  // compute control, one output pair per cycle
  logic       compute_valid;
  logic [3:0] compute_pair;
  logic [1:0] compute_size;
  logic [4:0] compute_row;
  logic       compute_target;
  logic       compute_row_last;
  logic       compute_pair_last;
  logic       load;
  logic [1:0] select_size;
  logic [3:0] select_pair;

  assign load = arrive_valid && arrive_last;
  assign compute_pair_last = compute_pair == ((compute_size == 2'd0) ? 4'd0 : 4'((2 << compute_size) - 1));
  assign select_size = load ? arrive_size : compute_size;
  assign select_pair = (load || compute_pair_last) ? 4'd0 : compute_pair + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= load || (compute_valid && !compute_pair_last);
    end
  end

  always_ff @(posedge clk) begin
    compute_pair <= select_pair;
    compute_size <= select_size;
    if (load) begin
      compute_row <= arrive_row;
      compute_target <= arrive_target;
      compute_row_last <= arrive_row_last;
    end
  end

  // pipeline tags down to the transpose write
  logic       stage_valid;
  logic       stage_write;
  logic       stage_high;
  logic       stage_whole;
  logic       stage_last;
  logic       stage_target;
  logic [7:0] stage_address;
  logic       write_last;
  logic       write_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      tr_we <= 2'b00;
      write_last <= 1'b0;
    end else begin
      stage_valid <= compute_valid;
      tr_we[0] <= stage_valid && stage_write && !stage_target;
      tr_we[1] <= stage_valid && stage_write && stage_target;
      write_last <= stage_valid && stage_write && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= compute_size == 2'd0 || compute_pair[0];
    stage_high <= compute_pair[0];
    stage_whole <= compute_size == 2'd0;
    stage_last <= compute_row_last && compute_pair_last;
    stage_target <= compute_target;
    stage_address <= (8'(compute_row) << compute_size) | 8'(compute_pair[3:1]);
    tr_waddr <= stage_address;
    write_target <= stage_target;
  end

  // transpose full flags
  always_ff @(posedge clk) begin
    if (reset) begin
      tr_full <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (tr_release[t]) begin
          tr_full[t] <= 1'b0;
        end else if (write_last && write_target == t[0]) begin
          tr_full[t] <= 1'b1;
        end
      end
    end
  end

  // datapath clock
  logic gated_clk;

  ccp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (arrive_valid | compute_valid | stage_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // row buffer and butterflies
  logic [31:0][12:0]      row_buffer;
  logic [31:0][12:0]      merged;
  logic [63:0]            arrive_data;
  logic [3:0][12:0]       arrive_samples;
  logic [7:0][14:0]       even_sum_next;
  logic [7:0][14:0]       even_difference_next;
  logic [15:0][13:0]      odd_next;
  logic [7:0][14:0]       even_sum_operand;
  logic [7:0][14:0]       even_difference_operand;
  logic [15:0][13:0]      odd_operand;

  // one-hot select of the macro that was read
  always_comb begin
    arrive_data = '0;
    for (int macro = 0; macro < 6; macro++) begin
      arrive_data = arrive_data | (res_rdata[macro] & {64{arrive_select[macro]}});
    end
    for (int lane = 0; lane < 4; lane++) begin
      arrive_samples[lane] = arrive_data[16 * lane +: 13];
    end
    for (int index = 0; index < 32; index++) begin
      merged[index] = (arrive_word == 3'(index / 4)) ? arrive_samples[index % 4] : row_buffer[index];
    end
  end

  // odd half
  always_comb begin
    for (int tap = 0; tap < 16; tap++) begin
      logic signed [13:0] first;
      logic signed [13:0] mirror;
      logic               used;

      first = 14'($signed(merged[tap]));
      case (arrive_size)
        2'd0: begin
          first = 14'($signed(merged[tap % 4]));
          mirror = 14'($signed(merged[3 - tap % 4]));
          used = tap == 0 || tap == 1 || tap == 4 || tap == 5;
        end
        2'd1: begin
          mirror = 14'($signed(merged[(7 - tap) & 31]));
          used = tap < 4;
        end
        2'd2: begin
          mirror = 14'($signed(merged[(15 - tap) & 31]));
          used = tap < 8;
        end
        default: begin
          mirror = 14'($signed(merged[31 - tap]));
          used = 1'b1;
        end
      endcase
      odd_next[tap] = used ? first - mirror : 14'd0;
    end
  end

  // Even half split again: tap n takes x[n] + x[N-1-n] and x[N/2-1-n] + x[N/2+n], for n below
  // N/4. At N = 4 the sums hold the plain even half on taps 0, 1, 4 and 5.
  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      logic signed [14:0] first;
      logic signed [14:0] mirror;
      logic signed [14:0] inner;
      logic signed [14:0] inner_mirror;
      logic               used;

      case (arrive_size)
        2'd0: begin
          first = 15'($signed(merged[tap % 4]));
          mirror = 15'($signed(merged[3 - tap % 4]));
          inner = '0;
          inner_mirror = '0;
          used = tap == 0 || tap == 1 || tap == 4 || tap == 5;
        end
        2'd1: begin
          first = 15'($signed(merged[tap]));
          mirror = 15'($signed(merged[(7 - tap) & 31]));
          inner = 15'($signed(merged[(3 - tap) & 31]));
          inner_mirror = 15'($signed(merged[(4 + tap) & 31]));
          used = tap < 2;
        end
        2'd2: begin
          first = 15'($signed(merged[tap]));
          mirror = 15'($signed(merged[(15 - tap) & 31]));
          inner = 15'($signed(merged[(7 - tap) & 31]));
          inner_mirror = 15'($signed(merged[(8 + tap) & 31]));
          used = tap < 4;
        end
        default: begin
          first = 15'($signed(merged[tap]));
          mirror = 15'($signed(merged[31 - tap]));
          inner = 15'($signed(merged[15 - tap]));
          inner_mirror = 15'($signed(merged[16 + tap]));
          used = 1'b1;
        end
      endcase
      even_sum_next[tap] = used ? first + mirror + inner + inner_mirror : 15'd0;
      even_difference_next[tap] = used ? first + mirror - inner - inner_mirror : 15'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrive_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        row_buffer[4 * arrive_word + 3'(lane)] <= arrive_samples[lane];
      end
    end
    if (load) begin
      even_sum_operand <= even_sum_next;
      even_difference_operand <= even_difference_next;
      odd_operand <= odd_next;
    end
  end

  // The differences serve the odd pairs from N = 8 up. The choice is made in the select cycle,
  // so the product stage sees a plain two-way mux.
  logic             difference_select;
  logic [7:0][14:0] even_operand;

  always_ff @(posedge gated_clk) begin
    difference_select <= select_size != 2'd0 && select_pair[0];
  end

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      even_operand[tap] = difference_select ? even_difference_operand[tap] : even_sum_operand[tap];
    end
  end

  // even and odd dot products
  logic [1:0][15:0] even_result;
  logic [1:0][15:0] odd_result;

  ccp_dct_even_product #(
    .DATA_W     (15),
    .SHIFT_BASE (5)
  ) u_even (
    .clk         (gated_clk),
    .select_size (select_size),
    .select_pair (select_pair),
    .operand     (even_operand),
    .result      (even_result)
  );

  ccp_dct_dot_product #(
    .DATA_W     (14),
    .SHIFT_BASE (5),
    .ODD        (1'b1)
  ) u_odd (
    .clk         (gated_clk),
    .select_size (select_size),
    .select_pair (select_pair),
    .operand     (odd_operand),
    .result      (odd_result)
  );

  // gather four results into a transpose word
  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      if (stage_whole) begin
        tr_wdata <= {odd_result[1], even_result[1], odd_result[0], even_result[0]};
      end else if (stage_high) begin
        tr_wdata[63:32] <= {odd_result[0], even_result[0]};
      end else begin
        tr_wdata[31:0] <= {odd_result[0], even_result[0]};
      end
    end
  end

endmodule
