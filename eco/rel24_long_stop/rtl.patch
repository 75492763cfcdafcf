diff --git a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
index 7429d1f..6166a74 100644
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -61,7 +61,7 @@ module ahb_registers
   localparam logic [9:0] ADDR_DROP_CLEAR     = 10'h012;
 
   localparam logic [31:0] ID_VALUE     = 32'h4341_4544;
-  localparam logic [7:0]  REVISION     = 8'd3;
+  localparam logic [7:0]  REVISION     = 8'd4;
   localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'(LATENCY), REVISION, 8'(INTERP_TAPS)};
 
   // vclk counters, in register order from CRC_ERR_Y
diff --git a/rtl/anc_parser.sv b/rtl/anc_parser.sv
index 8945431..9b03e1d 100644
--- a/rtl/anc_parser.sv
+++ b/rtl/anc_parser.sv
@@ -243,7 +243,8 @@ module anc_parser import cowrie_pkg::*; (
 
   // Keep the end of each stream's latest header before the SAV. Truncation is
   // judged when the SAV arrives, because the first line of a new format has
-  // its SAV elsewhere than the previous line.
+  // its SAV elsewhere than the previous line. A loss of lock drops the record,
+  // so that a line whose SAV never came is not judged by a later TRS.
   logic        pending      [2];
   logic [13:0] pending_next [2];
 
@@ -255,7 +256,7 @@ module anc_parser import cowrie_pkg::*; (
       end
     end else begin
       for (int s = 0; s < 2; s++) begin
-        if (line_begin || sav_event) begin
+        if (line_begin || sav_event || !window3.locked) begin
           pending[s] <= 1'b0;
         end else if (found[s] && !sav_passed) begin
           pending[s]      <= (start[s][12:3] != '0);
diff --git a/rtl/audio_resampler.sv b/rtl/audio_resampler.sv
index 207000b..b74520c 100644
--- a/rtl/audio_resampler.sv
+++ b/rtl/audio_resampler.sv
@@ -8,7 +8,7 @@ module audio_resampler import cowrie_pkg::*; (
   input  logic        rate_3g,
   input  logic [15:0] vtime,
   input  logic [5:0]  wr_index [4],
-  input  logic [15:0] wr_time [4],
+  input  logic signed [AGE_BITS-1:0] wr_age [4],
   input  logic [6:0]  fresh [4],
   input  logic [3:0]  present,
   output logic        rd_en,
@@ -80,8 +80,9 @@ module audio_resampler import cowrie_pkg::*; (
     .start         (loop_start),
     .rate_3g       (rate_3g),
     .strobe_time   (strobe_time),
+    .vtime         (vtime),
     .wr_index      (wr_index),
-    .wr_time       (wr_time),
+    .wr_age        (wr_age),
     .fresh         (fresh),
     .present       (present),
     .done          (loop_done),
diff --git a/rtl/cowrie_aed.sv b/rtl/cowrie_aed.sv
index 14abd64..67e3b92 100644
--- a/rtl/cowrie_aed.sv
+++ b/rtl/cowrie_aed.sv
@@ -213,7 +213,7 @@ module cowrie_aed
   logic [8:0]  de_rd_addr;
   logic [31:0] de_rd_data;
   logic [5:0]  wr_index [4];
-  logic [15:0] wr_time [4];
+  logic signed [AGE_BITS-1:0] wr_age [4];
   logic [6:0]  fresh [4];
   logic [3:0]  present;
 
@@ -228,6 +228,7 @@ module cowrie_aed
     .smp_data      (smp_data),
     .smp_clk       (smp_clk),
     .smp_line_time (smp_line_time),
+    .vtime         (vtime),
     .rate_3g       (rate_3g),
     .line_start    (front_word.line_start),
     .rd_en         (de_rd_en),
@@ -235,7 +236,7 @@ module cowrie_aed
     .rd_addr       (de_rd_addr),
     .rd_data       (de_rd_data),
     .wr_index      (wr_index),
-    .wr_time       (wr_time),
+    .wr_age        (wr_age),
     .fresh         (fresh),
     .present       (present)
   );
@@ -270,7 +271,7 @@ module cowrie_aed
     .rate_3g         (rate_3g),
     .vtime           (vtime),
     .wr_index        (wr_index),
-    .wr_time         (wr_time),
+    .wr_age          (wr_age),
     .fresh           (fresh),
     .present         (present),
     .rd_en           (de_rd_en),
diff --git a/rtl/cowrie_pkg.sv b/rtl/cowrie_pkg.sv
index ae14b47..7a9e5d1 100644
--- a/rtl/cowrie_pkg.sv
+++ b/rtl/cowrie_pkg.sv
@@ -17,6 +17,10 @@ package cowrie_pkg;
   localparam int INTERP_TAPS = 32;
   localparam int PHASES      = 32;
 
+  // Age of a group's newest sample in vclk cycles, signed, held at AGE_MAX once that old.
+  localparam int AGE_BITS = 18;
+  localparam logic signed [AGE_BITS-1:0] AGE_MAX = 18'sd131071;
+
   // delay-line word
   typedef struct packed {
     logic [5:0]  spare;
diff --git a/rtl/deembed_fifo.sv b/rtl/deembed_fifo.sv
index d5907c6..656fb0f 100644
--- a/rtl/deembed_fifo.sv
+++ b/rtl/deembed_fifo.sv
@@ -1,6 +1,6 @@
 // De-embedded sample buffers
 
-module deembed_fifo (
+module deembed_fifo import cowrie_pkg::*; (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
@@ -9,6 +9,7 @@ module deembed_fifo (
   input  logic [31:0] smp_data [4],
   input  logic [12:0] smp_clk,
   input  logic [15:0] smp_line_time,
+  input  logic [15:0] vtime,
   input  logic        rate_3g,
   input  logic        line_start,
   input  logic        rd_en,
@@ -16,7 +17,7 @@ module deembed_fifo (
   input  logic [8:0]  rd_addr,
   output logic [31:0] rd_data,
   output logic [5:0]  wr_index [4],
-  output logic [15:0] wr_time [4],
+  output logic signed [AGE_BITS-1:0] wr_age [4],
   output logic [6:0]  fresh [4],
   output logic [3:0]  present
 );
@@ -48,13 +49,18 @@ module deembed_fifo (
   logic [31:0] hold_data [4];
   logic [15:0] hold_time;
   logic        hold_unknown;
+  logic        hold_from_newest;
   logic        time_known;
   logic [15:0] clock_time;
   logic [15:0] next_time;
   logic [15:0] sample_time;
-  logic [15:0] elapsed;
+  logic [15:0] wr_time [4];
+  logic [15:0] lag_cycles;
+  logic signed [AGE_BITS-1:0] hold_lag;
+  logic signed [AGE_BITS-1:0] written_age;
+  logic signed [AGE_BITS:0]   elapsed;
   logic        elapsed_negative;
-  logic [16:0] elapsed_3g;
+  logic [AGE_BITS+1:0]        elapsed_3g;
   logic [2:0]  gap;
   logic        long_gap;
   logic [2:0]  gap_found;
@@ -82,10 +88,27 @@ module deembed_fifo (
     end
   end
 
-  // Read the top eighth of the 16-bit elapsed time as below zero, down to
-  // -8192 cycles. The sign bit alone is not enough because a present group
-  // can go 16 lines of 2062.5 cycles without a packet in 720p24.
-  assign elapsed_negative = elapsed[15:13] == 3'b111;
+  // Read the held sample's lag behind vtime from -8192 to 57343 cycles. A
+  // sample of known time is dated at most a line after vtime and a few lines
+  // before it, so the 16-bit difference is exact there.
+  assign lag_cycles = vtime - hold_time;
+  assign hold_lag   = (lag_cycles[15:13] == 3'b111) ? {2'b11, lag_cycles} : {2'b00, lag_cycles};
+
+  // Age the written sample from the newest one's age when it was dated from
+  // it, since that time can lie any length before vtime.
+  always_comb begin
+    if (!hold_from_newest) begin
+      written_age = hold_lag + 18'sd1;
+    end else if (wr_age[hold_group] == AGE_MAX) begin
+      written_age = AGE_MAX;
+    end else begin
+      written_age = wr_age[hold_group] + 18'sd1 - AGE_BITS'(rate_3g ? PERIOD_3G : PERIOD_HD);
+    end
+  end
+
+  // The newest sample's exact age less the held sample's lag is the elapsed
+  // time. A held age counts as longer than any gap.
+  assign elapsed_negative = elapsed[AGE_BITS];
   assign elapsed_3g       = rate_3g ? {1'b0, elapsed} : {elapsed, 1'b0};
 
   always_comb begin
@@ -106,6 +129,7 @@ module deembed_fifo (
       hold_data    <= '{default: '0};
       hold_time    <= '0;
       hold_unknown <= 1'b0;
+      hold_from_newest <= 1'b0;
       elapsed      <= '0;
       gap          <= '0;
       long_gap     <= 1'b0;
@@ -117,14 +141,15 @@ module deembed_fifo (
         hold_data    <= smp_data;
         hold_time    <= sample_time;
         hold_unknown <= !time_known;
+        hold_from_newest <= !time_known && (fresh[smp_group] != '0);
       end else if (busy) begin
         busy <= !write_last;
         step <= step + 3'd1;
       end
 
-      // elapsed time, then gap length, none for an unknown time or below zero
+      // elapsed time, then gap length, none for an unknown time or a sample dated before the newest
       if (busy && step == 3'd0) begin
-        elapsed <= hold_time - wr_time[hold_group];
+        elapsed <= {wr_age[hold_group][AGE_BITS-1], wr_age[hold_group]} - {hold_lag[AGE_BITS-1], hold_lag};
       end
       if (busy && step == 3'd1) begin
         if (hold_unknown || elapsed_negative) begin
@@ -314,6 +339,7 @@ module deembed_fifo (
     if (!rst_n) begin
       wr_index     <= '{default: '0};
       wr_time      <= '{default: '0};
+      wr_age       <= '{default: AGE_MAX};
       fresh        <= '{default: '0};
       silent_lines <= '{default: LOST_LINES};
       fill_pending <= '0;
@@ -330,6 +356,9 @@ module deembed_fifo (
         if (write_last && hold_group == 2'(g)) begin
           wr_index[g] <= write_slot + 6'd1;
           wr_time[g]  <= hold_time;
+          wr_age[g]   <= written_age;
+        end else if (wr_age[g] != AGE_MAX) begin
+          wr_age[g]   <= wr_age[g] + 18'sd1;
         end
 
         if (silent_lines[g] == LOST_LINES) begin
diff --git a/rtl/phase_loop.sv b/rtl/phase_loop.sv
index dd90d55..9ee464c 100644
--- a/rtl/phase_loop.sv
+++ b/rtl/phase_loop.sv
@@ -7,8 +7,9 @@ module phase_loop import cowrie_pkg::*; (
   input  logic        start,
   input  logic        rate_3g,
   input  logic [15:0] strobe_time,
+  input  logic [15:0] vtime,
   input  logic [5:0]  wr_index [4],
-  input  logic [15:0] wr_time [4],
+  input  logic signed [AGE_BITS-1:0] wr_age [4],
   input  logic [6:0]  fresh [4],
   input  logic [3:0]  present,
   output logic        done,
@@ -46,8 +47,12 @@ module phase_loop import cowrie_pkg::*; (
   localparam int         NEWEST_TAP_LAG = 32 - int'(NEWEST_TAP_OFFSET);
   localparam logic [5:0] PASSED_SPAN    = 6'(63 - NEWEST_TAP_LAG - 3 - 4);
 
-  // Ages below this are the 16-bit age wrapping after 32768 cycles.
-  localparam logic signed [15:0] AGE_WRAPPED = -16'sd8192;
+  // An age of NEWEST_TAP_LAG + 8 samples puts the newest tap at least three
+  // slots past the newest sample, whatever the loop error, so the group has
+  // passed it without a distance on the ring.
+  localparam int PASSED_SAMPLES = NEWEST_TAP_LAG + 8;
+  localparam logic signed [AGE_BITS-1:0] PASSED_AGE_3G = AGE_BITS'(PASSED_SAMPLES * 1547);
+  localparam logic signed [AGE_BITS-1:0] PASSED_AGE_HD = AGE_BITS'((PASSED_SAMPLES * 12375 + 15) / 16);
 
   localparam logic signed [INTEGRAL_BITS:0] INTEGRAL_MAX = 25'sd8388607;
   localparam logic signed [INTEGRAL_BITS:0] INTEGRAL_MIN = -25'sd8388608;
@@ -93,7 +98,8 @@ module phase_loop import cowrie_pkg::*; (
   // Working registers
   logic                            work_clk;
   logic [5:0]                      newest;
-  logic signed [15:0]              age;
+  logic signed [AGE_BITS-1:0]      age;
+  logic                            age_passed;
   logic [6:0]                      group_fresh;
   logic                            usable;
   logic [POSITION_BITS-1:0]        previous;
@@ -119,7 +125,7 @@ module phase_loop import cowrie_pkg::*; (
   logic signed [INTEGRAL_BITS:0]   integral_sum;
   logic [POSITION_BITS-1:0]        error_magnitude;
 
-  assign age_product = 28'((31'(age) * 31'(RECIPROCAL)) >>> 3);
+  assign age_product = 28'((34'(age) * 34'(RECIPROCAL)) >>> 3);
   assign age_offset  = rate_3g ? POSITION_BITS'(age_samples >>> 1) : POSITION_BITS'(age_samples);
   // Proportional gain 2^-5 and integral gain 2^-12 per strobe give a damping
   // of 1 and a loop bandwidth near 120 Hz. The integral has 28 fraction bits.
@@ -130,7 +136,7 @@ module phase_loop import cowrie_pkg::*; (
     // Take the group's inputs and state
     if (step == 3'd0) begin
       newest       <= wr_index[group] - 6'd1;
-      age          <= strobe_time - wr_time[group];
+      age          <= (wr_age[group] == AGE_MAX) ? AGE_MAX : wr_age[group] - AGE_BITS'(vtime - strobe_time);
       group_fresh  <= fresh[group];
       usable       <= present[group] && (fresh[group] >= 7'(INTERP_TAPS));
       previous     <= position[group];
@@ -140,6 +146,7 @@ module phase_loop import cowrie_pkg::*; (
     // Scale the age of the newest sample to samples
     if (step == 3'd1) begin
       age_samples <= age_product;
+      age_passed  <= age >= (rate_3g ? PASSED_AGE_3G : PASSED_AGE_HD);
       new_sample  <= newest != newest_seen[group];
     end
 
@@ -242,13 +249,13 @@ module phase_loop import cowrie_pkg::*; (
   assign newest_lead     = position[group][POSITION_BITS-1:20] + NEWEST_TAP_OFFSET - newest;
   assign passed_now      = (newest_lead != 6'd0) && (newest_lead <= PASSED_SPAN);
 
-  // A wrapped age means the newest sample is at least 32768 cycles old, more
-  // than the loop can place, so it counts as passed. A restart without a new
-  // sample moves the read position by up to the whole ring, so it counts as
-  // passed too.
+  // The newest sample's age decides a pass too far ahead for the ring
+  // distance, so a sample written beside an old newest one keeps the group
+  // silent. A restart without a new sample moves the read position by up to
+  // the whole ring, so it counts as passed too.
   assign passed_next = usable
                     && (passed_now
-                     || (age < AGE_WRAPPED)
+                     || age_passed
                      || ((passed[group] || restarted) && !new_sample));
 
   // Update the record and the audible flag
