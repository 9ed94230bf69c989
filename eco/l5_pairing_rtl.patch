diff --git a/rtl/acq_control.sv b/rtl/acq_control.sv
index 70f16ee..951432d 100644
--- a/rtl/acq_control.sv
+++ b/rtl/acq_control.sv
@@ -38,6 +38,7 @@ module acq_control
   output logic              l5_release,
   input  logic              l5_lost,
   input  logic              l5_stopped,
+  input  logic              l5_linked,
   output logic              l5_in_use,
 
   // front
@@ -146,8 +147,10 @@ module acq_control
   logic        read_band;
 
   // capture words and checksums reach the ring from the capture side
+  // An L1 capture begins at its own boundary, so the dwell takes its epoch from
+  // the origin, and the copy in the boundary field is left for synthesis to drop.
   logic unused_info;
-  assign unused_info = ^{l1_info.words, l1_info.checksum, l1_info.origin[23:16],
+  assign unused_info = ^{l1_info.words, l1_info.checksum, l1_info.boundary_high, l1_info.boundary_low,
                          l5_info.words, l5_info.checksum, l5_info.origin[23:16]};
 
   assign arm         = busy;
@@ -173,17 +176,18 @@ module acq_control
     .l1_full        (l1_full),
     .l1_gen         (l1_info.gen),
     .l1_flagged     (l1_info.flagged),
-    .l1_boundary    (l1_info.boundary),
+    .l1_boundary    (l1_info.origin),
     .l1_release     (l1_release),
     .l1_lost        (l1_lost),
     .l1_in_use      (l1_in_use),
     .l5_full        (l5_full),
     .l5_gen         (l5_info.gen),
     .l5_flagged     (l5_info.flagged),
-    .l5_boundary    (l5_info.boundary),
+    .l5_boundary    ({l5_info.boundary_high, l5_info.boundary_low}),
     .l5_release     (l5_release),
     .l5_lost        (l5_lost),
     .l5_stopped     (l5_stopped),
+    .l5_linked      (l5_linked),
     .l5_in_use      (l5_in_use),
     .pass_start     (pass_start),
     .pass_band      (pass_band),
diff --git a/rtl/capture_handoff.sv b/rtl/capture_handoff.sv
index 40d0789..36d875a 100644
--- a/rtl/capture_handoff.sv
+++ b/rtl/capture_handoff.sv
@@ -36,7 +36,7 @@ module capture_handoff
   input  logic [10:0]            complete_words,
   input  logic [31:0]            complete_checksum,
   input  logic [23:0]            complete_origin,
-  input  logic [1:0]             complete_boundary
+  input  logic [23:0]            complete_boundary
 );
 
   logic release_pointer_sync;
@@ -115,7 +115,8 @@ module capture_handoff
       info.words <= complete_words;
       info.checksum <= complete_checksum;
       info.origin <= complete_origin;
-      info.boundary <= complete_boundary;
+      info.boundary_high <= complete_boundary[23:2];
+      info.boundary_low <= complete_boundary[1:0];
     end
   end
 
diff --git a/rtl/capture_link.sv b/rtl/capture_link.sv
index 88d4de4..f3eaddf 100644
--- a/rtl/capture_link.sv
+++ b/rtl/capture_link.sv
@@ -33,12 +33,12 @@ module capture_link
   output cap_info_t              info,
   input  logic                   release_buffer,
   output logic                   lost,
-  input  logic                   in_use
+  input  logic                   in_use,
+  output logic                   linked
 );
 
   logic clear;
   logic clear_seen;
-  logic linked;
   logic capture_pointer_sync;
   logic capture_pointer_seen;
 
diff --git a/rtl/karajo_acq.sv b/rtl/karajo_acq.sv
index 3b49095..938f0dc 100644
--- a/rtl/karajo_acq.sv
+++ b/rtl/karajo_acq.sv
@@ -72,7 +72,7 @@ module karajo_acq
   logic        l1_buf_wr_en;
   logic [8:0]  l1_buf_wr_addr;
   logic [31:0] l1_buf_wr_data;
