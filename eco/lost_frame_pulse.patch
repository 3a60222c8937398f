--- a/rtl/zsc_threshold.sv	2026-12-22 02:22:37.113505948 +0000
+++ b/rtl/zsc_threshold.sv	2026-12-22 02:22:47.905921927 +0000
@@ -1112,11 +1112,31 @@
     end
   end
 
-  logic stat_clk;
+  // A frame lost in a flush burst is newer than the frames still held or
+  // in judgment, which end after it. Those older frames update the volume
+  // and threshold but not the pulse ID, so the pulse ID stays that of the
+  // highest-numbered frame counted.
+  logic [2:0] judged_frames;
+  logic [3:0] older_frames;
+  logic       stat_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      judged_frames <= 3'd0;
+      older_frames  <= 4'd0;
+    end else begin
+      judged_frames <= judged_frames + 3'(frame_start) - 3'(v4_done);
+      if (queue_lost) begin
+        older_frames <= 4'(judged_frames) + 4'(frame_start) - 4'(v4_done) + 4'(queue_count);
+      end else if (v4_done && (older_frames != 4'd0)) begin
+        older_frames <= older_frames - 4'd1;
+      end
+    end
+  end
 
   zsc_clock_gate u_gate_stat (
     .clk         (clk),
-    .enable      (v4_done),
+    .enable      (v4_done || queue_lost),
     .test_enable (scan_en),
     .gclk        (stat_clk)
   );
@@ -1127,9 +1147,24 @@
       stat_threshold <= 16'd0;
       stat_pulse_id  <= 16'd0;
     end else begin
-      stat_volume    <= volume + TRAILER_WORDS;
-      stat_threshold <= v4_thr;
-      stat_pulse_id  <= v4_pulse_id;
+      if (v4_done) begin
+        stat_volume    <= volume + TRAILER_WORDS;
+        stat_threshold <= v4_thr;
+      end
+      if (queue_lost) begin
+        stat_pulse_id <= current_pulse_id;
+      end else if (older_frames == 4'd0) begin
+        stat_pulse_id <= v4_pulse_id;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(judged_frames == 3'd7 && frame_start && !v4_done))
+        else $error("zsc_threshold: frames in judgment overflow");
+      assert (!(judged_frames == 3'd0 && v4_done && !frame_start))
+        else $error("zsc_threshold: frame done without a start");
     end
   end
 
