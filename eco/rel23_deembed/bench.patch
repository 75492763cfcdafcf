diff --git a/tb/tb_ahb.svh b/tb/tb_ahb.svh
index abaaff1..7e0102d 100644
--- a/tb/tb_ahb.svh
+++ b/tb/tb_ahb.svh
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_COUNT_CLEAR   = 12'h044;
   localparam logic [11:0] REG_DROP_CLEAR    = 12'h048;
 
-  localparam logic [31:0] CONFIG_VALUE = 32'h0190_0220;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0190_0320;
   localparam logic [31:0] CTRL_RESET = 32'h0009_0005;
 
   // CTRL after hresetn alone: the power-up value with RATE at the running rate
diff --git a/tb/tb_audio.svh b/tb/tb_audio.svh
index 83d0f95..f0e4d94 100644
--- a/tb/tb_audio.svh
+++ b/tb/tb_audio.svh
@@ -358,9 +358,36 @@
   int          ramp_words_checked;
   bit          ramp_silenced [16];
   int          ramp_silent_frames [16];
+  int          ramp_silent_total [16];
   int          ramp_valid_after_silence [16];
   realtime     ramp_silence_time [16];
 
+  // advance of the played sample from one valid frame to the next
+  real         ramp_last [16];
+  real         ramp_step_min [16];
+  real         ramp_step_max [16];
+  realtime     ramp_step_min_time [16];
+  realtime     ramp_step_max_time [16];
+
+  // A group whose packets have stopped is watched until it is lost. It may play no valid word
+  // older than one already played, and from the frame in which its newest tap has passed its
+  // newest sample it must carry audio 0 with V = 1.
+  localparam int  WATCH_TAPS = cowrie_pkg::INTERP_TAPS;
+  localparam real WATCH_TAP_SLACK = 2.0;
+
+  bit          stop_watch [4];
+  longint      stop_newest [4];
+  realtime     stop_time [4];
+  realtime     stop_silent_from [16];
+  int          stop_frames_after [16];
+  int          stop_late_words [16];
+  realtime     stop_first_late [16];
+  real         stop_first_late_sample [16];
+  int          stop_older_words [16];
+  real         stop_oldest [16];
+  real         stop_oldest_after [16];
+  realtime     stop_oldest_time [16];
+
   task automatic ramp_restart();
     for (int ch = 0; ch < 16; ch++) begin
       ramp_played[ch] = -1.0;
@@ -369,6 +396,50 @@
       ramp_silent_frames[ch] = 0;
       ramp_valid_after_silence[ch] = 0;
     end
