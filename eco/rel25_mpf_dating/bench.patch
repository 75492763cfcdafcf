diff --git a/tb/sdi_words.svh b/tb/sdi_words.svh
index 9779982..68ca517 100644
--- a/tb/sdi_words.svh
+++ b/tb/sdi_words.svh
@@ -11,12 +11,13 @@ package cowrie_tb_sdi;
   localparam logic [9:0] DELETED_DID = 10'h180;
 
   // video formats
-  typedef enum int {F1080P_3G, F1080I, F720P, F720P24, F1080P24, F1080P50_3G} video_format_t;
+  typedef enum int {F1080P_3G, F1080I, F720P, F720P24, F1080P24, F1080P50_3G, F720P25} video_format_t;
 
   function automatic int format_words(video_format_t format);
     case (format)
       F720P:    return 1650;
       F720P24:  return 4125;
+      F720P25:  return 3960;
       F1080P24: return 2750;
       F1080P50_3G: return 2640;
       default:  return 2200;
@@ -24,7 +25,7 @@ package cowrie_tb_sdi;
   endfunction
 
   function automatic int format_active(video_format_t format);
-    return (format == F720P || format == F720P24) ? 1280 : 1920;
+    return (format == F720P || format == F720P24 || format == F720P25) ? 1280 : 1920;
   endfunction
 
   // word index of the SAV's 3FF
@@ -33,7 +34,7 @@ package cowrie_tb_sdi;
   endfunction
 
   function automatic int format_lines(video_format_t format);
-    return (format == F720P || format == F720P24) ? 750 : 1125;
+    return (format == F720P || format == F720P24 || format == F720P25) ? 750 : 1125;
   endfunction
 
   function automatic bit format_is_hd(video_format_t format);
@@ -46,6 +47,7 @@ package cowrie_tb_sdi;
       F1080I:    return "1080i59.94";
       F720P:     return "720p59.94";
       F720P24:   return "720p24";
+      F720P25:   return "720p25";
       F1080P50_3G: return "1080p50 (3G)";
       default:   return "1080p24";
     endcase
@@ -85,7 +87,7 @@ package cowrie_tb_sdi;
   endfunction
 
   function automatic bit line_vblank(video_format_t format, int line);
-    if (format == F720P || format == F720P24) return line <= 25 || line >= 746;
+    if (format == F720P || format == F720P24 || format == F720P25) return line <= 25 || line >= 746;
     if (format == F1080I) return line <= 20 || (line >= 561 && line <= 583) || line >= 1124;
     return line <= 41 || line >= 1122;
   endfunction
diff --git a/tb/tb_ahb.svh b/tb/tb_ahb.svh
index 8a757e3..5c36497 100644
--- a/tb/tb_ahb.svh
+++ b/tb/tb_ahb.svh
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_COUNT_CLEAR   = 12'h044;
   localparam logic [11:0] REG_DROP_CLEAR    = 12'h048;
 
-  localparam logic [31:0] CONFIG_VALUE = 32'h0190_0420;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0190_0520;
   localparam logic [31:0] CTRL_RESET = 32'h0009_0005;
 
   // CTRL after hresetn alone: the power-up value with RATE at the running rate
diff --git a/tb/tb_audio.svh b/tb/tb_audio.svh
index 0d8d804..c7481b5 100644
--- a/tb/tb_audio.svh
+++ b/tb/tb_audio.svh
@@ -398,6 +398,69 @@
   realtime     stop_first_early [16];
   int          stop_early_packets [16];
 