-  logic [1:0]  l1_ms_count;
+  logic [23:0] l1_ms_count;
   logic [99:0] l1_status;
   logic [99:0] l1_status_ring;
 
@@ -129,6 +129,7 @@ module karajo_acq
   logic         l5_release;
   logic         l5_lost;
   logic         l5_stopped;
+  logic         l5_linked;
   logic         l5_in_use;
 
   // front, back and buffers
@@ -302,7 +303,10 @@ module karajo_acq
     .info            (l1_info),
     .release_buffer  (l1_release),
     .lost            (l1_lost),
-    .in_use          (l1_in_use)
+    .in_use          (l1_in_use),
+    // verilator lint_off PINCONNECTEMPTY
+    .linked          ()
+    // verilator lint_on PINCONNECTEMPTY
   );
 
   capture_link #(
@@ -327,7 +331,8 @@ module karajo_acq
     .info            (l5_info),
     .release_buffer  (l5_release),
     .lost            (l5_lost),
-    .in_use          (l5_in_use)
+    .in_use          (l5_in_use),
+    .linked          (l5_linked)
   );
 
   sync_2ff u_l5_stopped_sync (
@@ -459,6 +464,7 @@ module karajo_acq
     .l5_release      (l5_release),
     .l5_lost         (l5_lost),
     .l5_stopped      (l5_stopped),
+    .l5_linked       (l5_linked),
     .l5_in_use       (l5_in_use),
     .load_start      (load_start),
     .load_band       (load_band),
diff --git a/rtl/karajo_pkg.sv b/rtl/karajo_pkg.sv
index c55b9ea..486186a 100644
--- a/rtl/karajo_pkg.sv
+++ b/rtl/karajo_pkg.sv
@@ -21,13 +21,16 @@ package karajo_pkg;
   } acq_cfg_t;
 
   // description of a complete capture, stable while it waits for the core
+  // The boundary epoch is split so that every field keeps its bit position of
+  // release 1.0, and its flops keep their names in the layout.
   typedef struct packed {
+    logic [21:0] boundary_high;
     logic        gen;
     logic        flagged;
     logic [10:0] words;
     logic [31:0] checksum;
     logic [23:0] origin;
-    logic [1:0]  boundary;
+    logic [1:0]  boundary_low;
   } cap_info_t;
 
   // core status words, ring addresses 0x20 to 0x28
diff --git a/rtl/l1_capture.sv b/rtl/l1_capture.sv
index 5422baf..a580025 100644
--- a/rtl/l1_capture.sv
+++ b/rtl/l1_capture.sv
@@ -1,8 +1,8 @@
 // L1 sample capture
 //
 // Takes a 2-bit I/Q sample on every l1_clk edge while out of reset and not
-// stopped, counts them into epochs of 32N-16 samples and steps the two-bit
-// Gray millisecond count at each epoch start. While armed, the first epoch that
+// stopped, counts them into epochs of 32N-16 samples and steps the Gray-coded
+// millisecond count at each epoch start. While armed, the first epoch that
 // finds u_l1_buf free is decimated by four, packed eight samples a word and
 // written to the buffer, then handed to the core with its word count, checksum,
 // epoch index and a flag set when the domain stopped during the capture.
@@ -17,7 +17,7 @@ module l1_capture
   input  logic [1:0]  l1_i,
   input  logic [1:0]  l1_q,
   output logic        safe,
-  output logic [1:0]  ms_count,
+  output logic [23:0] ms_count,
 
   // u_l1_buf write port
   output logic        wr_en,
@@ -56,6 +56,8 @@ module l1_capture
   logic [13:0] position;
   logic [13:0] next_position;
   logic [23:0] epoch;
