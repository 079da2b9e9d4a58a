--- a/rtl/ccp.sv
+++ b/rtl/ccp.sv
@@ -470,6 +470,7 @@
 
   ccp_sram u_res_y_ping (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_res_half[0].g_res_comp[0].write | g_res_half[0].g_res_comp[0].read),
     .we    (g_res_half[0].g_res_comp[0].write),
     .addr  (g_res_half[0].g_res_comp[0].write ? res_waddr[7:0] : res_raddr[7:0]),
@@ -479,6 +480,7 @@
 
   ccp_sram u_res_cb_ping (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_res_half[0].g_res_comp[1].write | g_res_half[0].g_res_comp[1].read),
     .we    (g_res_half[0].g_res_comp[1].write),
     .addr  (g_res_half[0].g_res_comp[1].write ? res_waddr[7:0] : res_raddr[7:0]),
@@ -488,6 +490,7 @@
 
   ccp_sram u_res_cr_ping (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_res_half[0].g_res_comp[2].write | g_res_half[0].g_res_comp[2].read),
     .we    (g_res_half[0].g_res_comp[2].write),
     .addr  (g_res_half[0].g_res_comp[2].write ? res_waddr[7:0] : res_raddr[7:0]),
@@ -497,6 +500,7 @@
 
   ccp_sram u_res_y_pong (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_res_half[1].g_res_comp[0].write | g_res_half[1].g_res_comp[0].read),
     .we    (g_res_half[1].g_res_comp[0].write),
     .addr  (g_res_half[1].g_res_comp[0].write ? res_waddr[7:0] : res_raddr[7:0]),
@@ -506,6 +510,7 @@
 
   ccp_sram u_res_cb_pong (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_res_half[1].g_res_comp[1].write | g_res_half[1].g_res_comp[1].read),
     .we    (g_res_half[1].g_res_comp[1].write),
     .addr  (g_res_half[1].g_res_comp[1].write ? res_waddr[7:0] : res_raddr[7:0]),
@@ -515,6 +520,7 @@
 
   ccp_sram u_res_cr_pong (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_res_half[1].g_res_comp[2].write | g_res_half[1].g_res_comp[2].read),
     .we    (g_res_half[1].g_res_comp[2].write),
     .addr  (g_res_half[1].g_res_comp[2].write ? res_waddr[7:0] : res_raddr[7:0]),
@@ -525,6 +531,7 @@
   // transposes: the engines never use one macro at the same time
   ccp_sram u_tr_0 (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (tr_we[0] | tr_re[0]),
     .we    (tr_we[0]),
     .addr  (tr_we[0] ? tr_waddr : tr_raddr),
@@ -534,6 +541,7 @@
 
   ccp_sram u_tr_1 (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (tr_we[1] | tr_re[1]),
     .we    (tr_we[1]),
     .addr  (tr_we[1] ? tr_waddr : tr_raddr),
@@ -560,6 +568,7 @@
 
   ccp_sram u_coef_y_ping (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_coef_half[0].g_coef_comp[0].write | g_coef_half[0].g_coef_comp[0].read),
     .we    (g_coef_half[0].g_coef_comp[0].write),
     .addr  (g_coef_half[0].g_coef_comp[0].write ? coef_waddr[7:0] : coef_raddr[7:0]),
@@ -569,6 +578,7 @@
 
   ccp_sram u_coef_cb_ping (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_coef_half[0].g_coef_comp[1].write | g_coef_half[0].g_coef_comp[1].read),
     .we    (g_coef_half[0].g_coef_comp[1].write),
     .addr  (g_coef_half[0].g_coef_comp[1].write ? coef_waddr[7:0] : coef_raddr[7:0]),
@@ -578,6 +588,7 @@
 
   ccp_sram u_coef_cr_ping (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_coef_half[0].g_coef_comp[2].write | g_coef_half[0].g_coef_comp[2].read),
     .we    (g_coef_half[0].g_coef_comp[2].write),
     .addr  (g_coef_half[0].g_coef_comp[2].write ? coef_waddr[7:0] : coef_raddr[7:0]),
@@ -587,6 +598,7 @@
 
   ccp_sram u_coef_y_pong (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_coef_half[1].g_coef_comp[0].write | g_coef_half[1].g_coef_comp[0].read),
     .we    (g_coef_half[1].g_coef_comp[0].write),
     .addr  (g_coef_half[1].g_coef_comp[0].write ? coef_waddr[7:0] : coef_raddr[7:0]),
@@ -596,6 +608,7 @@
 
   ccp_sram u_coef_cb_pong (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_coef_half[1].g_coef_comp[1].write | g_coef_half[1].g_coef_comp[1].read),
     .we    (g_coef_half[1].g_coef_comp[1].write),
     .addr  (g_coef_half[1].g_coef_comp[1].write ? coef_waddr[7:0] : coef_raddr[7:0]),
@@ -605,6 +618,7 @@
 
   ccp_sram u_coef_cr_pong (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (g_coef_half[1].g_coef_comp[2].write | g_coef_half[1].g_coef_comp[2].read),
     .we    (g_coef_half[1].g_coef_comp[2].write),
     .addr  (g_coef_half[1].g_coef_comp[2].write ? coef_waddr[7:0] : coef_raddr[7:0]),
--- a/rtl/ccp_sram.sv
+++ b/rtl/ccp_sram.sv
@@ -1,5 +1,6 @@
 module ccp_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,9 +9,21 @@
 );
 
   logic [63:0] macro_rdata;
+  logic        macro_clk;
+
+  // The macro is clocked only on edges with an access. Its read data is used
+  // only in the cycle after a read, and an edge with ce low does nothing else
+  // than leave that data undefined, so a gated edge changes no result. In scan
+  // shift the gate is open.
+  ccp_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
 
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -18,9 +31,16 @@
     .rd_out  (macro_rdata)
   );
 
-  // read data is captured next to the macro before any logic
+  // read data is captured next to the macro before any logic, on the free clock
   always_ff @(posedge clk) begin
     rdata <= macro_rdata;
   end
 
+  // The gate is open at every clk edge on which ce is high. ce comes from
+  // registers on clk alone, so it holds from one rising edge to the next and
+  // the value at a falling edge is the one that the gate latches at the rising
+  // edge after it; the macro's clock is then high until the falling edge.
+  gate_open: assert property (@(negedge clk) $past(ce) |-> macro_clk)
+    else $error("ccp_sram: a clk edge with ce high did not reach the macro's clock pin");
+
 endmodule
