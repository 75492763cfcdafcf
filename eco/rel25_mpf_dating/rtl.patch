diff --git a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
index 6166a74..3fb5852 100644
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -61,7 +61,7 @@ module ahb_registers
   localparam logic [9:0] ADDR_DROP_CLEAR     = 10'h012;
 
   localparam logic [31:0] ID_VALUE     = 32'h4341_4544;
-  localparam logic [7:0]  REVISION     = 8'd4;
+  localparam logic [7:0]  REVISION     = 8'd5;
   localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'(LATENCY), REVISION, 8'(INTERP_TAPS)};
 
   // vclk counters, in register order from CRC_ERR_Y
diff --git a/rtl/anc_parser.sv b/rtl/anc_parser.sv
index 9b03e1d..f6ec5d7 100644
--- a/rtl/anc_parser.sv
+++ b/rtl/anc_parser.sv
@@ -406,6 +406,11 @@ module anc_parser import cowrie_pkg::*; (
   logic [1:0] done_group;
   logic [15:0] line_time;
   logic [15:0] line_before;
+  logic        eav_word;
+
+  // The front end's pair count is 0 only in the cycle of an EAV that it found in valid words
+  // (word.line_start where the line is locked).
+  assign eav_word = word.valid && (word.pair == 12'd0);
 
   always_comb begin
     word_en     = '0;
@@ -464,7 +469,9 @@ module anc_parser import cowrie_pkg::*; (
       dec_group       <= done_group;
       dec_line_time   <= line_time;
       dec_line_before <= line_before;
-      if (word.line_start) begin
+      // Every EAV dates its line, whether or not it finds the front end locked, so that the
+      // first locked line after a loss of lock dates an mpf 1 sample from the line before it.
+      if (eav_word) begin
         line_time   <= vtime;
         line_before <= line_time;
       end
