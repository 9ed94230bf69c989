diff --git a/tb/karajo_tb.sv b/tb/karajo_tb.sv
index 6e1318b..dab985a 100644
--- a/tb/karajo_tb.sv
+++ b/tb/karajo_tb.sv
@@ -461,6 +461,18 @@ module karajo_tb;
     return !clock_run[L5] && !l5_clk;
   endfunction
 
+  // L1 epoch of the boundary that starts a capture at sample first, or -1
+  function automatic int boundary_of(input int first);
+    int epoch;
+    epoch = -1;
+    foreach (boundaries[k]) begin
+      if (boundaries[k].first == first) begin
+        epoch = boundaries[k].epoch;
+      end
+    end
+    return epoch;
+  endfunction
+
   always @(posedge l5_clk) begin
     if (!l5_rst_n) begin
       l5_live = 0;
@@ -980,6 +992,7 @@ module karajo_tb;
   bit l5_start_flagged [int];
   int l5_starts [$];
   bit l5_paired [int];
+  int l5_replay_epoch [int];
   logic [15:0] pair_epoch_low = '0;
   bit pair_epoch_valid = 1'b0;
   int l5_pair_checks = 0;
@@ -1006,6 +1019,7 @@ module karajo_tb;
     l5_starts.delete();
     l5_start_flagged.delete();
     l5_paired.delete();