+  logic [23:0] epoch_next;
+  logic [23:0] epoch_gray;
   logic        epoch_first;
   logic        epoch_end;
   logic        word_end;
@@ -132,7 +134,7 @@ module l1_capture
     .complete_words    (word_count_next),
     .complete_checksum (checksum_next),
     .complete_origin   (capture_epoch),
-    .complete_boundary (capture_epoch[1:0])
+    .complete_boundary (capture_epoch)
   );
 
   // epochs of 32N-16 taken samples
@@ -146,11 +148,15 @@ module l1_capture
   assign start_now = epoch_first & armed & free & ~arm_start & ~complete;
   assign in_capture = epoch_first ? start_now : capturing;
 
+  // epoch e shows the Gray code of e+1
+  assign epoch_next = epoch + 24'd1;
+  assign epoch_gray = epoch_next ^ (epoch_next >> 1);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       position <= '0;
       epoch <= '0;
-      ms_count <= 2'b00;
+      ms_count <= '0;
       capturing <= 1'b0;
       capture_flagged <= 1'b0;
       capture_epoch <= '0;
@@ -158,11 +164,10 @@ module l1_capture
       if (taken) begin
         position <= epoch_end ? 14'd0 : position + 14'd1;
         if (epoch_end) begin
-          epoch <= epoch + 24'd1;
+          epoch <= epoch_next;
         end
-        // Gray steps 00, 01, 11, 10, so epoch e shows the code of e+1 mod 4
         if (epoch_first) begin
-          ms_count <= {ms_count[0], ~ms_count[1]};
+          ms_count <= epoch_gray;
         end
         if (start_now) begin
           capture_flagged <= 1'b0;
diff --git a/rtl/l5_capture.sv b/rtl/l5_capture.sv
index 8839f90..df2b263 100644
--- a/rtl/l5_capture.sv
+++ b/rtl/l5_capture.sv
@@ -6,7 +6,7 @@
 // L5_START_DELAY samples after the boundary sample. It keeps the sign bits of
 // 40N-20 samples, sixteen a word over the three buffers, and is handed to the
 // core with its word count, checksum, first sample index, stop flag and the
-// L1 epoch of its boundary (mod 4).
+// L1 epoch of its boundary.
 module l5_capture
   import karajo_pkg::*;
 (
@@ -21,7 +21,7 @@ module l5_capture
 
   // L1 millisecond count
   input  logic         l1_rst_n,
-  input  logic [1:0]   ms_count,
+  input  logic [23:0]  ms_count,
 
   // u_l5_buf0..2 write ports
   output logic [2:0]   wr_en,
@@ -58,9 +58,11 @@ module l5_capture
 
   logic        l1_rst_held_n;
   logic        l1_out_of_reset;
-  logic [1:0]  count_sync;
-  logic [1:0]  count_late;
-  logic [1:0]  reference;
+  logic [23:0] count_sync;
+  logic [23:0] count_late;
+  logic [23:0] reference;
+  logic [23:0] count_binary;
+  logic [1:0]  fill;
   logic        boundary;
   logic        start_ok;
 
@@ -82,7 +84,7 @@ module l5_capture
   logic        next_starts;
   logic        capture_flagged;
   logic [23:0] capture_origin;
-  logic [1:0]  capture_boundary;
+  logic [23:0] capture_boundary;
 
   logic [31:0] word;
   logic [31:0] word_next;
@@ -163,13 +165,11 @@ module l5_capture
     .q     (l1_out_of_reset)
   );
 
