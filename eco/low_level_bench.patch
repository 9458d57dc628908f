--- a/tb/brodnica_alc_tb.sv
+++ b/tb/brodnica_alc_tb.sv
@@ -318,6 +318,9 @@
   int step_samples [256];
   int saturated [4];
 
+  // Channels whose DAC samples are not compared, while a coefficient too small to show there adapts
+  bit samples_unchecked [CHANNELS];
+
   // Where a coefficient write to the step in use shows at the DAC, by channel
   bit probe_on [CHANNELS];
   int probe_step [CHANNELS];
@@ -786,7 +789,8 @@
 
   // A channel whose canceller is off shows nothing of its coefficient at the DAC, so each read back is
   // explained by the pending updates and then taken as the committed value
-  function automatic void settle_from_readback(input int channel, input int step, input int re, input int im);
+  function automatic void settle_from_readback(input int channel, input int step, input int re, input int im,
+                                              input int kept_frames = 8);
     coef_history[channel].push_back('{cycle: edge_count, step: step, re: coef_re[channel][step], im: coef_im[channel][step]});
     if (coef_history[channel].size() > 64) void'(coef_history[channel].pop_front());
     if (re != coef_re[channel][step] || im != coef_im[channel][step]) updates_seen[channel]++;
@@ -794,7 +798,7 @@
     coef_im[channel][step] = im;
     landings[channel].delete();
     for (int i = pending[channel].size() - 1; i >= 0; i--) begin
-      if (!pending[channel][i].definite && pending[channel][i].frame < current_frame() - 8) pending[channel].delete(i);
+      if (!pending[channel][i].definite && pending[channel][i].frame < current_frame() - kept_frames) pending[channel].delete(i);
     end
   endfunction
 
@@ -1050,7 +1054,7 @@
           continue;
         end
         if (probe_on[c]) watch_landing(c, entry, word);
-        check_sample(c, entry, word);
+        if (!samples_unchecked[c]) check_sample(c, entry, word);
       end
     end
   endfunction
@@ -1228,7 +1232,8 @@
     step_cands_frame[channel][index] = frame;
     // expire engine candidates that can no longer arrive
     for (int i = pending[channel].size() - 1; i >= 0; i--) begin
-      if (canceller_on[channel] && !pending[channel][i].definite && pending[channel][i].frame < frame - EXPIRY_FRAMES) pending[channel].delete(i);
+      if (canceller_on[channel] && !samples_unchecked[channel] && !pending[channel][i].definite &&
+          pending[channel][i].frame < frame - EXPIRY_FRAMES) pending[channel].delete(i);
     end
   endfunction
 
@@ -2252,6 +2257,7 @@
     int frame;
     int updates;
     int discarded;
+    int landed;
     int data;
     real ratio;
     real lowest;
@@ -2310,11 +2316,14 @@
     $display("FIGURE cycles %0d", window_stop - window_start);
     if (lowest < 1.0) fail($sformatf("samples per cycle %0.4f below 1.0", lowest));
     if (latency_seen != LATENCY) fail($sformatf("forward latency %0d cycles, specified %0d", latency_seen, LATENCY));
+    // The register is read some cycles after the packet leaves, and an update may reach the DAC in
+    // between, so the count is taken before the read.
+    landed = updates_landed(3);
     read_adapt_stat(updates, discarded);
     note($sformatf("adaptation: %0d updates reached the DAC, ADAPT_STAT %0d updates %0d discarded, c = (%0d, %0d)",
-                   updates_landed(3), updates, discarded, coef_re[3][224], coef_im[3][224]));
-    if (updates_landed(3) < 4) fail($sformatf("only %0d coefficient updates reached channel 3", updates_landed(3)));
-    if (updates < updates_landed(3)) fail($sformatf("ADAPT_STAT counts %0d updates, %0d reached the DAC", updates, updates_landed(3)));
+                   landed, updates, discarded, coef_re[3][224], coef_im[3][224]));
+    if (landed < 4) fail($sformatf("only %0d coefficient updates reached channel 3", landed));
+    if (updates < landed) fail($sformatf("ADAPT_STAT counts %0d updates, %0d reached the DAC", updates, landed));
     if (coef_re[3][224] <= 1000) fail($sformatf("ch3 coefficient %0d did not move from 1000 toward %0.0f", coef_re[3][224], cancelling_value(3)));
     check_lane_errors();
     reg_read(REG_BAD_PACKETS, data);
@@ -2745,7 +2754,7 @@
     int frame;
     int updates_after;
     int discarded_after;
