--- a/rtl/ccp.sv
+++ b/rtl/ccp.sv
@@ -185,6 +185,7 @@
 
   // registers
   logic                  neighbours_off;
+  logic                  ccp_off;
   logic [4:0]            blocks_in_flight;
   logic                  reg_req;
   logic                  reg_we;
@@ -299,6 +300,7 @@
     .clk               (clk),
     .reset             (reset),
     .neighbours_off    (neighbours_off),
+    .ccp_off           (ccp_off),
     .blocks_in_flight  (blocks_in_flight),
     .slot_available    (slot_available),
     .slot_alloc        (slot_alloc),
@@ -429,6 +431,7 @@
     .ack              (reg_ack),
     .rdata            (reg_rdata),
     .neighbours_off   (neighbours_off),
+    .ccp_off          (ccp_off),
     .blocks_in_flight (blocks_in_flight),
     .block_ingested   (block_ingested),
     .dec_valid        (dec_valid),
--- a/rtl/ccp_registers.sv
+++ b/rtl/ccp_registers.sv
@@ -13,6 +13,7 @@
   output logic [31:0] rdata,
 
   output logic        neighbours_off,
+  output logic        ccp_off,
   input  logic [4:0]  blocks_in_flight,
   input  logic        block_ingested,
   input  logic        dec_valid,
@@ -59,10 +60,12 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       neighbours_off <= 1'b0;
+      ccp_off <= 1'b0;
       scratch <= '0;
     end else if (access && we) begin
       if (addr == ADDR_CONTROL) begin
         neighbours_off <= wdata[0];
+        ccp_off <= wdata[1];
       end
       if (addr == ADDR_SCRATCH) begin
         scratch <= wdata;
@@ -95,7 +98,7 @@
     case (addr)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONFIG: read_value = CONFIG_VALUE;
-      ADDR_CONTROL: read_value = {31'd0, neighbours_off};
+      ADDR_CONTROL: read_value = {30'd0, ccp_off, neighbours_off};
       ADDR_STATUS: read_value = {23'd0, dec_valid, 3'd0, blocks_in_flight};
       ADDR_BLOCKS_IN: read_value = blocks_in;
       ADDR_DECISIONS_OUT: read_value = decisions_out;
--- a/rtl/ccp_sequencer.sv
+++ b/rtl/ccp_sequencer.sv
@@ -11,6 +11,7 @@
   input  logic                             clk,
   input  logic                             reset,
   input  logic                             neighbours_off,
+  input  logic                             ccp_off,
   output logic [4:0]                       blocks_in_flight,
 
   output logic                             slot_available,
@@ -57,6 +58,7 @@
 );
 
   localparam int MAX_CAND = 8;
+  localparam logic [3:0] WEIGHT_ZERO = 4'd4;
 
   // slot pointers, one wrap bit above the slot index
   logic [SLOT_W:0] alloc_pointer;
@@ -88,6 +90,9 @@
   logic [RING_W-1:0] head_coef_base;
   logic [3:0]        head_w_cb;
   logic [3:0]        head_w_cr;
+  logic [3:0]        list_w_cb;
+  logic [3:0]        list_w_cr;
+  logic              list_neighbours_off;
 
   // candidate list of the head block, shifted down by LANES at every round
   logic                         list_valid;
@@ -212,11 +217,17 @@
     end
   end
 
+  // CCP_OFF builds the list of a fitted weight of zero with no neighbours, which is weight zero
+  // alone for each component.
+  assign list_w_cb = ccp_off ? WEIGHT_ZERO : head_w_cb;
+  assign list_w_cr = ccp_off ? WEIGHT_ZERO : head_w_cr;
+  assign list_neighbours_off = neighbours_off | ccp_off;
+
   // candidate list of the head block
   ccp_sequencer_candidates u_candidates (
-    .w_cb           (head_w_cb),
-    .w_cr           (head_w_cr),
-    .neighbours_off (neighbours_off),
+    .w_cb           (list_w_cb),
+    .w_cr           (list_w_cr),
+    .neighbours_off (list_neighbours_off),
     .cand_comp      (built_comp),
     .cand_widx      (built_widx),
     .cand_count     (built_count)
@@ -266,8 +277,8 @@
     end
   end
 
-  // The list follows the fitted weights and the control bit until the first round leaves, which
-  // is when NEIGHBOURS_OFF counts for the block.
+  // The list follows the fitted weights and the control bits until the first round leaves, which
+  // is when NEIGHBOURS_OFF and CCP_OFF count for the block.
   always_ff @(posedge clk) begin
     if (!started && !issue) begin
       list_comp <= built_comp;
