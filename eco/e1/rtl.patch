--- a/rtl/ccp.sv
+++ b/rtl/ccp.sv
@@ -157,6 +157,7 @@
   logic                          round_last;
   logic [15:0]                   round_lambda;
   logic [LANES-1:0][LANE_CFG_W-1:0] round_lanes;
+  logic                          round_coded;
 
   // broadcast to the lanes
   logic                          beat_valid;
@@ -170,6 +171,7 @@
   logic [1:0]                    beat_size;
   logic [15:0]                   beat_lambda;
   logic [LANES-1:0][LANE_CFG_W-1:0] beat_lanes;
+  logic                          beat_coded;
 
   // lane results
   logic [LANES-1:0]              result_valid;
@@ -334,6 +336,7 @@
     .round_last        (round_last),
     .round_lambda      (round_lambda),
     .round_lanes       (round_lanes),
+    .round_coded       (round_coded),
     .decide_push       (decide_push),
     .decide_tag        (decide_tag),
     .decide_ncand      (decide_ncand),
@@ -355,6 +358,7 @@
     .round_last         (round_last),
     .round_lambda       (round_lambda),
     .round_lanes        (round_lanes),
+    .round_coded        (round_coded),
     .coef_re            (coef_re),
     .coef_need_cb       (coef_need_cb),
     .coef_need_cr       (coef_need_cr),
@@ -373,7 +377,8 @@
     .beat_cr            (beat_cr),
     .beat_size          (beat_size),
     .beat_lambda        (beat_lambda),
-    .beat_lanes         (beat_lanes)
+    .beat_lanes         (beat_lanes),
+    .beat_coded         (beat_coded)
   );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
@@ -392,6 +397,7 @@
       .beat_size   (beat_size),
       .beat_lambda (beat_lambda),
       .beat_cfg    (beat_lanes[lane]),
+      .beat_coded  (beat_coded),
       .result_valid (result_valid[lane]),
       .result_cand  (result_cand[lane]),
       .result_comp  (result_comp[lane]),
--- a/rtl/ccp_coef_select.sv
+++ b/rtl/ccp_coef_select.sv
@@ -21,6 +21,7 @@
   input  logic                             round_last,
   input  logic [15:0]                      round_lambda,
   input  logic [LANES-1:0][LANE_CFG_W-1:0] round_lanes,
+  input  logic                             round_coded,
 
   output logic                             coef_re,
   output logic                             coef_need_cb,
@@ -41,7 +42,8 @@
   output logic [1:0][15:0]                 beat_cr,
   output logic [1:0]                       beat_size,
   output logic [15:0]                      beat_lambda,
-  output logic [LANES-1:0][LANE_CFG_W-1:0] beat_lanes
+  output logic [LANES-1:0][LANE_CFG_W-1:0] beat_lanes,
+  output logic                             beat_coded
 );
 
   // diagonal scan of a 4x4 sub-block: scan position to column x and row y
@@ -77,6 +79,7 @@
   logic                    queue_last       [2];
   logic [15:0]             queue_lambda     [2];
   logic [LANES-1:0][LANE_CFG_W-1:0] queue_lanes [2];
+  logic                    queue_coded      [2];
 
   logic                    accept;
   logic [RING_W-1:0]       accept_first_addr;
@@ -201,6 +204,16 @@
     end
   end
 
+  // the round's coded flag, queued and sent like its lane settings
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      queue_coded[queue_write[0]] <= round_coded;
+    end
+    if (drain_round_first) begin
+      beat_coded <= queue_coded[queue_drain[0]];
+    end
+  end
+
   // next round for the walker, straight from the port when the queue holds none
   assign source_queue = queue_walk != queue_write;
   assign pending = source_queue | accept;
--- a/rtl/ccp_fit.sv
+++ b/rtl/ccp_fit.sv
@@ -188,9 +188,15 @@
     weight_index = negative ? 4'd4 - {1'b0, step} : 4'd4 + {1'b0, step};
   endfunction
 
+  // A block without luma energy takes code 12 for its Cb weight zero: bits 3 and 2 both set,
+  // which no weight has. The sequencer's head copy takes it apart again.
+  logic luma_zero;
+
+  assign luma_zero = rule_yy == '0;
+
   always_ff @(posedge gated_clk) begin
     if (rule_valid) begin