-  // Millisecond count. It is Gray coded, so one bit changes at a boundary and
-  // the two synchronizers never show a false code. The extra stage lets the L1
-  // reset clear arrive no later than a change caused by that reset. A change is
-  // a boundary only if the sample at that edge is taken; any other change,
-  // during a stop or an L1 reset, only moves the reference. After an L5 reset
-  // the first count seen cannot start a capture either, because the link to the
-  // core stays down for longer than this synchronizer takes to fill.
+  // Millisecond count. It is Gray coded and steps at most once in 124 us, so
+  // only one bit is ever in flight and the bitwise synchronizers never show a
+  // false code. The extra stage lets the L1 reset clear arrive no later than a
+  // change caused by that reset. Bits 0 and 1 keep the instance names of the
+  // two-bit count of release 1.0, so that the layout change finds their flops.
   sync_2ff u_count0_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -184,17 +184,52 @@ module l5_capture
     .q     (count_sync[1])
   );
 
+  for (genvar i = 2; i < 24; i++) begin : g_count_sync
+    sync_2ff u_sync (
+      .clk   (clk),
+      .rst_n (rst_n),
+      .d     (ms_count[i]),
+      .q     (count_sync[i])
+    );
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      count_late <= 2'b00;
-      reference <= 2'b00;
+      count_late <= '0;
+      reference <= '0;
     end else begin
       count_late <= count_sync;
       reference <= count_late;
     end
   end
 