+    ramp_steps_restart();
+  endtask
+
+  task automatic ramp_steps_restart();
+    for (int ch = 0; ch < 16; ch++) begin
+      ramp_step_min[ch] = 1.0e9;
+      ramp_step_max[ch] = -1.0e9;
+    end
+  endtask
+
+  // start watching a group at the frame where its packets stop, from the delay it played at
+  task automatic stop_watch_start(int g);
+    stop_watch[g] = 1;
+    stop_newest[g] = group_newest_sample[g];
+    stop_time[g] = $realtime;
+    for (int ch = 4 * g; ch < 4 * g + 4; ch++) begin
+      stop_silent_from[ch] = audio_sample_time(0) + ramp_delay[ch] +
+                             (real'(stop_newest[g]) - WATCH_TAPS / 2 + WATCH_TAP_SLACK) * 1546.875 * ref_period;
+      stop_frames_after[ch] = 0;
+      stop_late_words[ch] = 0;
+      stop_older_words[ch] = 0;
+    end
+  endtask
+
+  // end the watch and report every channel that played where it had to be silent
+  task automatic stop_watch_end(int g, string what);
+    stop_watch[g] = 0;
+    for (int ch = 4 * g; ch < 4 * g + 4; ch++) begin
+      if (stop_frames_after[ch] == 0)
+        fail($sformatf("%s: TDM output channel %0d was not checked after its newest tap passed sample %0d (%0.1f us after the stop)",
+                       what, ch, stop_newest[g], (stop_silent_from[ch] - stop_time[g]) / 1000.0));
+      if (stop_late_words[ch] > 0)
+        fail($sformatf("%s: TDM output channel %0d carried valid words in %0d of %0d frames, the first (sample %0.2f) %0.1f us after the stop; expected 00000080 (audio 0, V = 1) in every frame from %0.1f us on, once its newest tap passed sample %0d",
+                       what, ch, stop_late_words[ch], stop_frames_after[ch], stop_first_late_sample[ch],
+                       (stop_first_late[ch] - stop_time[g]) / 1000.0, (stop_silent_from[ch] - stop_time[g]) / 1000.0,
+                       stop_newest[g]));
+      if (stop_older_words[ch] > 0)
+        fail($sformatf("%s: TDM output channel %0d played %0d valid words older than samples already played, down to sample %0.2f after sample %0.2f at %0.1f us after the stop; expected none below %0.2f",
+                       what, ch, stop_older_words[ch], stop_oldest[ch], stop_oldest_after[ch],
+                       (stop_oldest_time[ch] - stop_time[g]) / 1000.0, stop_oldest_after[ch] - RAMP_BACK_TOLERANCE));
+    end
+    note($sformatf("%s: group %0d watched for %0.1f us after its last sample %0d, silence required from %0.1f us, %0d frames checked there, %0d valid words there, %0d older words",
+                   what, g + 1, ($realtime - stop_time[g]) / 1000.0, stop_newest[g], (stop_silent_from[4 * g] - stop_time[g]) / 1000.0,
+                   stop_frames_after[4 * g], stop_late_words[4 * g], stop_older_words[4 * g]));
   endtask
 
   task automatic ramp_frame_check();
@@ -377,6 +448,7 @@
       int g;
       real played;
       g = ch / 4;
+      if (stop_watch[g] && sink_frame_start >= stop_silent_from[ch]) stop_frames_after[ch]++;
       if (sink_slots[ch][7]) begin
         if (sink_slots[ch] != 32'h0000_0080)
           fail($sformatf("TDM output channel %0d carries %08h, expected audio 0 with V = 1 or a valid word", ch, sink_slots[ch]));
@@ -384,6 +456,7 @@
         if (!ramp_silenced[ch]) ramp_silence_time[ch] = sink_frame_start;
         ramp_silenced[ch] = 1;
         ramp_silent_frames[ch]++;
+        ramp_silent_total[ch]++;
         continue;
       end
       played = (real'($signed(sink_slots[ch][31:8])) + 8388608.0) / RAMP_STEP;
@@ -393,8 +466,43 @@
       if (played + interp_taps / 2 > real'(group_newest_sample[g]) + 2.1)
         fail($sformatf("TDM output channel %0d plays sample %0.2f, so its newest tap lies past sample %0d, the newest that group %0d sent",
                        ch, played, group_newest_sample[g], g + 1));
-      if (played < ramp_played[ch] - RAMP_BACK_TOLERANCE)
+      if (!stop_watch[g] && played < ramp_played[ch] - RAMP_BACK_TOLERANCE)
         fail($sformatf("TDM output channel %0d plays sample %0.2f after sample %0.2f", ch, played, ramp_played[ch]));
+
+      // A stopped group may play no older word, and must be silent once its taps have passed the
+      // newest sample. The watch counts such words and reports each channel once at its end.
+      if (stop_watch[g]) begin
+        if (sink_frame_start >= stop_silent_from[ch]) begin
+          if (stop_late_words[ch] == 0) begin
+            stop_first_late[ch] = sink_frame_start;
+            stop_first_late_sample[ch] = played;
+          end
+          stop_late_words[ch]++;
+        end
+        if (played < ramp_played[ch] - RAMP_BACK_TOLERANCE) begin
+          if (stop_older_words[ch] == 0 || played < stop_oldest[ch]) begin
+            stop_oldest[ch] = played;
+            stop_oldest_after[ch] = ramp_played[ch];
+            stop_oldest_time[ch] = sink_frame_start;
+          end
+          stop_older_words[ch]++;
+        end
+      end
+
+      // step from the last valid frame
+      if (ramp_valid_frames[ch] > 0) begin
+        real step;
+        step = played - ramp_last[ch];
+        if (step < ramp_step_min[ch]) begin
+          ramp_step_min[ch] = step;
+          ramp_step_min_time[ch] = sink_frame_start;
+        end
+        if (step > ramp_step_max[ch]) begin
+          ramp_step_max[ch] = step;
+          ramp_step_max_time[ch] = sink_frame_start;
+        end
+      end
+      ramp_last[ch] = played;
       if (played > ramp_played[ch]) ramp_played[ch] = played;
       ramp_delay[ch] = sink_frame_start - audio_sample_time(0) - played * 1546.875 * ref_period;
       ramp_valid_frames[ch]++;
diff --git a/tb/tb_rate_runs.svh b/tb/tb_rate_runs.svh
index 3686f13..71d746e 100644
--- a/tb/tb_rate_runs.svh
+++ b/tb/tb_rate_runs.svh
@@ -142,7 +142,7 @@
     #(aclk_period * 0.37);
     arst_n = 1;
 
-    // 3G, RATE 1, REVISION 2
+    // 3G, RATE 1, REVISION 3
     wait_vclk_rate(1, 8);
     vclk_check(1, 1);
     expect_rate_registers(1, CTRL_RESET, "power-up");
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index 7e3b6f2..bb43f48 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -1888,9 +1888,10 @@
     if (embed_control_packets == 0) fail("no control packet was embedded");
   endtask
 
-  // groups 3 and 4 never sent, then group 2 stops
+  // Groups 3 and 4 never sent, then group 2 stops. Group 1 then carries samples of unknown time,
+  // and the run ends with the video lost.
   task automatic run_absent_groups();
-    for (int g = 0; g < 4; g++) group_tone_check[g] = 0;
+    ramp_start();
     bring_up(F1080P_3G, 1, 1, 4'hF, 4'b0011);
     wait_lines(20);
     ahb_expect(REG_STATUS, 32'h30, 32'hF0);
@@ -1900,6 +1901,10 @@
     for (int ch = 4; ch < 16; ch++)
       if (silent_frames[ch] == 0) fail($sformatf("TDM output channel %0d of an absent group was never checked", ch));
     check_embedding_complete();
+
+    ramp_wait_steady(4'b0001);
+    check_unknown_clock(4'b0001);
+    check_video_stopped(4'b0001);
   endtask
 
   // summary and verdict
@@ -2053,8 +2058,8 @@
     ramp_check_on = 1;
   endtask
 
-  // wait until every channel of the groups has played four valid frames in a row
-  task automatic ramp_wait_steady(logic [3:0] groups);
+  // wait until every channel of the groups has played a number of valid frames in a row
+  task automatic ramp_wait_steady(logic [3:0] groups, int frames = 4);
     bit steady;
     int first;
     first = 0;
@@ -2064,7 +2069,7 @@
       @(posedge tdm_bclk iff tdm_fsync);
       steady = 1;
       for (int ch = 0; ch < 16; ch++)
-        if (groups[ch / 4] && ramp_valid_frames[ch] < 4) steady = 0;
+        if (groups[ch / 4] && ramp_valid_frames[ch] < frames) steady = 0;
     end
     if (!steady) fail($sformatf("the ramp of groups %b never played steadily", groups));
     note($sformatf("ramp of groups %b playing, de-embed delay %0.1f us", groups, ramp_delay[first] / 1000.0));
@@ -2099,12 +2104,14 @@
     note($sformatf("six lost samples passed the taps, %0d ramp words checked", ramp_words_checked));
   endtask
 
-  // A group that stops must go silent with V = 1 before its newest tap passes its newest sample,
-  // and stay silent.
+  // A group that stops must go silent with V = 1 once its newest tap passes its newest sample,
+  // and stay silent until it is lost, 16 lines after its last packet. It first plays 32 frames
+  // in a row, so that every slot of its FIFO holds a fresh sample.
   task automatic check_stopped_group(int g);
     realtime stop_time;
     realtime deadline;
     bit silent;
+    ramp_wait_steady(4'b0001 << g, 32);
     for (int ch = 4 * g; ch < 4 * g + 4; ch++) begin
       ramp_silenced[ch] = 0;
       ramp_silent_frames[ch] = 0;
@@ -2112,6 +2119,7 @@
     end
     set_source_groups(source_groups & ~(4'b0001 << g));
     stop_time = $realtime;
+    stop_watch_start(g);
     note($sformatf("group %0d stops after sample %0d", g + 1, group_newest_sample[g]));
 
     // two silent frames on each channel, at the latest when the group is lost 16 lines on
@@ -2125,10 +2133,102 @@
     end
     for (int ch = 4 * g; ch < 4 * g + 4; ch++) begin
       if (ramp_silent_frames[ch] < 2)
-        fail($sformatf("TDM output channel %0d of stopped group %0d did not go silent", ch, g + 1));
+        fail($sformatf("TDM output channel %0d of stopped group %0d carried %0d silent frames in a row by %0.1f us after the stop, expected 2",
+                       ch, g + 1, ramp_silent_frames[ch], ($realtime - stop_time) / 1000.0));
+    end
+
+    // watch on until a frame after the group is lost
+    #(stop_time + 17 * line_duration() + 3 * 512 * aclk_period - $realtime);
+    stop_watch_end(g, "group stopped");
+    for (int ch = 4 * g; ch < 4 * g + 4; ch++) begin
       if (ramp_valid_after_silence[ch] > 0)
-        fail($sformatf("TDM output channel %0d of stopped group %0d played %0d valid words after going silent",
+        fail($sformatf("TDM output channel %0d of stopped group %0d played %0d valid words after going silent, expected none",
                        ch, g + 1, ramp_valid_after_silence[ch]));
     end
     note($sformatf("group %0d silent from %0.0f us after it stopped", g + 1, (ramp_silence_time[4 * g] - stop_time) / 1000.0));
   endtask
+
+  // The source keeps its samples for two lines, as an embedder that has lost its own lock, and
+  // then sends up to three a line, starting with mpf 1 and CLK 8191. Every sample must play
+  // once and in order, without silence, and at the delay from before.
+  localparam real STEP_TOLERANCE = 0.5;
+  localparam real DELAY_TOLERANCE = 0.25;
+
+  task automatic check_unknown_clock(logic [3:0] groups);
+    real delay_before [16];
+    realtime start;
+    realtime watch_end;
+    int first;
+    first = 0;
+    while (!groups[first / 4]) first += 4;
+    for (int ch = 0; ch < 16; ch++) begin
+      if (!groups[ch / 4]) continue;
+      delay_before[ch] = ramp_delay[ch];
+      ramp_silenced[ch] = 0;
+      ramp_silent_total[ch] = 0;
+    end
+    ramp_steps_restart();
+    start = $realtime;
+    source_keep_lines = 2;
+    wait (source_keep_lines == 0 && source_kept_index.size() == 0);
+    note($sformatf("samples kept for two lines up to sample %0d: %0d sent with CLK 8191, %0d with mpf 1 and their CLK, %0d with mpf 0",
+                   group_newest_sample[first / 4], source_unknown_clk, source_kept_late, source_kept_on_time));
+    if (source_unknown_clk == 0) fail("the source sent 0 samples with CLK 8191 after keeping them, expected 1 or more");
+
+    // play on until the last sample kept is four samples past the middle taps
+    watch_end = audio_sample_time(0) + delay_before[first] + (real'(group_newest_sample[first / 4]) + 4.0) * 1546.875 * ref_period;
+    #(watch_end - $realtime);
+    @(posedge tdm_bclk iff tdm_fsync);
+    for (int ch = 0; ch < 16; ch++) begin
+      real shift;
+      if (!groups[ch / 4]) continue;
+      shift = (ramp_delay[ch] - delay_before[ch]) / (1546.875 * ref_period);
+      if (ramp_silenced[ch])
+        fail($sformatf("CLK 8191: TDM output channel %0d carried audio 0 with V = 1 in %0d frames, the first %0.1f us after the samples were kept; expected a valid word in every frame",
+                       ch, ramp_silent_total[ch], (ramp_silence_time[ch] - start) / 1000.0));
+      if (ramp_step_min[ch] < 1.0 - STEP_TOLERANCE)
+        fail($sformatf("CLK 8191: TDM output channel %0d advanced by %0.2f samples in one frame, %0.1f us after the samples were kept; expected %0.2f to %0.2f",
+                       ch, ramp_step_min[ch], (ramp_step_min_time[ch] - start) / 1000.0, 1.0 - STEP_TOLERANCE, 1.0 + STEP_TOLERANCE));
+      if (ramp_step_max[ch] > 1.0 + STEP_TOLERANCE)
+        fail($sformatf("CLK 8191: TDM output channel %0d advanced by %0.2f samples in one frame, %0.1f us after the samples were kept; expected %0.2f to %0.2f",
+                       ch, ramp_step_max[ch], (ramp_step_max_time[ch] - start) / 1000.0, 1.0 - STEP_TOLERANCE, 1.0 + STEP_TOLERANCE));
+      if (shift > DELAY_TOLERANCE || shift < -DELAY_TOLERANCE)
+        fail($sformatf("CLK 8191: TDM output channel %0d de-embed delay %0.2f us, %0.2f us before; expected within %0.2f samples",
+                       ch, ramp_delay[ch] / 1000.0, delay_before[ch] / 1000.0, DELAY_TOLERANCE));
+    end
+    note($sformatf("CLK 8191: channel %0d advanced %0.2f to %0.2f samples a frame over %0.1f us, %0d silent frames, delay %0.2f us, before %0.2f us",
+                   first, ramp_step_min[first], ramp_step_max[first], ($realtime - start) / 1000.0, ramp_silent_total[first],
+                   ramp_delay[first] / 1000.0, delay_before[first] / 1000.0));
+  endtask
+
+  // rx_valid low for good, as a PHY that has lost the signal. Without line starts the lost-group
+  // timer runs on ticks of 4096 vclk cycles. Each group must stay silent from the point where its
+  // newest tap passes its newest sample until it is lost, and play no older word before.
+  localparam int LOST_TICKS = 16;
+  localparam int TICK_CYCLES = 4096;
+
+  task automatic check_video_stopped(logic [3:0] groups);
+    realtime vclk_period;
+    realtime watch_end;
+
+    // a run of 32 frames, so that every slot of the FIFO holds a fresh sample
+    ramp_wait_steady(groups, 32);
+
+    // stop after the HANC of a line, so that every packet built has been received
+    while (source_word < format_sav(source_format) + 200) @(posedge rx_vclk);
+    @(posedge rx_vclk);
+    #0.1;
+    source_on = 0;
+    video_disturbed("rx_valid low");
+    for (int g = 0; g < 4; g++)
+      if (groups[g]) stop_watch_start(g);
+    note($sformatf("rx_valid low from here on, groups %b stopped", groups));
+
+    // on to a frame after the groups are lost
+    vclk_period = format_is_hd(source_format) ? 2.0 * ref_period : ref_period;
+    watch_end = $realtime + (LOST_TICKS + 1) * TICK_CYCLES * vclk_period + 3 * 512 * aclk_period;
+    #(watch_end - $realtime);
+    for (int g = 0; g < 4; g++)
+      if (groups[g]) stop_watch_end(g, "rx_valid low");
+    ahb_expect(REG_STATUS, 32'h0, 32'hF0);
+  endtask
diff --git a/tb/tb_video_source.svh b/tb/tb_video_source.svh
index e636b64..d2952ab 100644
--- a/tb/tb_video_source.svh
+++ b/tb/tb_video_source.svh
@@ -88,6 +88,24 @@
   int            source_held_clock [8];
   int            source_high_clk;
 
+  // Packets as an upstream embedder sends them around a loss of its own lock. Setting
+  // source_keep_lines keeps every sample for that many lines. Each line after them sends up to
+  // three kept samples first, in order: the first such line with mpf 1 and CLK 8191, later lines
+  // with mpf 0 for a sample of the line before, with mpf 1 and its CLK for one of the line before
+  // that, and with mpf 1 and CLK 8191 for an older one.
+  localparam int UNKNOWN_CLOCK = 8191;
+  localparam int KEPT_PER_LINE = 3;
+
+  int            source_keep_lines;
+  int            source_resume_line = -1;
+  longint        source_kept_index [$];
+  int            source_kept_clock [$];
+  int            source_kept_line [$];
+  int            source_unknown_clk;
+  int            source_kept_late;
+  int            source_kept_on_time;
+  longint        source_last_unknown = -1;
+
   // faults to put into the next line (one-shot)
   int            inject_bch_plane = -1;
   int            inject_bch_position;
@@ -338,6 +356,39 @@
       sample_count = fresh_first;
     end
 
+    // keep the samples while the upstream lock is lost, then send the oldest three
+    if (source_keep_lines > 0 || source_kept_index.size() > 0) begin
+      for (int s = fresh_first; s < sample_count; s++) begin
+        source_kept_index.push_back(sample_index[s]);
+        source_kept_clock.push_back(sample_clock[s]);
+        source_kept_line.push_back(source_line);
+      end
+      sample_count = fresh_first;
+      if (source_keep_lines > 0) begin
+        source_keep_lines--;
+        if (source_keep_lines == 0) source_resume_line = source_line + 1;
+      end else begin
+        while (source_kept_index.size() > 0 && sample_count < fresh_first + KEPT_PER_LINE) begin
+          int home;
+          home = source_kept_line.pop_front();
+          sample_index[sample_count] = source_kept_index.pop_front();
+          sample_clock[sample_count] = source_kept_clock.pop_front();
+          sample_late[sample_count] = (home != source_line);
+          if (source_line == source_resume_line || home < source_line - 1) begin
+            sample_clock[sample_count] = UNKNOWN_CLOCK;
+            sample_late[sample_count] = 1;
+            source_unknown_clk++;
+            source_last_unknown = sample_index[sample_count];
+          end else if (home == source_line - 1) begin
+            source_kept_late++;
+          end else begin
+            source_kept_on_time++;
+          end
+          sample_count++;
+        end
+      end
+    end
+
     // data packets in C, samples in time order, groups in order
     position = source_hanc_start;
     placed = 0;
