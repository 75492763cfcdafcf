diff --git a/tb/tb_ahb.svh b/tb/tb_ahb.svh
index 7e0102d..8a757e3 100644
--- a/tb/tb_ahb.svh
+++ b/tb/tb_ahb.svh
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_COUNT_CLEAR   = 12'h044;
   localparam logic [11:0] REG_DROP_CLEAR    = 12'h048;
 
-  localparam logic [31:0] CONFIG_VALUE = 32'h0190_0320;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0190_0420;
   localparam logic [31:0] CTRL_RESET = 32'h0009_0005;
 
   // CTRL after hresetn alone: the power-up value with RATE at the running rate
diff --git a/tb/tb_audio.svh b/tb/tb_audio.svh
index f0e4d94..0d8d804 100644
--- a/tb/tb_audio.svh
+++ b/tb/tb_audio.svh
@@ -388,6 +388,16 @@
   real         stop_oldest_after [16];
   realtime     stop_oldest_time [16];
 
+  // Once a stopped group receives samples again it may play new ones, so silence is required
+  // only before that. A gap that restarts the fresh count keeps it silent until its taps hold
+  // INTERP_TAPS samples received since.
+  realtime     stop_resume_time [4];
+  bit          stop_restart [4];
+  int          stop_resume_packets [4];
+  int          stop_early_words [16];
+  realtime     stop_first_early [16];
+  int          stop_early_packets [16];
+
   task automatic ramp_restart();
     for (int ch = 0; ch < 16; ch++) begin
       ramp_played[ch] = -1.0;
@@ -411,15 +421,25 @@
     stop_watch[g] = 1;
     stop_newest[g] = group_newest_sample[g];
     stop_time[g] = $realtime;