-  assign boundary = l1_out_of_reset & taken & (count_late != reference);
+  // Gray to binary
+  always_comb begin
+    logic parity;
+    parity = 1'b0;
+    for (int i = 23; i >= 0; i--) begin
+      parity = parity ^ count_late[i];
+      count_binary[i] = parity;
+    end
+  end
+
+  // Fill gate. A change of the count is a boundary only after three taken
+  // samples in a row with the L1 domain out of reset, so that both compared
+  // words were sampled after the last L5 reset, L1 reset or stop. An L1 reset
+  // clears the count at once and can show any code here, and after an L5 reset
+  // the cleared reference is no count at all. The gate keeps both out of the
+  // compare.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill <= 2'd0;
+    end else if (!taken || !l1_out_of_reset) begin
+      fill <= 2'd0;
+    end else if (fill != 2'd3) begin
+      fill <= fill + 2'd1;
+    end
+  end
+
+  assign boundary = (fill == 2'd3) & l1_out_of_reset & taken & (count_late != reference);
   // A 512-word capture ends exactly at the next boundary, and its last word is
   // written before its pointer turns, so a completing capture blocks the start.
   assign start_ok = armed & free & ~arm_start & ~capturing & ~pending & ~complete;
@@ -231,7 +266,7 @@ module l5_capture
       capture_position <= '0;
       capture_flagged <= 1'b0;
       capture_origin <= '0;
-      capture_boundary <= 2'b00;
+      capture_boundary <= '0;
     end else begin
       pending <= pending_next & linked & ~arm_start;
       remaining <= remaining_next;
@@ -245,7 +280,7 @@ module l5_capture
         // the count shows epoch B+1 in the epoch that boundary B begins
         if (boundary && start_ok) begin
           capture_flagged <= 1'b0;
-          capture_boundary <= {count_late[1], count_late[1] ^ count_late[0]} - 2'd1;
+          capture_boundary <= count_binary - 24'd1;
         end
       end else begin
         // a gap after the boundary means the domain stopped
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index d0173e3..5bb14ef 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -31,17 +31,18 @@ module sequencer
   input  logic        l1_full,
   input  logic        l1_gen,
   input  logic        l1_flagged,
-  input  logic [1:0]  l1_boundary,
+  input  logic [23:0] l1_boundary,
   output logic        l1_release,
   input  logic        l1_lost,
   output logic        l1_in_use,
   input  logic        l5_full,
   input  logic        l5_gen,
   input  logic        l5_flagged,
-  input  logic [1:0]  l5_boundary,
+  input  logic [23:0] l5_boundary,
   output logic        l5_release,
   input  logic        l5_lost,
   input  logic        l5_stopped,
+  input  logic        l5_linked,
   output logic        l5_in_use,
 
   // front
@@ -145,11 +146,14 @@ module sequencer
   logic        l5_accept;
   logic        l5_available;
   logic        l5_drop;
-  logic [1:0]  dwell_boundary;
-  logic [1:0]  l5_lag;
+  logic [23:0] dwell_boundary;
+  logic [23:0] l5_lag;
   logic        l5_fits;
+  logic        l5_newer;
   logic        l5_wanted;
   logic        l5_stale;
+  logic        l5_held;
+  logic        l5_absent;
 
   // passes of the current phase
   logic        phase_band;
@@ -220,16 +224,22 @@ module sequencer
 
   // capture rules
   // An L5 capture pairs with the dwell's L1 capture of epoch E only when it
-  // began at boundary E or E+1. While the dwell can still take L5 evidence,
-  // any other capture is given back unread. After that, a capture of boundary
-  // E or E+1 is given back too, because every later dwell has an L1 epoch of
-  // E+2 or more. Boundaries are compared modulo 4, which is enough because no
-  // capture waits more than about two epochs for this decision.
+  // began at boundary E or E+1. While the dwell can still take L5 evidence, an
+  // older capture is given back unread, and a newer one makes the dwell skip
+  // but stays for a later dwell. After that, a capture of boundary E+1 or
+  // older is given back too, because every later dwell has an L1 epoch of E+2
+  // or more. The lag is exact while a capture waits less than 2^23 epochs.
   assign l5_lag       = l5_boundary - dwell_boundary;
-  assign l5_fits      = !l5_lag[1];
+  assign l5_fits      = l5_lag[23:1] == 23'd0;
+  assign l5_newer     = !l5_lag[23] && !l5_fits;
   assign l5_wanted    = state == S_L1 || state == S_WAIT_L5;
   assign l5_stale     = busy && l5_full && !l5_gone && !l5_release && !l5_owned && l5_gen == arm_gen
-                     && (l5_wanted ? !l5_fits : l5_fits);
+                     && (l5_wanted ? l5_lag[23] : !l5_newer);
+  assign l5_held      = busy && l5_full && !l5_gone && !l5_release && !l5_owned && l5_gen == arm_gen
+                     && l5_newer;
+  // The L5 domain in reset, or never out of it because l5_clk has not run, raises no
+  // stop acknowledge, so the link being down counts as absent as well as a stop.
+  assign l5_absent    = l5_stopped || !l5_linked;
   assign l5_available = l5_full && !l5_gone && !l5_release && !l5_owned && l5_gen == arm_gen && l5_fits;
   assign l1_accept    = state == S_WAIT_L1 && !stop_now && l1_full && !l1_gone && !l1_release
                      && !l1_owned && l1_gen == arm_gen;
@@ -285,7 +295,7 @@ module sequencer
 
   // after the L1 passes of a list dwell
   assign to_l5   = arm_l5 && select_count != 6'd0 && !l5_skip;
-  assign l5_drop = state == S_L1 && phase_complete && !to_l5;
+  assign l5_drop = state == S_L1 && phase_complete && !to_l5 && !l5_newer;
 
   assign dwell_next = (dwell == 8'd255) ? dwell : dwell + 8'd1;
 
@@ -328,7 +338,7 @@ module sequencer
       l5_release     <= 1'b0;
       l1_use_flagged <= 1'b0;
       l5_use_flagged <= 1'b0;
-      dwell_boundary <= 2'b00;
+      dwell_boundary <= '0;
       l1_taken       <= 1'b0;
       l5_taken       <= 1'b0;
       l1_unread      <= 1'b0;
@@ -613,7 +623,7 @@ module sequencer
           S_WAIT_L5: begin
             if (l5_accept) begin
               state <= S_L5;
-            end else if (l5_skip || l5_stale || (!l5_available && l5_stopped)) begin
+            end else if (l5_skip || l5_stale || l5_held || (!l5_available && l5_absent)) begin
               l5_skipped <= 1'b1;
               state      <= S_PRE_COMPACT;
             end