+    l5_replay_epoch.delete();
   end
 
   function automatic int stops_inside(input int marks [$], input int first, input int last, input int margin,
@@ -1125,7 +1139,8 @@ module karajo_tb;
       $display("%0.0f ns: L5 capture %0d from sample %0d, %0d words, checksum %08h, flag %0d", $realtime, capture[7:0],
                first, capture[26:16], sum, capture[8]);
     end
-    hits = stops_inside(l5_stop_marks, first, first + l5_len, 20, unsure);
+    // A stop after the boundary sample delays the first sample and flags the capture
+    hits = stops_inside(l5_stop_marks, first - start_delay, first + l5_len, 20, unsure);
     l5_start_flagged[first] = capture[8];
     if (capture[8]) begin
       l5_flagged_seen++;
@@ -1149,12 +1164,7 @@ module karajo_tb;
     end
     l5_paired[first] = 1'b1;
     reg_read(REG_CORE_L1_READ, l1_read);
-    boundary_epoch = -1;
-    foreach (boundaries[k]) begin
-      if (boundaries[k].first == first) begin
-        boundary_epoch = boundaries[k].epoch;
-      end
-    end
+    boundary_epoch = boundary_of(first);
     epoch = epoch_from_low(l1_read[31:16]);
     if (!pair_epoch_valid || l1_read[31:16] != pair_epoch_low) begin
       fail($sformatf("L5 capture from sample %0d replayed while the L1 pass moved to epoch %0d, pairing undecided",
@@ -1162,6 +1172,7 @@ module karajo_tb;
       return;
     end
     l5_pair_checks++;
+    l5_replay_epoch[first] = epoch;
     if (verbose) begin
       $display("%0.0f ns: L5 capture of boundary %0d replayed beside L1 epoch %0d", $realtime, boundary_epoch, epoch);
     end
@@ -1475,6 +1486,16 @@ module karajo_tb;
     end
   endtask
 
+  // The same for the short runs: core_clk stops while the core only waits
+  // for an L1 capture
+  task automatic idle_core_until(input int sample);
+    if (l1_index < sample - 100) begin
+      halt(CORE);
+      wait_l1_sample(sample);
+      resume(CORE, random_gap(CORE), 1'b1);
+    end
+  endtask
+
   task automatic run_case(input string name);
     bit ok;
     logic [31:0] status;
@@ -2103,6 +2124,12 @@ module karajo_tb;
     int expected;
     int checks_before;
     int adjust [2] = '{0, 16};
+    logic [31:0] passes;
+    int origin;
+    int boundary_sample;
+    int first;
+    int stop_sample;
+    real interval;
     release_resets();
     configure(window_word(40, 32), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 2, 3), l5_word(1'b1, 0));
     start_acquisition();
@@ -2184,14 +2211,125 @@ module karajo_tb;
         fail($sformatf("no L5 capture was replayed with L5_PHASE_ADJ %0d", adjust[k]));
       end
     end
+
+    // Off between the boundary sample and the first sample of the capture
+    // that dwell 1 replays. The start waits for the restart, so the capture
+    // must be flagged, replayed whole and counted as flagged by the core.
+    configure(window_word(40, 25), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 200, 2),
+              l5_word(1'b1, 0));
+    start_acquisition();
+    poll_resume();
+    origin = l1_index / epoch_len;
+    idle_core_until((origin + 2) * epoch_len - 300);
+    wait_l1_sample((origin + 2) * epoch_len + 400);
+    halt(CORE);
+    wait_boundary_seen(origin + 3, boundary_sample);
+    while (l5_index < boundary_sample + 60) begin
+      @(posedge l5_clk);
+    end
+    stop_domain(L5, 10000.0, random_gap(L5));
+    stop_sample = l5_stop_marks[$];
+    wait_l1_sample((origin + 4) * epoch_len - 300);
+    resume(CORE, random_gap(CORE), 1'b1);
+    finish_acquisition(1.0e6);
+    first = capture_of_boundary(origin + 3);
+    reg_read(REG_CORE_CAPTURES, value);
+    reg_read(REG_CORE_PASSES, passes);
+    if (first < 0) begin
+      fail($sformatf("bench: no L5 capture of boundary %0d to stop before its first sample", origin + 3));
+    end
+    else begin
+      if (!l5_start_flagged.exists(first) || !l5_start_flagged[first]) begin
+        fail($sformatf("L5 capture from sample %0d not flagged, although l5_clk stopped after its boundary sample %0d",
+                       first, boundary_sample));
+      end
+      if (!l5_replay_epoch.exists(first) || passes[31:16] != 1 || value[23:16] != 8'd1) begin
+        fail($sformatf("L5 capture of boundary %0d stopped before its first sample: %0d L5 passes, %0d flagged captures read, expected one of each",
+                       origin + 3, passes[31:16], value[23:16]));
+      end
+    end
+    $display("l5off: l5_clk stopped at sample %0d, after boundary sample %0d, capture from %0d flag %0d, core captures %08h, passes %08h",
+             stop_sample, boundary_sample, first, first >= 0 && l5_start_flagged.exists(first) && l5_start_flagged[first],
+             value, passes);
+
+    // Off across four boundaries while core_clk is stopped ahead of dwell 1,
+    // so that the only L5 capture there when the core returns is from
+    // boundary E+4 of the dwell's L1 epoch E. Its lag is 4, not 0, so the
+    // dwell must skip its L5 evidence and run no L5 pass. The poller slows
+    // down while the core is stopped, because the stop lasts six epochs.
+    interval = poll_interval;
+    configure(window_word(40, 25), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 2, 2), l5_word(1'b1, 0));
+    start_acquisition();
+    poll_resume();
+    origin = l1_index / epoch_len;
+    idle_core_until((origin + 2) * epoch_len - 300);
+    wait_l1_sample((origin + 2) * epoch_len + 400);
+    halt(CORE);
+    poll_interval = 5.0 * interval;
+    wait_l1_sample((origin + 3) * epoch_len - 400);
+    halt(L5);
+    wait_l1_sample((origin + 6) * epoch_len + 400);
+    resume(L5, random_gap(L5), 1'b1);
+    wait_l1_sample((origin + 8) * epoch_len + 400);
+    poll_interval = interval;
+    resume(CORE, random_gap(CORE), 1'b1);
+    finish_acquisition(1.0e6);
+    reg_read(REG_CORE_CAPTURES, value);
+    reg_read(REG_CORE_PASSES, passes);
+    if (capture_of_boundary(origin + 7) < 0 || core_l1_epochs.size() == 0 || core_l1_epochs[$] != origin + 3) begin
+      fail($sformatf("bench: dwell 1 did not meet an L5 capture four epochs newer than its L1 capture (epoch %0d)",
+                     origin + 3));
+    end
+    if (passes[31:16] != 0 || value[31:24] != 8'd1) begin
+      fail($sformatf("dwell of L1 epoch %0d with only the L5 capture of boundary %0d waiting: %0d L5 passes and %0d skips, expected none and one",
+                     origin + 3, origin + 7, passes[31:16], value[31:24]));
+    end
+    $display("l5off: dwell of L1 epoch %0d beside the L5 capture of boundary %0d, core captures %08h, passes %08h",
+             origin + 3, origin + 7, value, passes);
+  endtask
+
+  // Waits until the L5 side sees the boundary of an epoch, and gives the sample
+  // index taken at that edge
+  task automatic wait_boundary_seen(input int epoch, output int sample);
+    realtime deadline;
+    deadline = $realtime + 4.0 * epoch_len * L1_PERIOD;
+    sample = -1;
+    while (sample < 0 && $realtime < deadline) begin
+      @(posedge l5_clk);
+      #2;
+      foreach (boundaries[k]) begin
+        if (boundaries[k].epoch == epoch && boundaries[k].first >= 0) begin
+          sample = boundaries[k].first - start_delay;
+        end
+      end
+    end
+    if (sample < 0) begin
+      fail($sformatf("bench: the L5 side never saw boundary %0d", epoch));
+    end
   endtask
 
+  function automatic int capture_of_boundary(input int epoch);
+    int first;
+    first = -1;
+    foreach (l5_starts[k]) begin
+      if (boundary_of(l5_starts[k]) == epoch) begin
+        first = l5_starts[k];
+      end
+    end
+    return first;
+  endfunction
+
   // Start after a long idle interval, satellite moved at the start
   task automatic run_stale();
     logic [31:0] counted;
     logic [31:0] value;
+    logic [31:0] passes;
     int epoch_at_start;
     int base;
+    int origin;
+    int dwell_base;
+    int start_base;
+    real interval;
     sat_on = 1'b1;
     sat_chip_before = 10;
     sat_chip_after = 10;
@@ -2242,6 +2380,66 @@ module karajo_tb;
     reg_read(REG_CORE_CAPTURES, value);
     $display("stale: start in epoch %0d, first capture epoch %0d, core captures %08h, %0d reports", epoch_at_start,
              last_core_l1[31:16], value, reports.size() - base);
+
+    // An L5 capture two epochs newer than its dwell is kept for the next
+    // dwell. core_clk stops in the L5 passes of dwell 1, after u_l1_buf is
+    // released, until two more boundaries have passed. L1 captures the first
+    // of them for dwell 2, and L5 only the boundary after the second.
+    dwell_base = core_l1_epochs.size();
+    start_base = l5_starts.size();
+    reg_write(REG_WINDOW, window_word(300, 25));
+    reg_write(REG_TEST, test_word(127, -128, 4, 0, 0));
+    reg_write(REG_CAPTURE, capture_word(64, 0, 4));
+    reg_write(REG_L5, l5_word(1'b1, 0));
+    start_acquisition();
+    poll_resume();
+    origin = l1_index / epoch_len;
+    idle_core_until((origin + 2) * epoch_len - 300);
+    wait_l1_sample((origin + 2) * epoch_len + 500);
+    idle_core_until((origin + 4) * epoch_len - 300);
+    reg_read(REG_CORE_PASSES, passes);
+    while (passes[31:16] == 0 && $realtime < 1.0e7) begin
+      reg_read(REG_CORE_PASSES, passes);
+    end
+    halt(CORE);
+    interval = poll_interval;
+    poll_interval = 5.0 * interval;
+    wait_l1_sample((origin + 6) * epoch_len + 300);
+    poll_interval = interval;
+    resume(CORE, random_gap(CORE), 1'b1);
+    finish_acquisition(1.5e6);
+    if (core_l1_epochs.size() < dwell_base + 3
+        || capture_of_boundary(core_l1_epochs[dwell_base + 2] + 2) < 0) begin
+      fail("bench: dwell 2 met no L5 capture two epochs newer than its L1 capture");
+    end
+    check_l5_kept(dwell_base, start_base);
+    reg_read(REG_CORE_CAPTURES, value);
+    reg_read(REG_CORE_PASSES, passes);
+    $display("stale: newer L5 capture kept, L1 epochs from %0d, core captures %08h, passes %08h", origin, value, passes);
+  endtask
+
+  // Every L5 capture of boundary B is replayed by the first dwell whose L1
+  // epoch is B - 1 or more, when that epoch is B - 1 or B. Dwells of the
+  // acquisition are core_l1_epochs from dwell_base on, and dwell 0, which
+  // builds the list, takes no L5 evidence.
+  task automatic check_l5_kept(input int dwell_base, input int start_base);
+    int boundary;
+    int dwell;
+    for (int k = start_base; k < l5_starts.size(); k++) begin
+      boundary = boundary_of(l5_starts[k]);
+      dwell = -1;
+      for (int d = core_l1_epochs.size() - 1; d >= dwell_base; d--) begin
+        if (core_l1_epochs[d] >= boundary - 1) begin
+          dwell = d;
+        end
+      end
+      if (dwell > dwell_base && core_l1_epochs[dwell] <= boundary) begin
+        if (!l5_replay_epoch.exists(l5_starts[k]) || l5_replay_epoch[l5_starts[k]] != core_l1_epochs[dwell]) begin
+          fail($sformatf("L5 capture of boundary %0d (sample %0d) was not replayed by dwell %0d of L1 epoch %0d",
+                         boundary, l5_starts[k], dwell - dwell_base, core_l1_epochs[dwell]));
+        end
+      end
+    end
   endtask
 
   // Ring reset in the middle of a frame, then a frame at the first cycle the
@@ -2282,12 +2480,35 @@ module karajo_tb;
     status = frame[47:16];
   endtask
 
+  // With no L5 pass in an acquisition, list dwell d is the d-th to skip its L5
+  // evidence. Waits for that count in CORE_CAPTURES[31:24] up to L1 sample limit.
+  task automatic wait_l5_skip(input string situation, input int dwell, input int limit);
+    logic [31:0] status;
+    logic [31:0] state;
+    logic [31:0] value;
+    logic [31:0] passes;
+    reg_read(REG_CORE_CAPTURES, value);
+    while (value[31:24] < dwell && l1_index < limit) begin
+      #(2000.0);
+      reg_read(REG_CORE_CAPTURES, value);
+    end
+    if (value[31:24] < dwell) begin
+      reg_read(REG_STATUS, status);
+      reg_read(REG_CORE_STATE, state);
+      reg_read(REG_CORE_PASSES, passes);
+      fail($sformatf("%s: list dwell %0d did not skip its L5 evidence, an epoch after its L1 capture the core is in dwell %0d, sequencer state %0d, core captures %08h, passes %08h",
+                     situation, dwell, status[15:8], state[7:4], value, passes));
+    end
+  endtask
+
   // Each reset alone in mid-traffic, at its minimum length
   task automatic run_reset_each();
     logic [31:0] status;
     logic [31:0] value;
+    logic [31:0] passes;
     int restart_epoch;
     realtime ring_back;
+    realtime deadline;
     release_resets();
     configure(window_word(200, 64), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 1, 255), l5_word(1'b1, 0));
     start_acquisition();
@@ -2420,8 +2641,103 @@ module karajo_tb;
                "L1 pass that met an L1 reset with core_clk stopped");
     expect_reg(REG_CORE_L1_CHECKSUM, 32'hFFFF_FFFF, l1_checksum(restart_epoch),
                "words read by the L1 pass that met an L1 reset with core_clk stopped");
+
+    // L5 reset in epoch 6, while armed with u_l5_buf0..2 free. The count
+    // synchronizers refill with a count other than the cleared one, which is
+    // no boundary, so the first capture starts at boundary 7.
+    ring_write(REG_CONTROL, CLEAR);
+    configure(window_word(200, 25), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 1, 1), l5_word(1'b1, 0));
+    idle_core_until(6 * epoch_len + 100);
+    wait_l1_sample(6 * epoch_len + 200);
+    start_acquisition();
+    poll_resume();
+    wait_l1_sample(6 * epoch_len + 600);
+    poll_pause();
+    pulse_reset(L5, RESET_MIN);
+    poll_resume();
+    wait_l1_sample(6 * epoch_len + 700);
+    idle_core_until(8 * epoch_len - 300);
+    finish_acquisition(1.0e6);
+    if (l5_starts.size() == 0) begin
+      fail("no L5 capture after an L5 reset in epoch 6");
+    end
+    else begin
+      if (boundary_of(l5_starts[0]) != 7) begin
+        fail($sformatf("first L5 capture after an L5 reset in epoch 6 starts at sample %0d, boundary %0d, expected boundary 7",
+                       l5_starts[0], boundary_of(l5_starts[0])));
+      end
+      $display("reset_each: first L5 capture after the L5 reset in epoch 6 from sample %0d, boundary %0d", l5_starts[0],
+               boundary_of(l5_starts[0]));
+    end
+
+    // L1 reset while armed with u_l5_buf0..2 free. The L1 count clears at
+    // once, and an L5 capture that follows must still start at a boundary.
+    ring_write(REG_CONTROL, CLEAR);
+    start_acquisition();
+    poll_resume();
+    #(20000.0);
+    poll_pause();
+    pulse_reset(L1, RESET_MIN);
+    poll_resume();
+    wait_idle(50000.0, status);
+    expect_reg(REG_STATUS, 32'h0000_000F, 32'h0000_0008, "L1 reset while L5 is armed aborts with L1_RESET_ABORT");
+    idle_core_until(epoch_len + 300);
+    poll_pause();
+    poll_once();
     $display("reset_each: %0d L1 and %0d L5 captures checked, %0d core L1 reads", l1_captures_seen, l5_captures_seen,
              core_l1_checks);
+
+    // An acquisition with L5 on while the L5 domain is down, held in reset
+    // with l5_clk running for list dwell 1, then released with l5_clk stopped
+    // since the reset for list dwell 2. The domain raises no stop acknowledge,
+    // so each list dwell must find the L5 link down and skip its L5 evidence.
+    // The L1 reset puts the L1 epochs back on the bench's grid, because after
+    // the last one the L1 domain counts 512-word epochs until it is armed.
+    ring_write(REG_CONTROL, CLEAR);
+    set_reset(L5, 1'b0);
+    pulse_reset(L1, RESET_MIN);
+    configure(window_word(200, 25), 32'h0, test_word(127, -128, 4, 0, 0), capture_word(64, 0, 3), l5_word(1'b1, 0));
+    start_acquisition();
+    poll_resume();
+    #(2000.0);
+    idle_core_until(2 * epoch_len - 300);
+    wait_l1_sample(2 * epoch_len + 500);
+    idle_core_until(4 * epoch_len - 300);
+    wait_l5_skip("L5 held in reset", 1, 5 * epoch_len);
+
+    clock_run[L5] = 1'b0;
+    while (!clock_halted(L5)) begin
+      #(5.0);
+    end
+    set_reset(L5, 1'b1);
+    idle_core_until(6 * epoch_len - 300);
+    wait_l5_skip("l5_clk stopped since the L5 reset", 2, 7 * epoch_len);
+
+    deadline = $realtime + 20000.0;
+    reg_read(REG_STATUS, status);
+    while (status[0] && $realtime < deadline) begin
+      #(2000.0);
+      reg_read(REG_STATUS, status);
+    end
+    if (status[0]) begin
+      fail($sformatf("BUSY still high with the L5 domain down, status %08h, only ABORT ends the acquisition", status));
+      ring_write(REG_CONTROL, ABORT);
+      wait_idle(50000.0, status);
+    end
+    else if (status[6:0] != 7'b000_0010 || status[15:8] != 8'd3) begin
+      fail($sformatf("status %08h after an acquisition with the L5 domain down, expected DONE alone after 3 dwells",
+                     status));
+    end
+    reg_read(REG_CORE_CAPTURES, value);
+    reg_read(REG_CORE_PASSES, passes);
+    if (passes[31:16] != 0 || value[31:24] != 8'd2) begin
+      fail($sformatf("%0d L5 passes and %0d skips with the L5 domain down, expected none and two", passes[31:16],
+                     value[31:24]));
+    end
+    poll_pause();
+    clock_run[L5] = 1'b1;
+    $display("reset_each: L5 domain down in both list dwells, status %08h, core captures %08h, passes %08h", status,
+             value, passes);
   endtask
 
   // Resets across crossings, together, and while core_clk is stopped