-      w_cb <= weight_index(rule_yy, rule_yy3, magnitude_cb, negative_cb);
+      w_cb <= weight_index(rule_yy, rule_yy3, magnitude_cb, negative_cb) | {luma_zero, 3'b000};
       w_cr <= weight_index(rule_yy, rule_yy3, magnitude_cr, negative_cr);
     end
   end
--- a/rtl/ccp_lane.sv
+++ b/rtl/ccp_lane.sv
@@ -21,6 +21,7 @@
   input  logic [1:0]            beat_size,
   input  logic [15:0]           beat_lambda,
   input  logic [LANE_CFG_W-1:0] beat_cfg,
+  input  logic                  beat_coded,
 
   output logic                  result_valid,
   output logic [2:0]            result_cand,
@@ -432,16 +433,39 @@
     sb_zero <= ~sb_nonzero_next;
   end
 
-  // stage 8: rate over the round
+  // Syntax bins of the round's candidate, 1, 3, 4 and 5 for v = 0, |v| = 1, 2 and 4 or 8
+  // (log2_res_scale_abs_plus1 in truncated unary up to 4, then the sign flag when not zero),
+  // or none for a block whose syntax is not coded. Written bit by bit over the weight index,
+  // which the metal revision builds from spare gates, and taken with the round settings.
+  logic       weight_pair;
+  logic [2:0] syntax_bins;
+  logic [2:0] round_bins;
+
+  assign weight_pair = beat_cfg[11] ^ beat_cfg[12];
+  assign syntax_bins[0] = beat_coded & (~beat_cfg[11] | beat_cfg[10]);
+  assign syntax_bins[1] = beat_coded & beat_cfg[10] & weight_pair;
+  assign syntax_bins[2] = beat_coded & ~(weight_pair & (beat_cfg[10] | beat_cfg[12]));
+
+  always_ff @(posedge clk) begin
+    if (take_beat & beat_first) begin
+      round_bins <= syntax_bins;
+    end
+  end
+
+  // stage 8: rate over the round, starting from the syntax bins
   // A zero sub-block takes back the 16 significance bits counted for it, less one for its flag.
+  // round_bins still holds the round's bins when its first beat gets here, since a round is
+  // at least eight beats long.
   logic [RATE_W-1:0] rate;
+  logic [RATE_W-1:0] rate_start;
   logic [RATE_W-1:0] flag_bits;
 
+  assign rate_start = stage_first[7] ? RATE_W'(round_bins) : rate;
   assign flag_bits = ~stage_sb_last[7] ? RATE_W'(0) : (sb_zero ? RATE_W'(-15) : RATE_W'(1));
 
   always_ff @(posedge gated_clk) begin
     if (stage_valid[7]) begin
-      rate <= (stage_first[7] ? '0 : rate) + RATE_W'(pair_bits[0]) + RATE_W'(pair_bits[1]) + flag_bits;
+      rate <= rate_start + RATE_W'(pair_bits[0]) + RATE_W'(pair_bits[1]) + flag_bits;
     end
   end
 
--- a/rtl/ccp_sequencer.sv
+++ b/rtl/ccp_sequencer.sv
@@ -50,6 +50,7 @@
   output logic                             round_last,
   output logic [15:0]                      round_lambda,
   output logic [LANES-1:0][LANE_CFG_W-1:0] round_lanes,
+  output logic                             round_coded,
 
   output logic                             decide_push,
   output logic [15:0]                      decide_tag,
@@ -90,6 +91,7 @@
   logic [RING_W-1:0] head_coef_base;
   logic [3:0]        head_w_cb;
   logic [3:0]        head_w_cr;
+  logic              head_luma_zero;
   logic [3:0]        list_w_cb;
   logic [3:0]        list_w_cr;
   logic              list_neighbours_off;
@@ -100,6 +102,7 @@
   logic [MAX_CAND-1:0]          list_comp;
   logic [MAX_CAND-1:0][3:0]     list_widx;
   logic [3:0]                   list_remaining;
+  logic                         list_coded;
   logic [2:0]                   list_next_cand;
   logic [1:0]                   reserved;
 
@@ -205,7 +208,8 @@
     head_lambda <= table_lambda[issue_slot];
     head_tag <= table_tag[issue_slot];
     head_coef_base <= table_coef_base[issue_slot];
-    head_w_cb <= table_w_cb[issue_slot];
+    head_w_cb <= {table_w_cb[issue_slot][3] & ~table_w_cb[issue_slot][2], table_w_cb[issue_slot][2:0]};
+    head_luma_zero <= table_w_cb[issue_slot][3] & table_w_cb[issue_slot][2];
     head_w_cr <= table_w_cr[issue_slot];
   end
 
@@ -217,6 +221,9 @@
     end
   end
 
+  // The head copy takes the Cb weight code 12 of a block without luma energy apart into weight
+  // zero and head_luma_zero.
+
   // CCP_OFF builds the list of a fitted weight of zero with no neighbours, which is weight zero
   // alone for each component.
   assign list_w_cb = ccp_off ? WEIGHT_ZERO : head_w_cb;
@@ -297,6 +304,20 @@
     end
   end
 
+  // The candidates' syntax elements are coded only with CCP enabled and some luma energy. The
+  // condition is fixed with the list and goes out with every round of the block.
+  always_ff @(posedge clk) begin
+    if (!started && !issue) begin
+      list_coded <= ~ccp_off & ~head_luma_zero;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (issue) begin
+      round_coded <= list_coded;
+    end
+  end
+
   // round descriptor
   always_ff @(posedge clk) begin
     if (reset) begin
