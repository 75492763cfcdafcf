diff --git a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
index 3c263fe..7429d1f 100644
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -61,7 +61,7 @@ module ahb_registers
   localparam logic [9:0] ADDR_DROP_CLEAR     = 10'h012;
 
   localparam logic [31:0] ID_VALUE     = 32'h4341_4544;
-  localparam logic [7:0]  REVISION     = 8'd2;
+  localparam logic [7:0]  REVISION     = 8'd3;
   localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'(LATENCY), REVISION, 8'(INTERP_TAPS)};
 
   // vclk counters, in register order from CRC_ERR_Y
diff --git a/rtl/deembed_fifo.sv b/rtl/deembed_fifo.sv
index 881a543..d5907c6 100644
--- a/rtl/deembed_fifo.sv
+++ b/rtl/deembed_fifo.sv
@@ -26,6 +26,13 @@ module deembed_fifo (
   localparam logic [11:0] TICK_CYCLES = 12'd4095;
   localparam int          FILL_MAX    = 7;
 
+  // A clock phase word of all ones marks a sample whose time is not known.
+  localparam logic [12:0] CLOCK_UNKNOWN = 13'h1FFF;
+
+  // one nominal sample period, rounded, in 3G and HD vclk cycles
+  localparam logic [15:0] PERIOD_3G = 16'd1547;
+  localparam logic [15:0] PERIOD_HD = 16'd773;
+
   // m + 1.5 sample periods of 1546.875 cycles, rounded up
   localparam logic [16:0] GAP_THRESHOLD [FILL_MAX + 1] = '{
     17'd2321, 17'd3868, 17'd5415, 17'd6961, 17'd8508, 17'd10055, 17'd11602, 17'd13149
@@ -40,8 +47,13 @@ module deembed_fifo (
   logic [1:0]  hold_group;
   logic [31:0] hold_data [4];
   logic [15:0] hold_time;
+  logic        hold_unknown;
+  logic        time_known;
+  logic [15:0] clock_time;
+  logic [15:0] next_time;
   logic [15:0] sample_time;
   logic [15:0] elapsed;
+  logic        elapsed_negative;
   logic [16:0] elapsed_3g;
   logic [2:0]  gap;
   logic        long_gap;
@@ -54,8 +66,27 @@ module deembed_fifo (
   logic [5:0]  write_slot;
   logic [3:0]  fill_pending;
 
-  assign sample_time = smp_line_time + (rate_3g ? {3'd0, smp_clk} : {4'd0, smp_clk[12:1]});
-  assign elapsed_3g  = rate_3g ? {1'b0, elapsed} : {elapsed, 1'b0};
+  // Date a sample of unknown time one nominal period after its group's newest
+  // sample, or at its EAV stamp when the group has no sample yet.
+  assign time_known  = smp_clk != CLOCK_UNKNOWN;
+  assign clock_time  = smp_line_time + (rate_3g ? {3'd0, smp_clk} : {4'd0, smp_clk[12:1]});
+  assign next_time   = wr_time[smp_group] + (rate_3g ? PERIOD_3G : PERIOD_HD);
+
+  always_comb begin
+    if (time_known) begin
+      sample_time = clock_time;
+    end else if (fresh[smp_group] != '0) begin
+      sample_time = next_time;
+    end else begin
+      sample_time = smp_line_time;
+    end
+  end
+
+  // Read the top eighth of the 16-bit elapsed time as below zero, down to
+  // -8192 cycles. The sign bit alone is not enough because a present group
+  // can go 16 lines of 2062.5 cycles without a packet in 720p24.
+  assign elapsed_negative = elapsed[15:13] == 3'b111;
+  assign elapsed_3g       = rate_3g ? {1'b0, elapsed} : {elapsed, 1'b0};
 
   always_comb begin
     gap_found = '0;
@@ -69,33 +100,40 @@ module deembed_fifo (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      busy       <= 1'b0;
-      step       <= '0;
-      hold_group <= '0;
-      hold_data  <= '{default: '0};
-      hold_time  <= '0;
-      elapsed    <= '0;
-      gap        <= '0;
-      long_gap   <= 1'b0;
+      busy         <= 1'b0;
+      step         <= '0;
+      hold_group   <= '0;
+      hold_data    <= '{default: '0};
+      hold_time    <= '0;
+      hold_unknown <= 1'b0;
+      elapsed      <= '0;
+      gap          <= '0;
+      long_gap     <= 1'b0;
     end else begin
       if (smp_valid) begin
-        busy       <= 1'b1;
-        step       <= '0;
-        hold_group <= smp_group;
-        hold_data  <= smp_data;
-        hold_time  <= sample_time;
+        busy         <= 1'b1;
+        step         <= '0;
+        hold_group   <= smp_group;
+        hold_data    <= smp_data;
+        hold_time    <= sample_time;
+        hold_unknown <= !time_known;
       end else if (busy) begin
         busy <= !write_last;
         step <= step + 3'd1;
       end
 
-      // elapsed time, then gap length
+      // elapsed time, then gap length, none for an unknown time or below zero
       if (busy && step == 3'd0) begin
         elapsed <= hold_time - wr_time[hold_group];
       end
       if (busy && step == 3'd1) begin
-        gap      <= gap_found;
-        long_gap <= long_found;
+        if (hold_unknown || elapsed_negative) begin
+          gap      <= '0;
+          long_gap <= 1'b0;
+        end else begin
+          gap      <= gap_found;
+          long_gap <= long_found;
+        end
       end
 
       // shift the next channel down after each write
diff --git a/rtl/phase_loop.sv b/rtl/phase_loop.sv
index 312fb1f..dd90d55 100644
--- a/rtl/phase_loop.sv
+++ b/rtl/phase_loop.sv
@@ -36,6 +36,18 @@ module phase_loop import cowrie_pkg::*; (
 
   // Tap 0 lies this many samples before the integer read position.
   localparam logic [5:0] OLDEST_TAP_OFFSET = 6'((INTERP_TAPS - 1) / 2);
+  localparam logic [5:0] NEWEST_TAP_OFFSET = 6'(INTERP_TAPS - 1 - (INTERP_TAPS - 1) / 2);
+
+  // While samples arrive the newest tap lags the newest sample by
+  // NEWEST_TAP_LAG samples less the age of the newest sample. That age reads
+  // down to a line below zero (2.7 samples in 720p24), and the loop error adds
+  // up to the 4-sample slip limit. A newest tap 1 to PASSED_SPAN slots ahead
+  // of the newest sample has therefore passed it.
+  localparam int         NEWEST_TAP_LAG = 32 - int'(NEWEST_TAP_OFFSET);
+  localparam logic [5:0] PASSED_SPAN    = 6'(63 - NEWEST_TAP_LAG - 3 - 4);
+
+  // Ages below this are the 16-bit age wrapping after 32768 cycles.
+  localparam logic signed [15:0] AGE_WRAPPED = -16'sd8192;
 
   localparam logic signed [INTEGRAL_BITS:0] INTEGRAL_MAX = 25'sd8388607;
   localparam logic signed [INTEGRAL_BITS:0] INTEGRAL_MIN = -25'sd8388608;
@@ -75,6 +87,8 @@ module phase_loop import cowrie_pkg::*; (
   logic [POSITION_BITS-1:0] position [4];
   logic [INTEGRAL_BITS-1:0] integral [4];
   logic [3:0]               running;
+  logic [3:0]               passed;
+  logic [5:0]               newest_seen [4];
 
   // Working registers
   logic                            work_clk;
@@ -90,6 +104,8 @@ module phase_loop import cowrie_pkg::*; (
   logic signed [INTEGRAL_BITS-1:0] integral_new;
   logic                            slip;
   logic                            settled;
+  logic                            new_sample;
+  logic                            restarted;
 
   clock_gate u_work_gate (
     .clk     (clk),
@@ -124,6 +140,7 @@ module phase_loop import cowrie_pkg::*; (
     // Scale the age of the newest sample to samples
     if (step == 3'd1) begin
       age_samples <= age_product;
+      new_sample  <= newest != newest_seen[group];
     end
 
     // Form the input position
@@ -148,6 +165,11 @@ module phase_loop import cowrie_pkg::*; (
         integral_new <= integral_sum[INTEGRAL_BITS-1:0];
       end
     end
+
+    // Note a restart for the passed record
+    if (step == 3'd5) begin
+      restarted <= restart;
+    end
   end
 
   // Update one group's state
@@ -208,18 +230,39 @@ module phase_loop import cowrie_pkg::*; (
 
   // Mark a group audible while its oldest tap holds a fresh sample and its
   // newest tap has not passed the newest sample. Without new samples the read
-  // position runs on, and past the newest slot lies the previous pass.
+  // position runs on, and past the newest slot lies the previous pass. The
+  // distances below are modulo the ring, so the pass is kept in a record per
+  // group until a new sample is written or the group stops being usable.
   logic [5:0] oldest_distance;
+  logic [5:0] newest_lead;
+  logic       passed_now;
+  logic       passed_next;
 
   assign oldest_distance = newest - position[group][POSITION_BITS-1:20] + OLDEST_TAP_OFFSET;
+  assign newest_lead     = position[group][POSITION_BITS-1:20] + NEWEST_TAP_OFFSET - newest;
+  assign passed_now      = (newest_lead != 6'd0) && (newest_lead <= PASSED_SPAN);
+
+  // A wrapped age means the newest sample is at least 32768 cycles old, more
+  // than the loop can place, so it counts as passed. A restart without a new
+  // sample moves the read position by up to the whole ring, so it counts as
+  // passed too.
+  assign passed_next = usable
+                    && (passed_now
+                     || (age < AGE_WRAPPED)
+                     || ((passed[group] || restarted) && !new_sample));
 
+  // Update the record and the audible flag
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      audible <= '0;
+      passed      <= '0;
+      newest_seen <= '{default: '0};
+      audible     <= '0;
     end else if (busy && (step == 3'(LAST_STEP))) begin
-      audible[group] <= usable
-                     && (group_fresh > {1'b0, oldest_distance})
-                     && (oldest_distance >= 6'(INTERP_TAPS - 1));
+      passed[group]      <= passed_next;
+      newest_seen[group] <= newest;
+      audible[group]     <= usable
+                         && !passed_next
+                         && (group_fresh > {1'b0, oldest_distance});
     end
   end
 