+    stop_resume_time[g] = 1.0e15;
+    stop_restart[g] = 0;
     for (int ch = 4 * g; ch < 4 * g + 4; ch++) begin
       stop_silent_from[ch] = audio_sample_time(0) + ramp_delay[ch] +
                              (real'(stop_newest[g]) - WATCH_TAPS / 2 + WATCH_TAP_SLACK) * 1546.875 * ref_period;
       stop_frames_after[ch] = 0;
       stop_late_words[ch] = 0;
       stop_older_words[ch] = 0;
+      stop_early_words[ch] = 0;
     end
   endtask
 
+  // samples reach the watched group again, with its fresh count restarted or going on
+  task automatic stop_watch_resume(int g, bit restart);
+    stop_resume_time[g] = $realtime;
+    stop_restart[g] = restart;
+    stop_resume_packets[g] = group_packets[g];
+  endtask
+
   // end the watch and report every channel that played where it had to be silent
   task automatic stop_watch_end(int g, string what);
     stop_watch[g] = 0;
@@ -436,10 +456,14 @@
         fail($sformatf("%s: TDM output channel %0d played %0d valid words older than samples already played, down to sample %0.2f after sample %0.2f at %0.1f us after the stop; expected none below %0.2f",
                        what, ch, stop_older_words[ch], stop_oldest[ch], stop_oldest_after[ch],
                        (stop_oldest_time[ch] - stop_time[g]) / 1000.0, stop_oldest_after[ch] - RAMP_BACK_TOLERANCE));
+      if (stop_early_words[ch] > 0)
+        fail($sformatf("%s: TDM output channel %0d played %0d valid words after samples came again, the first %0.1f us after the stop with %0d packets of group %0d since; the gap restarts the fresh count, so expected audio 0 with V = 1 until %0d",
+                       what, ch, stop_early_words[ch], (stop_first_early[ch] - stop_time[g]) / 1000.0,
+                       stop_early_packets[ch], g + 1, interp_taps));
     end
-    note($sformatf("%s: group %0d watched for %0.1f us after its last sample %0d, silence required from %0.1f us, %0d frames checked there, %0d valid words there, %0d older words",
+    note($sformatf("%s: group %0d watched for %0.1f us after its last sample %0d, silence required from %0.1f us, %0d frames checked there, %0d valid words there, %0d older words, %0d early words",
                    what, g + 1, ($realtime - stop_time[g]) / 1000.0, stop_newest[g], (stop_silent_from[4 * g] - stop_time[g]) / 1000.0,
-                   stop_frames_after[4 * g], stop_late_words[4 * g], stop_older_words[4 * g]));
+                   stop_frames_after[4 * g], stop_late_words[4 * g], stop_older_words[4 * g], stop_early_words[4 * g]));
   endtask
 
   task automatic ramp_frame_check();
@@ -472,7 +496,7 @@
       // A stopped group may play no older word, and must be silent once its taps have passed the
       // newest sample. The watch counts such words and reports each channel once at its end.
       if (stop_watch[g]) begin
-        if (sink_frame_start >= stop_silent_from[ch]) begin
+        if (sink_frame_start >= stop_silent_from[ch] && sink_frame_start < stop_resume_time[g]) begin
           if (stop_late_words[ch] == 0) begin
             stop_first_late[ch] = sink_frame_start;
             stop_first_late_sample[ch] = played;
@@ -487,6 +511,14 @@
           end
           stop_older_words[ch]++;
         end
+        if (stop_restart[g] && sink_frame_start >= stop_resume_time[g] &&
+            group_packets[g] - stop_resume_packets[g] < interp_taps) begin
+          if (stop_early_words[ch] == 0) begin
+            stop_first_early[ch] = sink_frame_start;
+            stop_early_packets[ch] = group_packets[g] - stop_resume_packets[g];
+          end
+          stop_early_words[ch]++;
+        end
       end
 
       // step from the last valid frame
diff --git a/tb/tb_rate_runs.svh b/tb/tb_rate_runs.svh
index 71d746e..87f8d3c 100644
--- a/tb/tb_rate_runs.svh
+++ b/tb/tb_rate_runs.svh
@@ -142,7 +142,7 @@
     #(aclk_period * 0.37);
     arst_n = 1;
 
-    // 3G, RATE 1, REVISION 3
+    // 3G, RATE 1, REVISION 4
     wait_vclk_rate(1, 8);
     vclk_check(1, 1);
     expect_rate_registers(1, CTRL_RESET, "power-up");
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index bb43f48..c837b98 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -93,7 +93,7 @@
   task automatic run_test(string name);  // fork: each run is compiled as a function of its own
     case (name)
       "workload":      fork run_workload(); join
-      "hd_1080i":      fork run_format(F1080I, 4'hF, 60, 0, 1); join
+      "hd_1080i":      fork run_1080i(); join
       "hd_720p":       fork run_format(F720P, 4'b0101, 32, 0); join
       "hd_720p24":     fork run_720p24_phase_and_gaps(); join
       "hd_1080p24":    fork run_format(F1080P24, 4'hF, 20, 0); join
@@ -144,6 +144,13 @@
     fork run_rate_after_hresetn(); join
   endtask
 
+  // 1080i with the model check, then rx_valid low after a line's packets
+  task automatic run_1080i();
+    run_format(F1080I, 4'hF, 60, 0, 1);
+    wait_lines(4);
+    check_stop_not_truncated();
+  endtask
+
   // 3G 1080p59.94, four groups in, all sixteen channels re-embedded and de-embedded
   task automatic run_workload();
     logic [31:0] value;
@@ -1904,6 +1911,12 @@
 
     ramp_wait_steady(4'b0001);
     check_unknown_clock(4'b0001);
+
+    // 1080p50 from here on, at the same rate
+    source_format = F1080P50_3G;
+    video_disturbed("format change");
+    wait_lines(8);
+    check_lost_in_stop(4'b0001);
     check_video_stopped(4'b0001);
   endtask
 
@@ -2032,7 +2045,10 @@
     ramp_wait_steady(4'hF);
     fork
       check_stopped_group(0);
-      check_lost_samples(4'b1110);
+      begin
+        check_lost_samples(4'b1110);
+        check_kept_after_stop(4'b1110);
+      end
     join
   endtask
 
@@ -2232,3 +2248,122 @@
       if (groups[g]) stop_watch_end(g, "rx_valid low");
     ahb_expect(REG_STATUS, 32'h0, 32'hF0);
   endtask
+
+  // rx_valid low just after a line's last audio packet, back before the groups are lost. The
+  // front end locks again on the second EAV after rx_valid returns, and the first packets after
+  // the stop come in the first line from there that carries audio. The line start at the lock
+  // also advances the lost-group timer, so the present bits are polled until those packets
+  // have been decoded. A source that keeps its samples over the stop sends one kept sample of
+  // each group a line from there, and the fresh count goes on. Otherwise the samples of the
+  // stop are lost, and the gap restarts the fresh count.
+  task automatic stop_after_packets(logic [3:0] groups, int cycles, bit keep, string what);
+    int first;
+    int line;
+    logic [31:0] status;
+    logic [3:0] lost;
+    first = 0;
+    while (!groups[first / 4]) first += 4;
+    source_wait_audio_end();
+    if (keep) begin
+      source_kept_per_line = 1;
+      source_keep_lines = 1_000_000;
+    end
+    for (int g = 0; g < 4; g++)
+      if (groups[g]) stop_watch_start(g);
+    note($sformatf("%s: stop at word %0d of line %0d, after sample %0d", what, source_word, source_line,
+                   group_newest_sample[first / 4]));
+    source_valid_gap(cycles, 1);
+    video_disturbed("rx_valid back");
+    line = source_line;
+    for (int g = 0; g < 4; g++)
+      if (groups[g]) stop_watch_resume(g, !keep);
+
+    // send the kept samples from the line locked again
+    if (keep) source_keep_lines = 1;
+
+    lost = 4'h0;
+    while (source_line < line + 2 || source_audio_end == 0 || source_word < source_audio_end + 200) begin
+      ahb_read(REG_STATUS, status);
+      lost |= groups & ~status[7:4];
+    end
+    for (int g = 0; g < 4; g++)
+      if (lost[g])
+        fail($sformatf("%s: group %0d was lost before its first packet after the stop, so the stop is too long to show a late sample",
+                       what, g + 1));
+    note($sformatf("%s: rx_valid back in line %0d, first packets after the stop in line %0d, groups lost before them %b",
+                   what, line, source_line, lost));
+  endtask
+
+  // The source keeps its samples over a stop of STOP_KEPT_CYCLES and then sends one kept sample
+  // of each group a line, each with mpf 1 and CLK 8191, as this block's embedder does when its
+  // HANC holds one packet a group. Each group goes silent during the stop and may then play
+  // only samples newer than any it has played.
+  // The first kept sample must arrive with its group still present and the group's newest sample
+  // 57344 to 65535 vclk cycles old. Here every stop of about 55550 to 57600 cycles returns in the
+  // same line and gives 58000 cycles with the lost-group timer at 15. A stop one line shorter
+  // gives 54900 cycles, and the fault then shows only some lines later.
+  localparam int STOP_KEPT_CYCLES = 56283;
+  localparam int STOP_WATCH_FRAMES = 16;
+
+  task automatic check_kept_after_stop(logic [3:0] groups);
+    string what;
+    what = $sformatf("rx_valid low for %0d cycles, kept samples sent with CLK 8191", STOP_KEPT_CYCLES);
+    ramp_wait_steady(groups, 32);
+    stop_after_packets(groups, STOP_KEPT_CYCLES, 1, what);
+    repeat (STOP_WATCH_FRAMES) @(posedge tdm_bclk iff tdm_fsync);
+    for (int g = 0; g < 4; g++)
+      if (groups[g]) stop_watch_end(g, what);
+    note($sformatf("%s: %0d samples sent with CLK 8191, %0d still kept", what, source_unknown_clk,
+                   source_kept_index.size()));
+  endtask
+
+  // A stop of STOP_LOST_CYCLES loses the samples sent meanwhile, and the source goes on with its
+  // live samples and their true CLK. The first comes about 39 sample periods after the group's
+  // newest, with the group still present. That gap restarts the fresh count, so the group stays
+  // silent until its taps hold samples received since, and never plays an older word.
+  // Only a first sample 57344 to 65535 cycles after the newest reads as no gap. In 1080p50 here,
+  // stops of about 55420 to 56760 cycles give 58781 cycles with the lost-group timer at 15. A
+  // stop of 55000 cycles gives 57234, which is judged as a gap.
+  localparam int STOP_LOST_CYCLES = 56000;
+
+  task automatic check_lost_in_stop(logic [3:0] groups);
+    string what;
+    what = $sformatf("rx_valid low for %0d cycles, samples lost", STOP_LOST_CYCLES);
+    ramp_wait_steady(groups, 32);
+    stop_after_packets(groups, STOP_LOST_CYCLES, 0, what);
+
+    // watch on until the groups play again after their fresh count has restarted
+    ramp_wait_steady(groups);
+    for (int g = 0; g < 4; g++)
+      if (groups[g]) stop_watch_end(g, what);
+  endtask
+
+  // rx_valid low just after a line's last audio packet, back in the middle of a later line. No
+  // packet was cut and none ran past its SAV, so TRUNCATED and IRQ_STATUS bit 4 stay as they were.
+  // In 1080i the stop starts near cycle 68 of a 1100-cycle line, so 1500 cycles end it after the
+  // next line's SAV, and that line's EAV is the first TRS seen.
+  localparam int STOP_TRS_CYCLES = 1500;
+
+  task automatic check_stop_not_truncated();
+    logic [31:0] truncated_before;
+    logic [31:0] truncated_after;
+    logic [31:0] status;
+    ahb_write(REG_IRQ_STATUS, 32'h10);
+    ahb_read(REG_TRUNCATED, truncated_before);
+    source_wait_audio_end();
+    note($sformatf("rx_valid low for %0d cycles from word %0d of line %0d, after its last audio packet",
+                   STOP_TRS_CYCLES, source_word, source_line));
+    source_valid_gap(STOP_TRS_CYCLES, 1);
+    video_disturbed("rx_valid back");
+    wait_lines(3);
+    ahb_read(REG_TRUNCATED, truncated_after);
+    ahb_read(REG_IRQ_STATUS, status);
+    note($sformatf("three lines after rx_valid returned: TRUNCATED %0d, %0d before, IRQ_STATUS %02h", truncated_after,
+                   truncated_before, status[4:0]));
+    if (truncated_after != truncated_before)
+      fail($sformatf("rx_valid low for %0d cycles after a line's last packet: TRUNCATED went from %0d to %0d, expected no change, since no packet was cut or ran past its SAV",
+                     STOP_TRS_CYCLES, truncated_before, truncated_after));
+    if (status[4])
+      fail($sformatf("rx_valid low for %0d cycles after a line's last packet: IRQ_STATUS bit 4 set, expected clear, since no packet was cut or ran past its SAV",
+                     STOP_TRS_CYCLES));
+  endtask
diff --git a/tb/tb_video_source.svh b/tb/tb_video_source.svh
index d2952ab..93be1d7 100644
--- a/tb/tb_video_source.svh
+++ b/tb/tb_video_source.svh
@@ -28,6 +28,7 @@
   longint        cycle;
   bit            source_on;
   bit            source_valid = 1;
+  bit            source_blank;
   video_format_t source_format = F1080P_3G;
   int            source_line = -1;
   int            source_first_line;
@@ -59,6 +60,9 @@
   longint        source_invalid_cycles;
   longint        lines_started;
 
+  // C word after the current line's last audio data packet, 0 in a line without one
+  int            source_audio_end;
+
   // audio of the incoming packets: one 48 kHz clock shared by every group
   bit            audio_started;
   realtime       audio_origin;
@@ -90,13 +94,15 @@
 
   // Packets as an upstream embedder sends them around a loss of its own lock. Setting
   // source_keep_lines keeps every sample for that many lines. Each line after them sends up to
-  // three kept samples first, in order: the first such line with mpf 1 and CLK 8191, later lines
-  // with mpf 0 for a sample of the line before, with mpf 1 and its CLK for one of the line before
-  // that, and with mpf 1 and CLK 8191 for an older one.
+  // source_kept_per_line kept samples first (three, or one where its HANC holds one packet a
+  // group), in order: the first such line with mpf 1 and CLK 8191, later lines with mpf 0 for a
+  // sample of the line before, with mpf 1 and its CLK for one of the line before that, and with
+  // mpf 1 and CLK 8191 for an older one.
   localparam int UNKNOWN_CLOCK = 8191;
   localparam int KEPT_PER_LINE = 3;
 
   int            source_keep_lines;
+  int            source_kept_per_line = KEPT_PER_LINE;
   int            source_resume_line = -1;
   longint        source_kept_index [$];
   int            source_kept_clock [$];
@@ -368,7 +374,7 @@
         source_keep_lines--;
         if (source_keep_lines == 0) source_resume_line = source_line + 1;
       end else begin
-        while (source_kept_index.size() > 0 && sample_count < fresh_first + KEPT_PER_LINE) begin
+        while (source_kept_index.size() > 0 && sample_count < fresh_first + source_kept_per_line) begin
           int home;
           home = source_kept_line.pop_front();
           sample_index[sample_count] = source_kept_index.pop_front();
@@ -455,6 +461,7 @@
       end
       if (corrupt) source_samples_to_corrupt--;
     end
+    source_audio_end = (placed > 0) ? position : 0;
 
     // the rest of the C HANC taken by one packet of another kind, leaving 25 free words before the
     // SAV: too few for an audio packet, enough for the truncated header that a fault may put there
@@ -625,6 +632,13 @@
     end
     hd = format_is_hd(line_format[source_line % LINE_SLOTS]);
     if (!source_valid) source_invalid_cycles++;
+
+    // the zero words of a lost signal belong to no line, so the output checker skips them
+    if (!source_valid && source_blank) begin
+      data = '0;
+      hist_line[h][0] = -1;
+      hist_line[h][1] = -1;
+    end
     rx_data <= data;
     rx_valid <= source_valid;
     rx_format <= hd ? 2'b01 : 2'b10;
@@ -639,13 +653,23 @@
     source_cycle($realtime);
   end
 
-  // rx_valid low for a number of cycles, as a PHY that loses the signal for a moment
-  task automatic source_valid_gap(int cycles);
+  // rx_valid low for a number of cycles, as a PHY that loses the signal for a moment, with the
+  // line's words still on rx_data or, with blank set, all zero
+  task automatic source_valid_gap(int cycles, bit blank = 0);
     @(posedge rx_vclk);
     source_valid = 0;
+    source_blank = blank;
     video_disturbed("rx_valid low");
     repeat (cycles) @(posedge rx_vclk);
     source_valid = 1;
+    source_blank = 0;
+  endtask
+
+  // wait until a line's last audio packet has just passed, well before its SAV
+  task automatic source_wait_audio_end();
+    do @(posedge rx_vclk);
+    while (source_audio_end == 0 || source_word < source_audio_end + 4 || source_word > source_audio_end + 20 ||
+           source_word > format_sav(source_format) - 16);
   endtask
 
   // start the line sequence and the packet audio clock