-    watchdog_cycles = 95000;
+    watchdog_cycles = 240000;
     set_lane(0, 3, 1.0, 60.0, -2.5e-8);
     set_lane(1, 4, 0.9, 10.0, 0.0);
     set_lane(2, 5, 0.9, 120.0, 0.0);
@@ -2837,6 +2846,8 @@
     adapt_blind(2, 'h05);
     expect_read(coefficient_address(2, 224, 0), 'h7FFF, "ch2 coefficient real part saturated by updates above 0");
     check_coefficient(2, 224);
+
+    adapt_low_level();
     check_lane_errors();
   endtask
 
@@ -3444,6 +3455,81 @@
     check_lane_errors();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Adaptation at a low level: a linear amplifier at -9 dBFS, where a bias in the gain estimate shows in the
+  // settled coefficient
+
+  // Reads the coefficient `rounds` times while the engine adapts, and sums what was read. Each value must
+  // be reachable by the pending updates and is then taken as the committed one. The real part is read one
+  // read earlier than the imaginary part, so the candidates of 12 frames are kept, not 8.
+  task automatic read_while_adapting(input int channel, input int step, input int rounds, output real sum_re,
+                                     output real sum_im, output int updates);
+    int start;
+    int discarded;
+    int re;
+    int im;
+    sum_re = 0.0;
+    sum_im = 0.0;
+    read_adapt_stat(start, discarded);
+    repeat (rounds) begin
+      reg_read(coefficient_address(channel, step, 0), re);
+      re = sign16(re);
+      if (!update_sums_reach(channel, step, 0, re))
+        fail($sformatf("ch%0d coefficient %0d real part reads %0d, no sum of updates from %0d", channel, step, re,
+                       coef_re[channel][step]));
+      reg_read(coefficient_address(channel, step, 1), im);
+      im = sign16(im);
+      if (!update_sums_reach(channel, step, 1, im))
+        fail($sformatf("ch%0d coefficient %0d imaginary part reads %0d, no sum of updates from %0d", channel, step, im,
+                       coef_im[channel][step]));
+      settle_from_readback(channel, step, re, im, 12);
+      sum_re += re;
+      sum_im += im;
+    end
+    read_adapt_stat(updates, discarded);
+    updates = (updates - start) & 'hFF;
+  endtask
+
+  task automatic adapt_low_level();
+    real sum_re;
+    real sum_im;
+    real mean_re;
+    real mean_im;
+    real magnitude;
+    int updates;
+    // complex rms 727, 9 dB under the 2048 of full scale
+    set_lane(1, 4, 1.0, 50.0, 0.0);
+    signal_mode[1] = 2;
+    signal_amplitude[1] = 514;
+    // At this level the coefficient moves a few DAC samples by one step at most, so which of the engine's
+    // candidates landed cannot be told there. Channel 1 is checked through its coefficient reads instead.
+    samples_unchecked[1] = 1;
+    reg_write(coefficient_address(1, 224, 0), 0);
+    reg_write(coefficient_address(1, 224, 1), 0);
+    reg_write(channel_address(1, CH_CTRL), 'h8);
+    reg_write(REG_ADAPT_CTRL, 'h03);
+
+    // about 40 updates to settle, then about 120 in the window
+    read_while_adapting(1, 224, 16, sum_re, sum_im, updates);
+    note($sformatf("ch1: %0d updates to settle", updates));
+    read_while_adapting(1, 224, 48, sum_re, sum_im, updates);
+    reg_write(REG_ADAPT_CTRL, 'h00);
+    mean_re = sum_re / 48;
+    mean_im = sum_im / 48;
+    magnitude = $sqrt(mean_re * mean_re + mean_im * mean_im);
+    note($sformatf("ch1: mean coefficient (%0.1f, %0.1f) over 48 reads and %0d updates", mean_re, mean_im, updates));
+    $display("FIGURE low_level_coefficient %0.1f", magnitude);
+
+    // The reference model's adaptation study under these conditions (loop gain 0.25 at 50 degrees, -9 dBFS,
+    // mu 0, 96 seeds), averaged over every 2.5th of updates 41 to 163 as these reads sample them, settles at
+    // |c| 38 to 64 with g divided toward zero and at 0 to 30 with g rounded to nearest. The bound of 32 lies
+    // between the two.
+    if (magnitude > 32.0)
+      fail($sformatf("ch1 mean coefficient %0.1f behind a linear amplifier at -9 dBFS, the model's bound is 32",
+                     magnitude));
+    if (updates < 100) fail($sformatf("ch1 got %0d updates in the window, expected at least 100", updates));
+  endtask
+
   // Each run has a process of its own. Verilator inlines every task into the process that calls it,
   // and one process that called all twelve runs became a 32 MB C++ function that took about twelve
   // minutes to compile.
