// Second transform pass. Each sweep reads the N words of one transpose group in mirrored row
// order (0, N-1, 1, N-2, ...), so that every second word completes an even and odd pair, and
// keeps the butterflied values of two columns (all four at N = 4) in one of two buffers. The
// even half is split again as it arrives: the first N/4 pairs are stacked, and each later pair
// pops its mirror and leaves a sum and a difference, so an even row takes eight products. The
// dot products work through one buffer while the next sweep fills the other.
module ccp_column_transform
  import ccp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [1:0]             tr_full,
  input  logic [1:0][1:0]        tr_size,
  input  logic [1:0][1:0]        tr_comp,
  input  logic [1:0][SLOT_W-1:0] tr_slot,
  output logic [1:0]             tr_release,
  output logic [1:0]             tr_re,
  output logic [7:0]             tr_raddr,
  input  logic [1:0][63:0]       tr_rdata,

  output logic                   coef_we,
  output logic [1:0]             coef_wcomp,
  output logic [RING_W-1:0]      coef_waddr,
  output logic [63:0]            coef_wdata,
  input  logic                   coef_release,
  input  logic [9:0]             coef_release_words,

  output logic                   blk_start,
  output logic [SLOT_W-1:0]      blk_slot,
  output logic [RING_W-1:0]      blk_coef_base,
  output logic                   comp_done,
  output logic [SLOT_W-1:0]      done_slot,
  output logic [1:0]             done_comp
);

  // component in progress
  logic              current;
  logic              component_open;
  logic [1:0]        component_size;
  logic [1:0]        component_comp;
  logic [SLOT_W-1:0] component_slot;
  logic [RING_W-1:0] component_base;
  logic [RING_W-1:0] block_base;
  logic [2:0]        sweep_group;
  logic              sweep_half;

  // coefficient ring
  logic [RING_W-1:0] write_pointer;
  logic [9:0]        allocated;
  logic [9:0]        block_words;
  logic              space_available;

  // next sweep
  logic              candidate_valid;
  logic              candidate_new_block;
  logic [1:0]        candidate_size;
  logic [1:0]        candidate_comp;
  logic [SLOT_W-1:0] candidate_slot;
  logic [RING_W-1:0] candidate_base;
  logic              candidate_last;
  logic [5:0]        candidate_reads;
  logic              read_active;
  logic              read_idle;
  logic [6:0]        compute_left;
  logic [6:0]        compute_left_before;
  logic              launch;
  logic              launch_buffer;

  assign block_words = 10'd4 << (2 * tr_size[current]);
  assign space_available = {1'b0, allocated} + {1'b0, block_words} <= 11'd512;
  assign read_active = |tr_re;

  always_comb begin
    candidate_new_block = !component_open && tr_comp[current] == 2'd0;
    candidate_size = component_open ? component_size : tr_size[current];
    candidate_comp = component_open ? component_comp : tr_comp[current];
    candidate_slot = component_open ? component_slot : tr_slot[current];
    candidate_base = component_open ? component_base : (candidate_new_block ? write_pointer : block_base);
    candidate_valid = component_open || (tr_full[current] && (!candidate_new_block || space_available));
    candidate_reads = 6'd4 << candidate_size;
    candidate_last = candidate_size == 2'd0
                  || (sweep_half && sweep_group == 3'((1 << candidate_size) - 1));
  end

  assign launch = candidate_valid && read_idle
               && compute_left <= 7'd2 + 7'(candidate_reads)
               && compute_left_before <= 7'd4;

  // components, sweeps and ring allocation
  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 1'b0;
      component_open <= 1'b0;
      component_size <= 2'd0;
      component_comp <= 2'd0;
      component_slot <= '0;
      component_base <= '0;
      block_base <= '0;
      sweep_group <= 3'd0;
      sweep_half <= 1'b0;
      write_pointer <= '0;
      allocated <= 10'd0;
      blk_start <= 1'b0;
      blk_slot <= '0;
      blk_coef_base <= '0;
      launch_buffer <= 1'b0;
    end else begin
      blk_start <= launch && candidate_new_block;
      allocated <= allocated
                 + ((launch && candidate_new_block) ? block_words : 10'd0)
                 - (coef_release ? coef_release_words : 10'd0);

      if (launch) begin
        launch_buffer <= ~launch_buffer;
        if (!component_open) begin
          component_size <= candidate_size;
          component_comp <= candidate_comp;
          component_slot <= candidate_slot;
          component_base <= candidate_base;
        end
        if (candidate_new_block) begin
          block_base <= write_pointer;
          write_pointer <= write_pointer + block_words[RING_W-1:0];
          blk_slot <= candidate_slot;
          blk_coef_base <= write_pointer;
        end
        if (candidate_last) begin
          component_open <= 1'b0;
          current <= ~current;
          sweep_group <= 3'd0;
          sweep_half <= 1'b0;
        end else begin
          component_open <= 1'b1;
          sweep_half <= ~sweep_half;
          if (sweep_half) begin
            sweep_group <= sweep_group + 3'd1;
          end
        end
      end
    end
  end

  // transpose reads in mirrored row order
  logic [4:0]  read_index;
  logic        read_last;
  logic        read_component_last;
  logic [1:0]  read_size;
  logic [2:0]  read_group;
  logic        read_half;
  logic        read_target;
  logic        read_buffer;
  logic [4:0]  next_index;

  assign read_idle = !read_active || read_last;
  assign next_index = launch ? 5'd0 : read_index + 5'd1;

  function automatic logic [7:0] transpose_address(input logic [4:0] index, input logic [1:0] size,
                                                   input logic [2:0] group);
    logic [4:0] row;

    row = index[0] ? ~{1'b0, index[4:1]} : {1'b0, index[4:1]};
    row = row & 5'((4 << size) - 1);
    transpose_address = (8'(row) << size) | 8'(group);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      tr_re <= 2'b00;
      read_last <= 1'b0;
      tr_release <= 2'b00;
      compute_left <= 7'd0;
      compute_left_before <= 7'd0;
    end else begin
      tr_release <= 2'b00;
      if (launch) begin
        tr_re[current] <= 1'b1;
        tr_re[~current] <= 1'b0;
        read_last <= 1'b0;
        compute_left <= 7'(candidate_reads) * 7'd2 + 7'd1;
        compute_left_before <= (compute_left == 7'd0) ? 7'd0 : compute_left - 7'd1;
      end else begin
        if (read_last) begin
          tr_re <= 2'b00;
        end
        read_last <= read_active && !read_last && read_index + 5'd2 == 5'(4 << read_size);
        if (read_active && !read_last && read_component_last && read_index + 5'd2 == 5'(4 << read_size)) begin
          tr_release[read_target] <= 1'b1;
        end
        if (compute_left != 7'd0) begin
          compute_left <= compute_left - 7'd1;
        end
        if (compute_left_before != 7'd0) begin
          compute_left_before <= compute_left_before - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index <= next_index;
    if (launch) begin
      read_component_last <= candidate_last;
      read_size <= candidate_size;
      read_group <= sweep_group;
      read_half <= sweep_half;
      read_target <= current;
      read_buffer <= launch_buffer;
      tr_raddr <= transpose_address(5'd0, candidate_size, sweep_group);
    end else begin
      tr_raddr <= transpose_address(next_index, read_size, read_group);
    end
  end

  // sweep descriptors by buffer, taken over by the dot products when they start
  logic [2:0]        sweep_info_group [2];
  logic              sweep_info_half [2];
  logic [1:0]        sweep_info_comp [2];
  logic [SLOT_W-1:0] sweep_info_slot [2];
  logic [RING_W-1:0] sweep_info_base [2];
  logic              sweep_info_last [2];

  always_ff @(posedge clk) begin
    if (launch) begin
      sweep_info_group[launch_buffer] <= sweep_group;
      sweep_info_half[launch_buffer] <= sweep_half;
      sweep_info_comp[launch_buffer] <= candidate_comp;
      sweep_info_slot[launch_buffer] <= candidate_slot;
      sweep_info_base[launch_buffer] <= candidate_base;
      sweep_info_last[launch_buffer] <= candidate_last;
    end
  end

  // read data arrival, two cycles after the read
  logic       fetch_valid;
  logic [4:0] fetch_index;
  logic       fetch_last;
  logic [1:0] fetch_size;
  logic       fetch_half;
  logic       fetch_target;
  logic       fetch_buffer;
  logic       arrive_valid;
  logic [4:0] arrive_index;
  logic       arrive_last;
  logic [1:0] arrive_size;
  logic       arrive_half;
  logic       arrive_target;
  logic       arrive_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      arrive_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= read_index;
    fetch_last <= read_last;
    fetch_size <= read_size;
    fetch_half <= read_half;
    fetch_target <= read_target;
    fetch_buffer <= read_buffer;
    arrive_index <= fetch_index;
    arrive_last <= fetch_last;
    arrive_size <= fetch_size;
    arrive_half <= fetch_half;
    arrive_target <= fetch_target;
    arrive_buffer <= fetch_buffer;
  end

  // compute control, one output pair per cycle, two columns per sweep (four at N = 4)
  logic              compute_valid;
  logic              compute_buffer;
  logic [1:0]        compute_column;
  logic [3:0]        compute_pair;
  logic [1:0]        compute_size;
  logic [2:0]        compute_group;
  logic              compute_half;
  logic [1:0]        compute_comp;
  logic [SLOT_W-1:0] compute_slot;
  logic [RING_W-1:0] compute_base;
  logic              compute_sweep_last;
  logic              compute_pair_last;
  logic              compute_column_last;
  logic              start;
  logic [1:0]        select_size;
  logic [3:0]        select_pair;
  logic [1:0]        select_column;

  assign start = arrive_valid && arrive_last;
  assign compute_pair_last = compute_pair == ((compute_size == 2'd0) ? 4'd0 : 4'((2 << compute_size) - 1));
  assign compute_column_last = compute_column == ((compute_size == 2'd0) ? 2'd3 : 2'd1);

  always_comb begin
    select_size = compute_size;
    select_pair = compute_pair + 4'd1;
    select_column = compute_column;
    if (start) begin
      select_size = arrive_size;
      select_pair = 4'd0;
      select_column = 2'd0;
    end else if (compute_pair_last) begin
      select_pair = 4'd0;
      select_column = compute_column + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= start || (compute_valid && !(compute_pair_last && compute_column_last));
    end
  end

  // Operand sources of the next product cycle, one-hot by buffer and entry ({buffer, entry}),
  // decoded in the select cycle so that the product stage starts at a flat AND-OR. A tap that
  // the size leaves unused gets no source and reads zero, as in the released engine.
  logic       next_buffer;
  logic       next_entry;
  logic       next_difference;
  logic [1:0] next_source;
  logic [3:0][7:0] even_source;
  logic [3:0] odd_direct;
  logic [3:0] odd_wide;
  logic [3:0] odd_full;
  logic [7:0] odd_small;

  assign next_buffer = start ? arrive_buffer : compute_buffer;
  assign next_entry = (select_size == 2'd0) ? select_column[1] : select_column[0];
  assign next_difference = (select_size == 2'd0) ? select_column[0] : select_pair[0];
  assign next_source = {next_buffer, next_entry};

  always_ff @(posedge clk) begin
    even_source[0] <= 8'b1 << {next_difference, next_source};
    even_source[1] <= select_size[1] ? 8'b1 << {next_difference, next_source} : 8'd0;
    even_source[2] <= (select_size == 2'd0 || select_size == 2'd3) ? 8'b1 << {next_difference, next_source} : 8'd0;
    even_source[3] <= (select_size == 2'd3) ? 8'b1 << {next_difference, next_source} : 8'd0;
    odd_direct <= (select_size != 2'd0) ? 4'b1 << next_source : 4'd0;
    odd_wide <= (select_size[1]) ? 4'b1 << next_source : 4'd0;
    odd_full <= (select_size == 2'd3) ? 4'b1 << next_source : 4'd0;
    odd_small <= (select_size == 2'd0) ? 8'b1 << {next_source, select_column[0]} : 8'd0;
  end

  always_ff @(posedge clk) begin
    compute_size <= select_size;
    compute_pair <= select_pair;
    compute_column <= select_column;
    if (start) begin
      compute_buffer <= arrive_buffer;
      compute_group <= sweep_info_group[arrive_buffer];
      compute_half <= sweep_info_half[arrive_buffer];
      compute_comp <= sweep_info_comp[arrive_buffer];
      compute_slot <= sweep_info_slot[arrive_buffer];
      compute_base <= sweep_info_base[arrive_buffer];
      compute_sweep_last <= sweep_info_last[arrive_buffer];
    end
  end

  // pipeline tags down to the coefficient write
  logic              stage_valid;
  logic              stage_write;
  logic              stage_high;
  logic              stage_whole;
  logic              stage_last;
  logic [1:0]        stage_comp;
  logic [SLOT_W-1:0] stage_slot;
  logic [RING_W-1:0] stage_address;
  logic [4:0]        column_index;

  assign column_index = (compute_size == 2'd0) ? {3'd0, compute_column}
                                               : {compute_group, compute_half, compute_column[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      coef_we <= 1'b0;
      comp_done <= 1'b0;
    end else begin
      stage_valid <= compute_valid;
      coef_we <= stage_valid && stage_write;
      comp_done <= stage_valid && stage_write && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= compute_size == 2'd0 || compute_pair[0];
    stage_high <= compute_pair[0];
    stage_whole <= compute_size == 2'd0;
    stage_last <= compute_sweep_last && compute_column_last && compute_pair_last;
    stage_comp <= compute_comp;
    stage_slot <= compute_slot;
    stage_address <= compute_base + ((RING_W'(column_index) << compute_size) | RING_W'(compute_pair[3:1]));
    coef_waddr <= stage_address;
    coef_wcomp <= stage_comp;
    done_slot <= stage_slot;
    done_comp <= stage_comp;
  end

  // datapath clock
  logic gated_clk;

  ccp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (arrive_valid | compute_valid | stage_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // butterfly of each mirrored pair of rows
  logic [63:0]            pair_first;
  logic [63:0]            arrive_word;
  logic [3:0][16:0]       lane_even;
  logic [3:0][16:0]       lane_odd;
  logic [3:0]             pair_index;
  logic [16:0]            odd_buffer [2][2][16];

  assign arrive_word = tr_rdata[arrive_target];
  assign pair_index = arrive_index[4:1];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_even[lane] = 17'($signed(pair_first[16 * lane +: 16])) + 17'($signed(arrive_word[16 * lane +: 16]));
      lane_odd[lane] = 17'($signed(pair_first[16 * lane +: 16])) - 17'($signed(arrive_word[16 * lane +: 16]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrive_valid && !arrive_index[0]) begin
      pair_first <= arrive_word;
    end
    if (arrive_valid && arrive_index[0]) begin
      for (int entry = 0; entry < 2; entry++) begin
        for (int index = 0; index < 16; index++) begin
          if (arrive_size == 2'd0) begin
            if (index < 4 && pair_index == 4'(index % 2)) begin
              odd_buffer[arrive_buffer][entry][index] <= lane_odd[2 * entry + index / 2];
            end
          end else if (pair_index == 4'(index)) begin
            odd_buffer[arrive_buffer][entry][index] <= lane_odd[{arrive_half, 1'(entry)}];
          end
        end
      end
    end
  end

  // Even half split again. Tap n of an entry reads slot 7-n of its sums (rows 0 mod 4) or of
  // its differences (rows 2 mod 4). From N = 8 up the first N/4 pairs push e[p] onto the sums,
  // and pair p beyond them adds its first row to the top e[N/2-1-p] in place, then its second
  // row, and rotates the sum and the difference in at slot 7. At N = 4 the four columns keep
  // e0 and e1, column c in the sums (c even) or the differences (c odd) of entry c/2.
  logic [17:0]      even_sum [2][2][8];
  logic [17:0]      even_difference [2][2][8];
  logic [17:0]      difference_partial [2];
  logic [1:0][17:0] sum_next;
  logic [1:0][17:0] difference_next;
  logic             second_half;

  assign second_half = pair_index >= (4'd1 << arrive_size);

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      logic signed [17:0] top;
      logic signed [17:0] sample;

      top = $signed(even_sum[arrive_buffer][entry][0]);
      sample = 18'($signed(arrive_word[16 * {arrive_half, 1'(entry)} +: 16]));
      sum_next[entry] = top + sample;
      difference_next[entry] = (arrive_index[0] ? $signed(difference_partial[entry]) : top) - sample;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrive_valid && arrive_size == 2'd0 && arrive_index[0]) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int tap = 0; tap < 8; tap++) begin
          if (tap % 4 < 2 && pair_index == 4'(tap % 2)) begin
            if (lane % 2 == 1) begin
              even_difference[arrive_buffer][lane / 2][7 - tap] <= 18'($signed(lane_even[lane]));
            end else begin
              even_sum[arrive_buffer][lane / 2][7 - tap] <= 18'($signed(lane_even[lane]));
            end
          end
        end
      end
    end
    if (arrive_valid && arrive_size != 2'd0) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (!second_half) begin
          if (arrive_index[0]) begin
            even_sum[arrive_buffer][entry][0] <= 18'($signed(lane_even[{arrive_half, 1'(entry)}]));
            for (int slot = 1; slot < 8; slot++) begin
              even_sum[arrive_buffer][entry][slot] <= even_sum[arrive_buffer][entry][slot - 1];
            end
          end
        end else if (!arrive_index[0]) begin
          even_sum[arrive_buffer][entry][0] <= sum_next[entry];
          difference_partial[entry] <= difference_next[entry];
        end else begin
          for (int slot = 0; slot < 7; slot++) begin
            even_sum[arrive_buffer][entry][slot] <= even_sum[arrive_buffer][entry][slot + 1];
            even_difference[arrive_buffer][entry][slot] <= even_difference[arrive_buffer][entry][slot + 1];
          end
          even_sum[arrive_buffer][entry][7] <= sum_next[entry];
          even_difference[arrive_buffer][entry][7] <= difference_next[entry];
        end
      end
    end
  end

  // operands of the current column
  logic [7:0][17:0]  even_operand;
  logic [15:0][16:0] odd_operand;

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      even_operand[tap] = '0;
      for (int source = 0; source < 4; source++) begin
        even_operand[tap] = even_operand[tap]
                          | (even_sum[source / 2][source % 2][7 - tap] & {18{even_source[tap / 2][source]}})
                          | (even_difference[source / 2][source % 2][7 - tap] & {18{even_source[tap / 2][4 + source]}});
      end
    end
    for (int tap = 0; tap < 16; tap++) begin
      odd_operand[tap] = '0;
      for (int source = 0; source < 4; source++) begin
        if (tap < 4) begin
          odd_operand[tap] = odd_operand[tap] | (odd_buffer[source / 2][source % 2][tap] & {17{odd_direct[source]}});
        end else if (tap < 8) begin
          odd_operand[tap] = odd_operand[tap] | (odd_buffer[source / 2][source % 2][tap] & {17{odd_wide[source]}});
        end else begin
          odd_operand[tap] = odd_operand[tap] | (odd_buffer[source / 2][source % 2][tap] & {17{odd_full[source]}});
        end
        if (tap % 4 < 2 && tap < 8) begin
          for (int half = 0; half < 2; half++) begin
            odd_operand[tap] = odd_operand[tap]
                             | (odd_buffer[source / 2][source % 2][2 * half + tap % 2] & {17{odd_small[2 * source + half]}});
          end
        end
      end
    end
  end

  // even and odd dot products
  logic [1:0][15:0] even_result;
  logic [1:0][15:0] odd_result;

  ccp_dct_even_product #(
    .DATA_W     (18),
    .SHIFT_BASE (8)
  ) u_even (
    .clk         (gated_clk),
    .select_size (select_size),
    .select_pair (select_pair),
    .operand     (even_operand),
    .result      (even_result)
  );

  ccp_dct_dot_product #(
    .DATA_W     (17),
    .SHIFT_BASE (8),
    .ODD        (1'b1)
  ) u_odd (
    .clk         (gated_clk),
    .select_size (select_size),
    .select_pair (select_pair),
    .operand     (odd_operand),
    .result      (odd_result)
  );

  // gather four results into a coefficient word
  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      if (stage_whole) begin
        coef_wdata <= {odd_result[1], even_result[1], odd_result[0], even_result[0]};
      end else if (stage_high) begin
        coef_wdata[63:32] <= {odd_result[0], even_result[0]};
      end else begin
        coef_wdata[31:0] <= {odd_result[0], even_result[0]};
      end
    end
  end

endmodule