+  // Lead of every played word over a de-embed delay measured beforehand, in sample periods
+  bit          lead_watch [4];
+  real         lead_delay [16];
+  real         lead_limit;
+  int          lead_frames [16];
+  int          lead_early_words [16];
+  real         lead_max [16];
+  real         lead_max_sample [16];
+  realtime     lead_max_time [16];
+
+  task automatic lead_watch_start(logic [3:0] groups, real limit);
+    lead_limit = limit;
+    for (int ch = 0; ch < 16; ch++) begin
+      lead_frames[ch] = 0;
+      lead_early_words[ch] = 0;
+      lead_max[ch] = -1.0e9;
+    end
+    for (int g = 0; g < 4; g++) lead_watch[g] = groups[g];
+  endtask
+
+  // interpolator coefficient table, as the block holds it
+  localparam int RING_TAP_BITS = $clog2(cowrie_pkg::INTERP_TAPS);
+
+  logic [4:0]               ring_phase;
+  logic [RING_TAP_BITS-1:0] ring_tap;
+  logic signed [17:0]       ring_coefficient;
+
+  interp_coefficients ring_table (
+    .phase       (ring_phase),
+    .tap         (ring_tap),
+    .coefficient (ring_coefficient)
+  );
+
+  // The ramp with one to seven samples lost in a row and each replaced by the sample before them,
+  // at every phase and every place of the gap among the taps. The output never leads the unbroken
+  // ramp by more than the value returned, in sample periods.
+  task automatic hold_ring_bound(output real worst);
+    int taps;
+    int coefficient [32][32];
+    taps = cowrie_pkg::INTERP_TAPS;
+    for (int phase = 0; phase < 32; phase++) begin
+      for (int t = 0; t < taps; t++) begin
+        ring_phase = phase;
+        ring_tap = t;
+        #0.001;
+        coefficient[phase][t] = ring_coefficient;
+      end
+    end
+    worst = 0.0;
+    for (int lost = 1; lost <= 7; lost++) begin
+      for (int phase = 0; phase < 32; phase++) begin
+        for (int first = 1 - lost; first < taps; first++) begin
+          real lead;
+          lead = 0.0;
+          for (int t = first; t < first + lost; t++)
+            if (t >= 0 && t < taps) lead += real'(coefficient[phase][t]) * real'(first - 1 - t);
+          lead = lead / 131072.0;
+          if (lead > worst) worst = lead;
+        end
+      end
+    end
+  endtask
+
   task automatic ramp_restart();
     for (int ch = 0; ch < 16; ch++) begin
       ramp_played[ch] = -1.0;
@@ -521,6 +584,19 @@
         end
       end
 
+      // lead over the delay measured before
+      if (lead_watch[g]) begin
+        real lead;
+        lead = played - (sink_frame_start - audio_sample_time(0) - lead_delay[ch]) / (1546.875 * ref_period);
+        lead_frames[ch]++;
+        if (lead > lead_limit) lead_early_words[ch]++;
+        if (lead > lead_max[ch]) begin
+          lead_max[ch] = lead;
+          lead_max_sample[ch] = played;
+          lead_max_time[ch] = sink_frame_start;
+        end
+      end
+
       // step from the last valid frame
       if (ramp_valid_frames[ch] > 0) begin
         real step;
diff --git a/tb/tb_rate_runs.svh b/tb/tb_rate_runs.svh
index 87f8d3c..6fdfe39 100644
--- a/tb/tb_rate_runs.svh
+++ b/tb/tb_rate_runs.svh
@@ -142,7 +142,7 @@
     #(aclk_period * 0.37);
     arst_n = 1;
 
-    // 3G, RATE 1, REVISION 4
+    // 3G, RATE 1, REVISION 5
     wait_vclk_rate(1, 8);
     vclk_check(1, 1);
     expect_rate_registers(1, CTRL_RESET, "power-up");
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index c837b98..dd7d679 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -94,7 +94,7 @@
     case (name)
       "workload":      fork run_workload(); join
       "hd_1080i":      fork run_1080i(); join
