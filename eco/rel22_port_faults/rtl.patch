Release 2.2: mends of the faults seen at the ports, on the frozen RTL with ECO 2's patch

diff --git a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
index 2abe759..3c263fe 100644
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -61,7 +61,7 @@ module ahb_registers
   localparam logic [9:0] ADDR_DROP_CLEAR     = 10'h012;
 
   localparam logic [31:0] ID_VALUE     = 32'h4341_4544;
-  localparam logic [7:0]  REVISION     = 8'd1;
+  localparam logic [7:0]  REVISION     = 8'd2;
   localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'(LATENCY), REVISION, 8'(INTERP_TAPS)};
 
   // vclk counters, in register order from CRC_ERR_Y
diff --git a/rtl/anc_parser.sv b/rtl/anc_parser.sv
index 1fd2a68..8945431 100644
--- a/rtl/anc_parser.sv
+++ b/rtl/anc_parser.sv
@@ -18,6 +18,7 @@ module anc_parser import cowrie_pkg::*; (
   output logic        dec_done,
   output logic [1:0]  dec_group,
   output logic [15:0] dec_line_time,
+  output logic [15:0] dec_line_before,
   output logic        rec_c_valid,
   output logic [12:0] rec_c_start,
   output logic        rec_y_valid,
@@ -27,6 +28,8 @@ module anc_parser import cowrie_pkg::*; (
   output logic [12:0] sum_append_y,
   output logic [12:0] sum_hanc_end,
   output logic [10:0] sum_line,
+  output logic [3:0]  sum_own,
+  output logic        sum_embed,
   output logic        truncated_event,
   output logic        packet_event
 );
@@ -42,7 +45,6 @@ module anc_parser import cowrie_pkg::*; (
   localparam logic [9:0] DC_CONTROL  = 10'h10B;
   localparam logic [39:0] DATA_DIDS    = {10'h2E4, 10'h1E5, 10'h1E6, 10'h2E7};
   localparam logic [39:0] CONTROL_DIDS = {10'h1E0, 10'h2E1, 10'h2E2, 10'h1E3};
-  localparam logic [13:0] DATA_LENGTH  = 14'd31;
   localparam logic [3:0]  RECORD_LIMIT = 4'd15;
 
   function automatic logic [9:0] stream_word(input logic [39:0] video, input int stream, input int slot);
@@ -94,17 +96,20 @@ module anc_parser import cowrie_pkg::*; (
   // per-line limits, stable long before the first HANC word arrives
   logic [12:0] hanc_end;
   logic [12:0] summary_at;
-  logic [13:0] stream_limit;
+  logic        hanc_short;
+  logic [12:0] sav_target;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hanc_end     <= '0;
       summary_at   <= '0;
-      stream_limit <= '0;
+      hanc_short   <= 1'b0;
+      sav_target   <= '0;
     end else begin
       hanc_end     <= (sav_index < 13'(HANC_CUTOFF)) ? sav_index : 13'(HANC_CUTOFF);
       summary_at   <= (hanc_end < 13'd2) ? 13'd0 : hanc_end - 13'd2;
-      stream_limit <= {1'b0, sav_index} - DATA_LENGTH;
+      hanc_short   <= (sav_index < 13'(HANC_CUTOFF));
+      sav_target   <= sav_index + {12'd0, window2.phase};
     end
   end
 
@@ -121,7 +126,6 @@ module anc_parser import cowrie_pkg::*; (
   logic [3:0]  control_match;
   logic        is_data;
   logic [1:0]  data_group;
-  logic        fits_stream;
   logic        window_ok;
 
   assign window_ok = window3.valid && window3.locked && window2.valid && window1.valid;
@@ -146,12 +150,10 @@ module anc_parser import cowrie_pkg::*; (
     end
     is_data    = |data_match;
     data_group = {data_match[3] || data_match[2], data_match[3] || data_match[1]};
-    did_own[C] = (did[C] == DID_DELETED) || |(data_match & own_groups);
-    did_own[Y] = (did[Y] == DID_DELETED) || |(control_match & own_groups);
+    did_own[C] = (did[C] == DID_DELETED) || |(data_match & line_own);
+    did_own[Y] = (did[Y] == DID_DELETED) || |(control_match & line_own);
     dc_good[C] = (dc[C] == DC_DATA);
     dc_good[Y] = (dc[Y] == DC_CONTROL);
-
-    fits_stream = !stream_limit[13] && ({1'b0, start[C]} <= stream_limit);
   end
 
   // summary point: every start below the HANC end has been seen
@@ -173,6 +175,99 @@ module anc_parser import cowrie_pkg::*; (
     end
   end
 
+  // Take OWN and EMBED_EN once per line. They travel with the summary, so
+  // that every later stage handles the line under the same settings.
+  logic [3:0] line_own;
+  logic       line_embed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_own   <= '0;
+      line_embed <= 1'b0;
+    end else if (line_begin) begin
+      line_own   <= own_groups;
+      line_embed <= embed_enable;
+    end
+  end
+
+  // find this line's own SAV, 3FF 000 000 in both streams starting in window 2
+  logic        trs_slot0;
+  logic        trs_slot1;
+  logic [12:0] trs_place;
+  logic        sav_here;
+  logic        sav_before_cutoff;
+  logic        sav_kept;
+
+  assign trs_slot0 = window2.ones[0] && window2.ones[2] && window2.zero[1] && window2.zero[3]
+                  && window1.zero[0] && window1.zero[2];
+  assign trs_slot1 = window2.ones[1] && window2.ones[3] && (window1.zero == 4'hF);
+  assign trs_place = {window2.pair, trs_slot1};
+
+  // The place counts words plus the line phase, as sav_target does. The EAV
+  // also matches here and is cleared by the line start one cycle later.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sav_here          <= 1'b0;
+      sav_before_cutoff <= 1'b0;
+    end else if (line_begin) begin
+      sav_here          <= 1'b0;
+      sav_before_cutoff <= 1'b0;
+    end else if (trs_slot0 || trs_slot1) begin
+      sav_here          <= sav_here || (trs_place == sav_target);
+      sav_before_cutoff <= sav_before_cutoff || ({1'b0, trs_place} < 14'(HANC_CUTOFF) + {13'd0, window2.phase});
+    end
+  end
+
+  // note the line's own SAV, the first TRS after the line start
+  logic        sav_passed;
+  logic        sav_event;
+  logic [12:0] sav_word;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sav_passed <= 1'b0;
+      sav_event  <= 1'b0;
+      sav_word   <= '0;
+    end else begin
+      sav_event <= (trs_slot0 || trs_slot1) && !sav_passed && !line_begin;
+      if (line_begin) begin
+        sav_passed <= 1'b0;
+      end else if (trs_slot0 || trs_slot1) begin
+        sav_passed <= 1'b1;
+      end
+      if ((trs_slot0 || trs_slot1) && !sav_passed) begin
+        sav_word <= trs_place - {12'd0, window2.phase};
+      end
+    end
+  end
+
+  // Keep the end of each stream's latest header before the SAV. Truncation is
+  // judged when the SAV arrives, because the first line of a new format has
+  // its SAV elsewhere than the previous line.
+  logic        pending      [2];
+  logic [13:0] pending_next [2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int s = 0; s < 2; s++) begin
+        pending[s]      <= 1'b0;
+        pending_next[s] <= '0;
+      end
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        if (line_begin || sav_event) begin
+          pending[s] <= 1'b0;
+        end else if (found[s] && !sav_passed) begin
+          pending[s]      <= (start[s][12:3] != '0);
+          pending_next[s] <= next[s];
+        end
+      end
+    end
+  end
+
+  // Plan the line only if its own SAV ends the HANC where the previous line's did.
+  assign sav_kept = hanc_short ? sav_here : !sav_before_cutoff;
+
   // header register
   logic        head_found   [2];
   logic        head_slot    [2];
@@ -207,7 +302,7 @@ module anc_parser import cowrie_pkg::*; (
         head_next[s]    <= next[s];
         head_replace[s] <= did_own[s] && dc_good[s];
       end
-      head_stream  <= found[C] && is_data && (start[C][12:3] != '0) && fits_stream;
+      head_stream  <= found[C] && is_data && (start[C][12:3] != '0) && !sav_passed;
       head_group   <= data_group;
       head_summary <= summary_due;
       head_line    <= line_begin;
@@ -223,20 +318,17 @@ module anc_parser import cowrie_pkg::*; (
   logic [12:0] append     [2];
   logic [3:0]  records_y;
   logic [3:0]  records_c;
+  logic        truncated_late;
 
   always_comb begin
     for (int s = 0; s < 2; s++) begin
       logic in_hanc;
       logic fits_hanc;
-      logic fits_sav;
-      logic before_sav;
       in_hanc       = (head_start[s][12:3] != '0);
       fits_hanc     = (head_next[s] <= {1'b0, hanc_end});
-      fits_sav      = (head_next[s] <= {1'b0, sav_index});
-      before_sav    = (head_start[s] < sav_index);
-      record[s]     = head_found[s] && embed_enable && in_hanc && fits_hanc
+      record[s]     = head_found[s] && line_embed && in_hanc && fits_hanc
                    && head_replace[s] && ((s == C ? records_c : records_y) != RECORD_LIMIT);
-      truncated[s]  = head_found[s] && in_hanc && before_sav && !fits_sav;
+      truncated[s]  = sav_event && pending[s] && (pending_next[s] > {1'b0, sav_word});
       occupies[s]   = head_found[s] && in_hanc && (head_start[s] < hanc_end);
       append_new[s] = fits_hanc ? head_next[s][12:0] : hanc_end;
     end
@@ -258,7 +350,10 @@ module anc_parser import cowrie_pkg::*; (
       sum_append_y    <= '0;
       sum_hanc_end    <= '0;
       sum_line        <= '0;
+      sum_own         <= '0;
+      sum_embed       <= 1'b0;
       truncated_event <= 1'b0;
+      truncated_late  <= 1'b0;
     end else begin
       for (int s = 0; s < 2; s++) begin
         if (head_line) begin
@@ -284,15 +379,19 @@ module anc_parser import cowrie_pkg::*; (
       rec_c_start     <= head_start[C];
       rec_y_valid     <= record[Y];
       rec_y_start     <= head_start[Y];
-      truncated_event <= truncated[C] || truncated[Y];
+      // count a Y and a C packet cut by the same SAV one cycle apart
+      truncated_event <= truncated[C] || truncated[Y] || truncated_late;
+      truncated_late  <= truncated[C] && truncated[Y];
 
       // the summary takes a packet found in its own cycle into account
-      sum_valid <= head_summary;
+      sum_valid <= head_summary && sav_kept;
       if (head_summary) begin
         sum_append_c <= occupies[C] ? append_new[C] : append[C];
         sum_append_y <= occupies[Y] ? append_new[Y] : append[Y];
         sum_hanc_end <= hanc_end;
         sum_line     <= line_number;
+        sum_own      <= line_own;
+        sum_embed    <= line_embed;
       end
     end
   end
@@ -305,6 +404,7 @@ module anc_parser import cowrie_pkg::*; (
   logic [4:0] word_pos [2];
   logic [1:0] done_group;
   logic [15:0] line_time;
+  logic [15:0] line_before;
 
   always_comb begin
     word_en     = '0;
@@ -328,22 +428,26 @@ module anc_parser import cowrie_pkg::*; (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      active        <= 1'b0;
-      position      <= '0;
-      group         <= '0;
-      done_group    <= '0;
-      dec_word_en   <= '0;
-      dec_word_pos  <= '{default: '0};
-      dec_word      <= '{default: '0};
-      dec_done      <= 1'b0;
-      dec_group     <= '0;
-      dec_line_time <= '0;
-      line_time     <= '0;
+      active          <= 1'b0;
+      position        <= '0;
+      group           <= '0;
+      done_group      <= '0;
+      dec_word_en     <= '0;
+      dec_word_pos    <= '{default: '0};
+      dec_word        <= '{default: '0};
+      dec_done        <= 1'b0;
+      dec_group       <= '0;
+      dec_line_time   <= '0;
+      dec_line_before <= '0;
+      line_time       <= '0;
+      line_before     <= '0;
     end else begin
       if (head_stream) begin
         active   <= 1'b1;
         position <= head_slot[C] ? 5'd1 : 5'd2;
         group    <= head_group;
+      end else if (truncated[C]) begin
+        active   <= 1'b0;
       end else if (active) begin
         active   <= (position < 5'd29);
         position <= position + 5'd2;
@@ -358,8 +462,10 @@ module anc_parser import cowrie_pkg::*; (
                       || (dec_word_en[1] && dec_word_pos[1] == 5'd30);
       dec_group       <= done_group;
       dec_line_time   <= line_time;
+      dec_line_before <= line_before;
       if (word.line_start) begin
-        line_time <= vtime;
+        line_time   <= vtime;
+        line_before <= line_time;
       end
     end
   end
diff --git a/rtl/audio_resampler.sv b/rtl/audio_resampler.sv
index bae2bd8..207000b 100644
--- a/rtl/audio_resampler.sv
+++ b/rtl/audio_resampler.sv
@@ -122,7 +122,15 @@ module audio_resampler import cowrie_pkg::*; (
   );
 
   // Ping-pong buffer, one clock gate per word
+  // The words and the gates' bank select have no reset, because aclk reads
+  // one bank without a synchronizer. A clear by vrst_n, or a gate opened
+  // while the reset clears fill_bank, would change that bank under the read.
   logic [27:0] buffer [2][16];
+  logic        write_bank;
+
+  always_ff @(posedge clk) begin
+    write_bank <= fill_bank;
+  end
 
   for (genvar b = 0; b < 2; b++) begin : banks
     for (genvar c = 0; c < 16; c++) begin : words
@@ -130,19 +138,15 @@ module audio_resampler import cowrie_pkg::*; (
 
       clock_gate u_word_gate (
         .clk     (clk),
-        .enable  (result_valid && (result_channel == 4'(c)) && (fill_bank == 1'(b))),
+        .enable  (result_valid && (result_channel == 4'(c)) && (write_bank == 1'(b))),
         .scan_en (scan_en),
         .gclk    (word_clk)
       );
 
       logic [27:0] word;
 
-      always_ff @(posedge word_clk or negedge rst_n) begin
-        if (!rst_n) begin
-          word <= SILENCE;
-        end else begin
-          word <= result_data;
-        end
+      always_ff @(posedge word_clk) begin
+        word <= result_data;
       end
 
       assign buffer[b][c] = word;
@@ -152,9 +156,14 @@ module audio_resampler import cowrie_pkg::*; (
   // Read side in aclk. The bank that vclk filled last is taken at each frame
   // change, so a frame never mixes two banks. The banks are read without a
   // synchronizer because vclk writes only the other bank during that frame.
+  // A vclk reset writes neither bank, and after it that rule holds from the
+  // first bank filled, which is bank 0. Silence is therefore sent from aclk's
+  // own copy of the reset until a frame change takes bank 0.
   logic fill_bank_sync;
+  logic video_running;
   logic frame_toggle_last;
   logic read_bank;
+  logic read_valid;
 
   synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_bank_sync (
     .clk   (aclk),
@@ -163,17 +172,30 @@ module audio_resampler import cowrie_pkg::*; (
     .q     (fill_bank_sync)
   );
 
+  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_vrst_to_aclk (
+    .clk   (aclk),
+    .rst_n (arst_n),
+    .d     (rst_n),
+    .q     (video_running)
+  );
+
   always_ff @(posedge aclk or negedge arst_n) begin
     if (!arst_n) begin
       frame_toggle_last <= 1'b0;
       read_bank         <= 1'b1;
+      read_valid        <= 1'b0;
       pp_rd_data        <= SILENCE;
     end else begin
       frame_toggle_last <= frame_toggle;
       if (frame_toggle != frame_toggle_last) begin
         read_bank <= !fill_bank_sync;
       end
-      pp_rd_data <= buffer[read_bank][pp_rd_channel];
+      if (!video_running) begin
+        read_valid <= 1'b0;
+      end else if ((frame_toggle != frame_toggle_last) && fill_bank_sync) begin
+        read_valid <= 1'b1;
+      end
+      pp_rd_data <= read_valid ? buffer[read_bank][pp_rd_channel] : SILENCE;
     end
   end
 
diff --git a/rtl/bch_decoder.sv b/rtl/bch_decoder.sv
index b824e75..8707292 100644
--- a/rtl/bch_decoder.sv
+++ b/rtl/bch_decoder.sv
@@ -9,6 +9,7 @@ module bch_decoder (
   input  logic        dec_done,
   input  logic [1:0]  dec_group,
   input  logic [15:0] dec_line_time,
+  input  logic [15:0] dec_line_before,
   output logic        smp_valid,
   output logic [1:0]  smp_group,
   output logic [31:0] smp_data [4],
@@ -164,6 +165,7 @@ module bch_decoder (
   logic [9:0] locate_checksum;
   logic [1:0] locate_group;
   logic [15:0] locate_time;
+  logic [15:0] locate_before;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -175,6 +177,7 @@ module bch_decoder (
       locate_checksum  <= '0;
       locate_group     <= '0;
       locate_time      <= '0;
+      locate_before    <= '0;
     end else begin
       locate_valid <= dec_done;
       if (dec_done) begin
@@ -197,6 +200,7 @@ module bch_decoder (
         locate_checksum <= last_checksum;
         locate_group    <= dec_group;
         locate_time     <= dec_line_time;
+        locate_before   <= dec_line_before;
       end
     end
   end
@@ -257,9 +261,10 @@ module bch_decoder (
         check_sum       <= fixed_sum;
         check_checksum  <= locate_checksum;
         smp_group       <= locate_group;
-        smp_line_time   <= locate_time;
-        smp_clk         <= {fixed[7][4:0], fixed[6]};
-        smp_mpf         <= fixed[7][5];
+        // Date an mpf 1 sample from the EAV of the line before, since it waited a line longer.
+        smp_line_time   <= fixed[7][4] ? locate_before : locate_time;
+        smp_clk         <= {fixed[7][5], fixed[7][3:0], fixed[6]};
+        smp_mpf         <= fixed[7][4];
         for (int n = 0; n < 4; n++) begin
           smp_data[n] <= {3'b000,
                           fixed[8 + 4 * n][0],
diff --git a/rtl/cowrie_aed.sv b/rtl/cowrie_aed.sv
index 6a19f81..14abd64 100644
--- a/rtl/cowrie_aed.sv
+++ b/rtl/cowrie_aed.sv
@@ -128,6 +128,7 @@ module cowrie_aed
   logic        dec_done;
   logic [1:0]  dec_group;
   logic [15:0] dec_line_time;
+  logic [15:0] dec_line_before;
   logic        rec_c_valid;
   logic [12:0] rec_c_start;
   logic        rec_y_valid;
@@ -137,6 +138,8 @@ module cowrie_aed
   logic [12:0] sum_append_y;
   logic [12:0] sum_hanc_end;
   logic [10:0] sum_line;
+  logic [3:0]  sum_own;
+  logic        sum_embed;
   logic        truncated_event;
   logic        packet_event;
 
@@ -155,6 +158,7 @@ module cowrie_aed
     .dec_done        (dec_done),
     .dec_group       (dec_group),
     .dec_line_time   (dec_line_time),
+    .dec_line_before (dec_line_before),
     .rec_c_valid     (rec_c_valid),
     .rec_c_start     (rec_c_start),
     .rec_y_valid     (rec_y_valid),
@@ -164,6 +168,8 @@ module cowrie_aed
     .sum_append_y    (sum_append_y),
     .sum_hanc_end    (sum_hanc_end),
     .sum_line        (sum_line),
+    .sum_own         (sum_own),
+    .sum_embed       (sum_embed),
     .truncated_event (truncated_event),
     .packet_event    (packet_event)
   );
@@ -188,6 +194,7 @@ module cowrie_aed
     .dec_done            (dec_done),
     .dec_group           (dec_group),
     .dec_line_time       (dec_line_time),
+    .dec_line_before     (dec_line_before),
     .smp_valid           (smp_valid),
     .smp_group           (smp_group),
     .smp_data            (smp_data),
@@ -346,8 +353,8 @@ module cowrie_aed
     .sum_append_y     (sum_append_y),
     .sum_hanc_end     (sum_hanc_end),
     .sum_line         (sum_line),
-    .own_groups       (own_groups),
-    .embed_enable     (embed_enable),
+    .sum_own          (sum_own),
+    .sum_embed        (sum_embed),
     .ctl_line         (ctl_line),
     .rate_3g          (rate_3g),
     .vtime            (vtime),
diff --git a/rtl/deembed_fifo.sv b/rtl/deembed_fifo.sv
index 24d50b4..881a543 100644
--- a/rtl/deembed_fifo.sv
+++ b/rtl/deembed_fifo.sv
@@ -24,85 +24,214 @@ module deembed_fifo (
   localparam logic [4:0]  LOST_LINES  = 5'd16;
   localparam logic [6:0]  FRESH_MAX   = 7'd127;
   localparam logic [11:0] TICK_CYCLES = 12'd4095;
+  localparam int          FILL_MAX    = 7;
 
-  // hold channels 2-4 while channel 1 is written in the arrival cycle, then
-  // shift them down so that the write always takes the first held word
+  // m + 1.5 sample periods of 1546.875 cycles, rounded up
+  localparam logic [16:0] GAP_THRESHOLD [FILL_MAX + 1] = '{
+    17'd2321, 17'd3868, 17'd5415, 17'd6961, 17'd8508, 17'd10055, 17'd11602, 17'd13149
+  };
+
+  // A sample that comes k periods after the next slot's time is written k
+  // slots further on, so that the slot index keeps to the sample time. The k
+  // skipped slots still hold the previous pass and are filled afterwards with
+  // copies of the sample before them.
   logic        busy;
-  logic [1:0]  channel;
+  logic [2:0]  step;
   logic [1:0]  hold_group;
-  logic [31:0] hold_data [1:3];
+  logic [31:0] hold_data [4];
   logic [15:0] hold_time;
   logic [15:0] sample_time;
+  logic [15:0] elapsed;
+  logic [16:0] elapsed_3g;
+  logic [2:0]  gap;
+  logic        long_gap;
+  logic [2:0]  gap_found;
+  logic        long_found;
+  logic [1:0]  write_channel;
+  logic        write_any;
+  logic        write_last;
+  logic        restart;
+  logic [5:0]  write_slot;
+  logic [3:0]  fill_pending;
 
   assign sample_time = smp_line_time + (rate_3g ? {3'd0, smp_clk} : {4'd0, smp_clk[12:1]});
+  assign elapsed_3g  = rate_3g ? {1'b0, elapsed} : {elapsed, 1'b0};
+
+  always_comb begin
+    gap_found = '0;
+    for (int m = 0; m < FILL_MAX; m++) begin
+      if (elapsed_3g >= GAP_THRESHOLD[m]) begin
+        gap_found = 3'(m + 1);
+      end
+    end
+    long_found = elapsed_3g >= GAP_THRESHOLD[FILL_MAX];
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy       <= 1'b0;
-      channel    <= '0;
+      step       <= '0;
       hold_group <= '0;
       hold_data  <= '{default: '0};
       hold_time  <= '0;
+      elapsed    <= '0;
+      gap        <= '0;
+      long_gap   <= 1'b0;
     end else begin
       if (smp_valid) begin
         busy       <= 1'b1;
-        channel    <= 2'd1;
+        step       <= '0;
         hold_group <= smp_group;
+        hold_data  <= smp_data;
         hold_time  <= sample_time;
       end else if (busy) begin
-        busy    <= (channel != 2'd3);
-        channel <= channel + 2'd1;
+        busy <= !write_last;
+        step <= step + 3'd1;
       end
-      if (smp_valid) begin
-        for (int n = 1; n < 4; n++) begin
-          hold_data[n] <= smp_data[n];
-        end
-      end else begin
+
+      // elapsed time, then gap length
+      if (busy && step == 3'd0) begin
+        elapsed <= hold_time - wr_time[hold_group];
+      end
+      if (busy && step == 3'd1) begin
+        gap      <= gap_found;
+        long_gap <= long_found;
+      end
+
+      // shift the next channel down after each write
+      if (write_any && !smp_valid) begin
+        hold_data[0] <= hold_data[1];
         hold_data[1] <= hold_data[2];
         hold_data[2] <= hold_data[3];
       end
     end
   end
 
-  // write port, one channel a cycle
-  logic [1:0]  write_group;
-  logic [1:0]  write_channel;
-  logic        write_any;
-  logic        write_last;
-  logic [8:0]  write_addr;
-  logic [31:0] write_data;
+  // A gap too long to fill before the taps reach it, or one that comes while
+  // the last is still being filled, starts the fresh count again instead.
+  assign restart       = long_gap || (fresh[hold_group] == '0) || ((gap != '0) && fill_pending[hold_group]);
+  assign write_slot    = wr_index[hold_group] + (restart ? 6'd0 : {3'd0, gap});
+  assign write_any     = busy && !smp_valid && (step >= 3'd2);
+  assign write_channel = 2'(step - 3'd2);
+  assign write_last    = busy && !smp_valid && (step == 3'd5);
+
+  // Copy the sample before a gap into its skipped slots, one channel at a
+  // time. The read waits for a cycle that the interpolator leaves free, and
+  // each write for a cycle without a packet write.
+  logic [5:0]  fill_base [4];
+  logic [2:0]  fill_count [4];
+  logic        fill_busy;
+  logic [1:0]  fill_group;
+  logic [1:0]  fill_channel;
+  logic [1:0]  fill_phase;
+  logic [2:0]  fill_offset;
+  logic [31:0] fill_data;
+  logic        fill_read;
+  logic        fill_write;
+  logic        fill_channel_done;
+  logic [1:0]  fill_next;
   logic [31:0] read_data0;
   logic [31:0] read_data1;
 
+  localparam logic [1:0] FILL_READ    = 2'd0;
+  localparam logic [1:0] FILL_WAIT    = 2'd1;
+  localparam logic [1:0] FILL_CAPTURE = 2'd2;
+  localparam logic [1:0] FILL_WRITE   = 2'd3;
+
+  assign fill_read         = fill_busy && (fill_phase == FILL_READ) && !rd_en;
+  assign fill_write        = fill_busy && (fill_phase == FILL_WRITE) && !write_any;
+  assign fill_channel_done = fill_write && (fill_offset == fill_count[fill_group]);
+
   always_comb begin
-    write_any     = smp_valid || busy;
-    write_group   = smp_valid ? smp_group : hold_group;
-    write_channel = smp_valid ? 2'd0 : channel;
-    write_data    = smp_valid ? smp_data[0] : hold_data[1];
-    write_last    = busy && !smp_valid && (channel == 2'd3);
-    write_addr    = {write_group[0], write_channel, wr_index[write_group]};
+    fill_next = '0;
+    for (int g = 3; g >= 0; g--) begin
+      if (fill_pending[g]) begin
+        fill_next = 2'(g);
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_busy    <= 1'b0;
+      fill_group   <= '0;
+      fill_channel <= '0;
+      fill_phase   <= FILL_READ;
+      fill_offset  <= '0;
+      fill_data    <= '0;
+    end else begin
+      if (!fill_busy) begin
+        fill_busy    <= |fill_pending;
+        fill_group   <= fill_next;
+        fill_channel <= '0;
+        fill_phase   <= FILL_READ;
+        fill_offset  <= 3'd1;
+      end else begin
+        if (fill_read) begin
+          fill_phase <= FILL_WAIT;
+        end
+        if (fill_phase == FILL_WAIT) begin
+          fill_phase <= FILL_CAPTURE;
+        end
+        if (fill_phase == FILL_CAPTURE) begin
+          fill_phase <= FILL_WRITE;
+          fill_data  <= fill_group[1] ? read_data1 : read_data0;
+          // a copy is not a block start
+          fill_data[28] <= 1'b0;
+        end
+        if (fill_write) begin
+          fill_offset <= fill_offset + 3'd1;
+        end
+        if (fill_channel_done) begin
+          fill_phase   <= FILL_READ;
+          fill_offset  <= 3'd1;
+          fill_channel <= fill_channel + 2'd1;
+          fill_busy    <= (fill_channel != 2'd3);
+        end
+      end
+    end
+  end
+
+  // write port, one channel a cycle, packets ahead of copies
+  logic        write_bank;
+  logic [8:0]  write_addr;
+  logic [31:0] write_data;
+  logic        write_enable;
+  logic [8:0]  read_addr;
+
+  always_comb begin
+    write_enable = write_any || fill_write;
+    write_bank   = write_any ? hold_group[1] : fill_group[1];
+    if (write_any) begin
+      write_addr = {hold_group[0], write_channel, write_slot};
+      write_data = hold_data[0];
+    end else begin
+      write_addr = {fill_group[0], fill_channel, fill_base[fill_group] + 6'(fill_offset)};
+      write_data = fill_data;
+    end
+    read_addr = rd_en ? rd_addr : {fill_group[0], fill_channel, fill_base[fill_group]};
   end
 
   sram_512x32 u_de0 (
     .write_clk  (clk),
-    .write_en   (write_any && !write_group[1]),
+    .write_en   (write_enable && !write_bank),
     .write_addr (write_addr),
     .write_data (write_data),
     .read_clk   (clk),
-    .read_en    (rd_en && !rd_bank),
-    .read_addr  (rd_addr),
+    .read_en    ((rd_en && !rd_bank) || (fill_read && !fill_group[1])),
+    .read_addr  (read_addr),
     .read_data  (read_data0),
     .scan_en    (scan_en)
   );
 
   sram_512x32 u_de1 (
     .write_clk  (clk),
-    .write_en   (write_any && write_group[1]),
+    .write_en   (write_enable && write_bank),
     .write_addr (write_addr),
     .write_data (write_data),
     .read_clk   (clk),
-    .read_en    (rd_en && rd_bank),
-    .read_addr  (rd_addr),
+    .read_en    ((rd_en && rd_bank) || (fill_read && fill_group[1])),
+    .read_addr  (read_addr),
     .read_data  (read_data1),
     .scan_en    (scan_en)
   );
@@ -140,7 +269,7 @@ module deembed_fifo (
     end
   end
 
-  // per-group slot index, time, fresh count and lost-group timer
+  // per-group slot index, time, fresh count, lost-group timer and gap record
   logic [4:0] silent_lines [4];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -149,6 +278,9 @@ module deembed_fifo (
       wr_time      <= '{default: '0};
       fresh        <= '{default: '0};
       silent_lines <= '{default: LOST_LINES};
+      fill_pending <= '0;
+      fill_base    <= '{default: '0};
+      fill_count   <= '{default: '0};
     end else begin
       for (int g = 0; g < 4; g++) begin
         if (smp_valid && smp_group == 2'(g)) begin
@@ -158,15 +290,26 @@ module deembed_fifo (
         end
 
         if (write_last && hold_group == 2'(g)) begin
-          wr_index[g] <= wr_index[g] + 6'd1;
+          wr_index[g] <= write_slot + 6'd1;
           wr_time[g]  <= hold_time;
         end
 
         if (silent_lines[g] == LOST_LINES) begin
           fresh[g] <= '0;
+        end else if (write_last && hold_group == 2'(g) && restart) begin
+          fresh[g] <= 7'd1;
         end else if (write_last && hold_group == 2'(g) && fresh[g] != FRESH_MAX) begin
           fresh[g] <= fresh[g] + 7'd1;
         end
+
+        // record a gap to fill, clear it once its last channel is copied
+        if (write_last && hold_group == 2'(g) && !restart && gap != '0) begin
+          fill_pending[g] <= 1'b1;
+          fill_base[g]    <= wr_index[g] - 6'd1;
+          fill_count[g]   <= gap;
+        end else if (fill_channel_done && fill_channel == 2'd3 && fill_group == 2'(g)) begin
+          fill_pending[g] <= 1'b0;
+        end
       end
     end
   end
diff --git a/rtl/embedder.sv b/rtl/embedder.sv
index da19f3e..93873ac 100644
--- a/rtl/embedder.sv
+++ b/rtl/embedder.sv
@@ -14,9 +14,9 @@ module embedder import cowrie_pkg::*; (
   input  logic [12:0] sum_append_y,
   input  logic [12:0] sum_hanc_end,
   input  logic [10:0] sum_line,
+  input  logic [3:0]  sum_own,
+  input  logic        sum_embed,
   // control
-  input  logic [3:0]  own_groups,
-  input  logic        embed_enable,
   input  logic [10:0] ctl_line,
   input  logic        rate_3g,
   input  logic [15:0] vtime,
@@ -45,6 +45,8 @@ module embedder import cowrie_pkg::*; (
   logic [9:0]  place_start [2];
   logic [3:0]  ctl_groups;
   logic [7:0]  frame_count;
+  logic        plan_ready;
+  logic [3:0]  plan_groups;
 
   hanc_accounting u_hanc_accounting (
     .clk          (clk),
@@ -58,9 +60,11 @@ module embedder import cowrie_pkg::*; (
     .sum_append_y (sum_append_y),
     .sum_hanc_end (sum_hanc_end),
     .sum_line     (sum_line),
-    .embed_enable (embed_enable),
-    .own_groups   (own_groups),
+    .sum_own      (sum_own),
+    .sum_embed    (sum_embed),
     .ctl_line     (ctl_line),
+    .plan_ready   (plan_ready),
+    .plan_groups  (plan_groups),
     .line_arm     (line_arm),
     .take         (take),
     .place_valid  (place_valid),
@@ -97,8 +101,8 @@ module embedder import cowrie_pkg::*; (
     .video_locked       (in_word.locked),
     .vtime              (vtime),
     .rate_3g            (rate_3g),
-    .own_groups         (own_groups),
-    .embed_enable       (embed_enable),
+    .plan_ready         (plan_ready),
+    .plan_groups        (plan_groups),
     .avail              (em_avail),
     .head_index         (em_head_index),
     .head_time          (em_head_time),
diff --git a/rtl/hanc_accounting.sv b/rtl/hanc_accounting.sv
index 44d516d..769d679 100644
--- a/rtl/hanc_accounting.sv
+++ b/rtl/hanc_accounting.sv
@@ -12,9 +12,11 @@ module hanc_accounting (
   input  logic [12:0] sum_append_y,
   input  logic [12:0] sum_hanc_end,
   input  logic [10:0] sum_line,
-  input  logic        embed_enable,
-  input  logic [3:0]  own_groups,
+  input  logic [3:0]  sum_own,
+  input  logic        sum_embed,
   input  logic [10:0] ctl_line,
+  output logic        plan_ready,
+  output logic [3:0]  plan_groups,
   input  logic        line_arm,
   input  logic [1:0]  take,
   output logic [1:0]  place_valid,
@@ -76,10 +78,14 @@ module hanc_accounting (
   logic [9:0]  plan_append [2];
   logic [9:0]  plan_end;
   logic [10:0] plan_line;
+  logic [3:0]  plan_own;
+  logic        plan_embed;
   logic        plan_pending;
   logic        control_line;
 
-  assign control_line = plan_pending && embed_enable && (plan_line == ctl_line);
+  assign control_line = plan_pending && plan_embed && (plan_line == ctl_line);
+  assign plan_ready   = plan_pending;
+  assign plan_groups  = plan_embed ? plan_own : 4'd0;
 
   // offered places of the line being merged
   logic       line_active;
@@ -98,6 +104,8 @@ module hanc_accounting (
       end
       plan_end     <= '0;
       plan_line    <= '0;
+      plan_own     <= '0;
+      plan_embed   <= 1'b0;
       plan_pending <= 1'b0;
       line_active  <= 1'b0;
       append_fits  <= '0;
@@ -119,6 +127,8 @@ module hanc_accounting (
       if (sum_valid) begin
         plan_pending <= 1'b1;
         plan_line    <= sum_line;
+        plan_own     <= sum_own;
+        plan_embed   <= sum_embed;
         plan_end     <= clip_index(sum_hanc_end);
         for (int s = 0; s < 2; s++) begin
           plan_count[s]  <= record_count[s] + {3'd0, record_write[s]};
@@ -130,8 +140,8 @@ module hanc_accounting (
       // A plan not taken at its line start is stale and is dropped there.
       if (line_arm) begin
         plan_pending <= 1'b0;
-        line_active  <= plan_pending && embed_enable;
-        ctl_groups   <= control_line ? own_groups : 4'd0;
+        line_active  <= plan_pending && plan_embed;
+        ctl_groups   <= control_line ? plan_own : 4'd0;
         if (ctl_groups != 4'd0) begin
           frame_count <= frame_count + 8'd1;
         end
diff --git a/rtl/packet_builder.sv b/rtl/packet_builder.sv
index d8bfdac..7e9b6af 100644
--- a/rtl/packet_builder.sv
+++ b/rtl/packet_builder.sv
@@ -167,7 +167,7 @@ module packet_builder (
       payload[request_buffer][4] <= request_dbn;
       payload[request_buffer][5] <= DATA_DC;
       payload[request_buffer][6] <= request_clock[7:0];
-      payload[request_buffer][7] <= {2'b00, request_mpf, request_clock[12:8]};
+      payload[request_buffer][7] <= {2'b00, request_clock[12], request_mpf, request_clock[11:8]};
     end
     if (fetch_valid[2]) begin
       for (int w = 0; w < 4; w++) begin
diff --git a/rtl/packet_scheduler.sv b/rtl/packet_scheduler.sv
index 922cea3..ff51f36 100644
--- a/rtl/packet_scheduler.sv
+++ b/rtl/packet_scheduler.sv
@@ -7,8 +7,8 @@ module packet_scheduler (
   input  logic        video_locked,
   input  logic [15:0] vtime,
   input  logic        rate_3g,
-  input  logic [3:0]  own_groups,
-  input  logic        embed_enable,
+  input  logic        plan_ready,
+  input  logic [3:0]  plan_groups,
   // embed FIFO
   input  logic [6:0]  avail [4],
   input  logic [5:0]  head_index [4],
@@ -38,6 +38,8 @@ module packet_scheduler (
   localparam logic [12:0] CLOCK_LIMIT = 13'd8191;
 
   // Samples to send per group on this line, at most three, visited in rounds.
+  // A drain pop issued in the cycle before the line start shows in avail one
+  // edge later, so it is taken off here.
   logic [1:0] remaining [4];
   logic [3:0] round_mask;
   logic [3:0] waiting;
@@ -52,6 +54,8 @@ module packet_scheduler (
   logic [3:0] line_total;
   logic [3:0] pending_groups;
   logic [3:0] issued;
+  logic [6:0] ready_count [4];
+  logic [3:0] line_groups;
 
   always_comb begin
     next_group = 2'd0;
@@ -71,9 +75,10 @@ module packet_scheduler (
   always_comb begin
     line_total = '0;
     for (int g = 0; g < 4; g++) begin
-      line_count[g] = '0;
-      if (embed_enable && own_groups[g]) begin
-        line_count[g] = (avail[g] >= 7'd3) ? 2'd3 : avail[g][1:0];
+      line_count[g]  = '0;
+      ready_count[g] = avail[g] - {6'd0, pop[g]};
+      if (plan_ready && plan_groups[g]) begin
+        line_count[g] = (ready_count[g] >= 7'd3) ? 2'd3 : ready_count[g][1:0];
       end
       line_total        = line_total + {2'd0, line_count[g]};
       pending_groups[g] = remaining[g] != 2'd0;
@@ -81,9 +86,14 @@ module packet_scheduler (
   end
 
   // EAV times at the embedder input: [0] this line, [1] previous, [2] the one before.
+  // An unlocked word between two line starts breaks the chain, and a sample
+  // whose line has no known EAV gets the clock word of an old sample.
   logic [15:0] eav_time [3];
   logic [15:0] span_recent;
   logic [15:0] span_older;
+  logic        unlocked_gap;
+  logic        recent_known;
+  logic        older_known;
 
   // issue pipeline: select, head read, time differences, clock word
   logic        select_valid;
@@ -123,7 +133,7 @@ module packet_scheduler (
   always_comb begin
     for (int g = 0; g < 4; g++) begin
       placed[g] = start_valid && (buffer_group[start_buffer] == 2'(g));
-      flush[g]  = !(embed_enable && own_groups[g] && video_locked);
+      flush[g]  = !line_groups[g];
     end
   end
 
@@ -149,6 +159,10 @@ module packet_scheduler (
       withdraw        <= 1'b0;
       span_recent     <= '0;
       span_older      <= '0;
+      unlocked_gap    <= 1'b1;
+      recent_known    <= 1'b0;
+      older_known     <= 1'b0;
+      line_groups     <= '0;
       select_valid    <= 1'b0;
       select_group    <= '0;
       select_buffer   <= 1'b0;
@@ -164,6 +178,12 @@ module packet_scheduler (
       eav_time[2]  <= eav_time[1];
       span_recent  <= vtime - eav_time[0];
       span_older   <= vtime - eav_time[1];
+      unlocked_gap <= 1'b0;
+      recent_known <= !unlocked_gap;
+      older_known  <= recent_known && !unlocked_gap;
+      if (plan_ready) begin
+        line_groups <= plan_groups;
+      end
       waiting      <= '0;
       buffer_busy  <= '0;
       next_buffer  <= 1'b0;
@@ -176,6 +196,9 @@ module packet_scheduler (
       build_clear  <= 1'b1;
     end else begin
       build_clear <= 1'b0;
+      if (!video_locked) begin
+        unlocked_gap <= 1'b1;
+      end
 
       // Choose the next group in round order.
       select_valid <= issue;
@@ -219,8 +242,11 @@ module packet_scheduler (
     end
   end
 
-  // Pop placed samples, and drain groups that are not embedded one at a time
-  // because avail follows a pop two cycles later.
+  // Pop placed samples, and drain groups that the line at the embedder does
+  // not embed, one at a time because avail follows a pop two cycles later.
+  // Groups embedded from reset to the first planned line are none, so the
+  // frames that end before the relock are discarded. No drain pop starts at
+  // a line start, where the line's sample counts are taken.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pop                <= '0;
@@ -228,7 +254,7 @@ module packet_scheduler (
       pkt_embedded_event <= 1'b0;
     end else begin
       for (int g = 0; g < 4; g++) begin
-        pop[g] <= placed[g] || (flush[g] && (avail[g] != 7'd0) && !pop[g] && !pop_settle[g]);
+        pop[g] <= placed[g] || (flush[g] && !line_begin && (avail[g] != 7'd0) && !pop[g] && !pop_settle[g]);
       end
       pop_settle         <= pop;
       pkt_embedded_event <= start_valid;
@@ -269,7 +295,7 @@ module packet_scheduler (
       head_slot    <= head_index[select_group];
       head_stamp   <= head_time[select_group];
       head_dbn     <= dbn[select_group];
-      head_stale   <= avail[select_group] > 7'd8;
+      head_stale   <= (avail[select_group] > 7'd8) || !recent_known;
 
       delta_valid  <= head_valid && !line_begin;
       delta_group  <= head_group;
@@ -287,7 +313,7 @@ module packet_scheduler (
       phase_slot   <= delta_slot;
       phase_dbn    <= delta_dbn;
       phase_late   <= delta_stale || (delta_recent > span_recent);
-      phase_lost   <= delta_stale || ((delta_recent > span_recent) && (delta_older > span_older));
+      phase_lost   <= delta_stale || ((delta_recent > span_recent) && (!older_known || (delta_older > span_older)));
       phase_cycles <= (delta_recent <= span_recent) ? delta_recent : delta_older;
     end
   end
diff --git a/rtl/phase_loop.sv b/rtl/phase_loop.sv
index caf49c7..312fb1f 100644
--- a/rtl/phase_loop.sv
+++ b/rtl/phase_loop.sv
@@ -206,7 +206,9 @@ module phase_loop import cowrie_pkg::*; (
     assign locked[g]        = group_running && (group_count == 6'd63);
   end
 
-  // Mark a group audible once its oldest tap holds a fresh sample
+  // Mark a group audible while its oldest tap holds a fresh sample and its
+  // newest tap has not passed the newest sample. Without new samples the read
+  // position runs on, and past the newest slot lies the previous pass.
   logic [5:0] oldest_distance;
 
   assign oldest_distance = newest - position[group][POSITION_BITS-1:20] + OLDEST_TAP_OFFSET;
@@ -215,7 +217,9 @@ module phase_loop import cowrie_pkg::*; (
     if (!rst_n) begin
       audible <= '0;
     end else if (busy && (step == 3'(LAST_STEP))) begin
-      audible[group] <= usable && (group_fresh > {1'b0, oldest_distance});
+      audible[group] <= usable
+                     && (group_fresh > {1'b0, oldest_distance})
+                     && (oldest_distance >= 6'(INTERP_TAPS - 1));
     end
   end
 