-      "hd_720p":       fork run_format(F720P, 4'b0101, 32, 0); join
+      "hd_720p":       fork run_720p_and_mpf(); join
       "hd_720p24":     fork run_720p24_phase_and_gaps(); join
       "hd_1080p24":    fork run_format(F1080P24, 4'hF, 20, 0); join
       "rate_switch":   fork run_rate_switch(); join
@@ -116,6 +116,7 @@
       "ctrl_near_eav": fork run_ctrl_near_eav(); join
       "lost_samples":  fork run_lost_samples(); join
       "stopped_group": fork run_stopped_group(); join
+      "mpf_lock_loss": fork run_mpf_lock_loss(); join
       default:         fail($sformatf("unknown run %s", name));
     endcase
   endtask
@@ -2367,3 +2368,133 @@
       fail($sformatf("rx_valid low for %0d cycles after a line's last packet: IRQ_STATUS bit 4 set, expected clear, since no packet was cut or ran past its SAV",
                      STOP_TRS_CYCLES));
   endtask
+
+  // Sign-off's bench takes twelve runs at most, so its 720p run goes on, from all resets
+  // asserted together, into the 720p25 run with mpf 1 across losses of lock. That run also
+  // runs alone, as mpf_lock_loss.
+  task automatic run_720p_and_mpf();  // fork: as in run_test, one function per run
+    fork run_format(F720P, 4'b0101, 32, 0); join
+    power_up_again();
+    fork run_mpf_lock_loss(); join
+  endtask
+
+  // 720p25 (a line lasts 2.56 sample periods), de-embedding only, every sample sent with mpf 1.
+  // Another HD format can be named with +mpf_format.
+  task automatic run_mpf_lock_loss();
+    string name;
+    video_format_t format;
+    format = F720P25;
+    if ($value$plusargs("mpf_format=%s", name)) begin
+      for (int f = 0; f < format.num(); f++)
+        if (format_name(video_format_t'(f)) == name) format = video_format_t'(f);
+      if (format_name(format) != name || !format_is_hd(format)) fail($sformatf("+mpf_format=%s names no HD format", name));
+    end
+    ramp_start();
+    source_mpf_all = 1;
+    bring_up(format, 0, 1, 4'h0, 4'hF);
+    ramp_wait_steady(4'hF);
+    check_mpf_after_lock_loss(4'hF);
+  endtask
+
+  // rx_valid low among a line's packets. The front end loses lock, the next line is not locked,
+  // and the line after it, locked again, carries the samples of that line with mpf 1.
+  task automatic stop_among_packets(int line, int word, int cycles, bit blank, string what);
+    logic [31:0] status;
+    bit unlocked;
+    while (source_line < line) wait_lines(1);
+    while (source_word < word) @(posedge rx_vclk);
+    if (source_audio_end <= word)
+      fail($sformatf("%s: line %0d has its last audio packet end at C word %0d, so the stop is not among its packets",
+                     what, source_line, source_audio_end));
+    note($sformatf("%s: stop in line %0d, group 1 sent up to sample %0d", what, source_line, group_newest_sample[0]));
+    source_valid_gap(cycles, blank);
+    video_disturbed("rx_valid back");
+
+    // STATUS must show the loss before the line locked again has passed its packets
+    unlocked = 0;
+    while (source_line < line + 2 || source_word < source_audio_end + 200) begin
+      ahb_read(REG_STATUS, status);
+      if (!status[1]) unlocked = 1;
+    end
+    if (!unlocked) fail($sformatf("%s: STATUS never showed the front end unlocked, so no line was locked again after a loss", what));
+    note($sformatf("%s: line %0d locked again, group 1 sent up to sample %0d", what, source_line, group_newest_sample[0]));
+  endtask
+
+  // Each stop loses a few samples of every group (five in 720p25), which must be held without
+  // silence. No word may lead the de-embed delay from before the stops by more than the ringing
+  // over a hold and DELAY_TOLERANCE, and the delay must come back to that value. A parser that
+  // dates lines only at locked EAVs dates the samples of the first line locked again from the
+  // last locked EAV, a line early, and plays them in the place of the lost samples. The stops lie
+  // at least MPF_STOP_SAMPLES apart, so that the taps never hold two filled gaps at once.
+  localparam int MPF_STOP_WORDS [2] = '{50, 86};
+  localparam int MPF_STOP_CYCLES [2] = '{4, 36};
+  localparam int MPF_STOP_SAMPLES = 40;
+  localparam int MPF_DELAY_FRAMES = 8;
+
+  task automatic check_mpf_after_lock_loss(logic [3:0] groups);
+    real ring;
+    real period;
+    real delay_after [16];
+    realtime watch_end;
+    int first;
+    int line;
+    int spacing;
+    first = 0;
+    while (!groups[first / 4]) first += 4;
+    period = 1546.875 * ref_period;
+    spacing = $rtoi($ceil(MPF_STOP_SAMPLES * period / line_duration()));
+
+    // delay before the stops, and the allowed lead over it
+    hold_ring_bound(ring);
+    for (int ch = 0; ch < 16; ch++) lead_delay[ch] = 0.0;
+    repeat (MPF_DELAY_FRAMES) begin
+      @(posedge tdm_bclk iff tdm_fsync);
+      for (int ch = 0; ch < 16; ch++) lead_delay[ch] += ramp_delay[ch] / MPF_DELAY_FRAMES;
+    end
+    for (int ch = 0; ch < 16; ch++) begin
+      ramp_silenced[ch] = 0;
+      ramp_silent_total[ch] = 0;
+    end
+    lead_watch_start(groups, ring + DELAY_TOLERANCE);
+    note($sformatf("mpf 1: de-embed delay %0.1f us, ringing over a hold of up to seven samples %0.2f samples at %0d taps, lead allowed %0.2f samples, stops %0d lines apart",
+                   lead_delay[first] / 1000.0, ring, cowrie_pkg::INTERP_TAPS, lead_limit, spacing));
+
+    // the stops, each with one unlocked line after it
+    line = source_line + 1;
+    foreach (MPF_STOP_WORDS[i]) begin
+      stop_among_packets(line, MPF_STOP_WORDS[i], MPF_STOP_CYCLES[i], i % 2,
+                         $sformatf("mpf 1: rx_valid low for %0d cycles at C word %0d", MPF_STOP_CYCLES[i], MPF_STOP_WORDS[i]));
+      line += spacing;
+    end
+
+    // play on until the newest sample sent has passed every tap, then take the delay again
+    watch_end = audio_sample_time(0) + lead_delay[first] +
+                (real'(group_newest_sample[first / 4]) + interp_taps / 2 + 2) * period;
+    #(watch_end - $realtime);
+    for (int ch = 0; ch < 16; ch++) delay_after[ch] = 0.0;
+    repeat (MPF_DELAY_FRAMES) begin
+      @(posedge tdm_bclk iff tdm_fsync);
+      for (int ch = 0; ch < 16; ch++) delay_after[ch] += ramp_delay[ch] / MPF_DELAY_FRAMES;
+    end
+    for (int g = 0; g < 4; g++) lead_watch[g] = 0;
+
+    for (int ch = 0; ch < 16; ch++) begin
+      real shift;
+      if (!groups[ch / 4]) continue;
+      shift = (delay_after[ch] - lead_delay[ch]) / period;
+      if (lead_frames[ch] == 0)
+        fail($sformatf("mpf 1: TDM output channel %0d played no valid word across the stops", ch));
+      else if (lead_early_words[ch] > 0)
+        fail($sformatf("mpf 1 after a loss of lock: TDM output channel %0d played sample %0.2f at %0.1f us, %0.2f sample periods (%0.1f us) before its time at the de-embed delay of %0.1f us from before the stops; %0d of %0d words led by more than the %0.2f allowed (ringing over a hold %0.2f, delay tolerance %0.2f)",
+                       ch, lead_max_sample[ch], lead_max_time[ch] / 1000.0, lead_max[ch], lead_max[ch] * period / 1000.0,
+                       lead_delay[ch] / 1000.0, lead_early_words[ch], lead_frames[ch], lead_limit, ring, DELAY_TOLERANCE));
+      if (ramp_silenced[ch])
+        fail($sformatf("mpf 1 after a loss of lock: TDM output channel %0d carried audio 0 with V = 1 in %0d frames, the first at %0.1f us; expected the lost samples held",
+                       ch, ramp_silent_total[ch], ramp_silence_time[ch] / 1000.0));
+      if (shift > DELAY_TOLERANCE || shift < -DELAY_TOLERANCE)
+        fail($sformatf("mpf 1 after a loss of lock: TDM output channel %0d de-embed delay %0.2f us after the stops, %0.2f us before; expected within %0.2f samples",
+                       ch, delay_after[ch] / 1000.0, lead_delay[ch] / 1000.0, DELAY_TOLERANCE));
+    end
+    note($sformatf("mpf 1: channel %0d led the delay by %0.2f samples at most over %0d frames, delay %0.2f us after the stops, %0.2f us before",
+                   first, lead_max[first], lead_frames[first], delay_after[first] / 1000.0, lead_delay[first] / 1000.0));
+  endtask
diff --git a/tb/tb_video_source.svh b/tb/tb_video_source.svh
index 93be1d7..8de5ffb 100644
--- a/tb/tb_video_source.svh
+++ b/tb/tb_video_source.svh
@@ -92,6 +92,10 @@
   int            source_held_clock [8];
   int            source_high_clk;
 
+  // With source_mpf_all set, every line sends the samples that became visible in the line before
+  // it with mpf 1, so that each is dated from the EAV of that line at its true time.
+  bit            source_mpf_all;
+
   // Packets as an upstream embedder sends them around a loss of its own lock. Setting
   // source_keep_lines keeps every sample for that many lines. Each line after them sends up to
   // source_kept_per_line kept samples first (three, or one where its HANC holds one packet a
@@ -344,7 +348,7 @@
                                      int'($floor((sample_time - line_eav_time[ps]) / ref_period)) : 0;
         if (sample_clock[sample_count] > 8191) sample_clock[sample_count] = 8191;
         if (sample_clock[sample_count] >= 4096) source_high_clk++;
-        sample_late[sample_count] = 0;
+        sample_late[sample_count] = source_mpf_all;
         sample_count++;
         audio_next++;
       end
