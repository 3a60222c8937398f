--- a/rtl/zsc_threshold.sv
+++ b/rtl/zsc_threshold.sv
@@ -1125,19 +1125,21 @@
   // in judgment, which end after it. Their ends report the lost frame's
   // pulse ID, so that it stays that of the highest-numbered frame counted.
   // A loss needs the threshold queue full, so at least three ends follow.
-  logic [2:0]  judged_frames;
+  // Frames aborted in row 0 one a cycle keep up to 10 frames in judgment,
+  // each for about ten cycles, so the count has four bits.
+  logic [3:0]  judged_frames;
   logic [3:0]  older_frames;
   logic [15:0] lost_pulse_id;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      judged_frames <= 3'd0;
+      judged_frames <= 4'd0;
       older_frames  <= 4'd0;
       lost_pulse_id <= 16'd0;
     end else begin
-      judged_frames <= judged_frames + 3'(frame_start) - 3'(v4_done);
+      judged_frames <= judged_frames + 4'(frame_start) - 4'(v4_done);
       if (queue_lost) begin
-        older_frames  <= 4'(judged_frames) + 4'(frame_start) - 4'(v4_done) + 4'(queue_count);
+        older_frames  <= judged_frames + 4'(frame_start) - 4'(v4_done) + 4'(queue_count);
         lost_pulse_id <= current_pulse_id;
       end else if (v4_done && (older_frames != 4'd0)) begin
         older_frames <= older_frames - 4'd1;
@@ -1159,10 +1161,12 @@
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(judged_frames == 3'd7 && frame_start && !v4_done))
+      assert (!(judged_frames == 4'd15 && frame_start && !v4_done))
         else $error("zsc_threshold: frames in judgment overflow");
-      assert (!(judged_frames == 3'd0 && v4_done && !frame_start))
+      assert (!(judged_frames == 4'd0 && v4_done && !frame_start))
         else $error("zsc_threshold: frame done without a start");
+      assert (!(queue_lost && 5'(judged_frames) + 5'(frame_start) + 5'(queue_count) > 5'd15))
+        else $error("zsc_threshold: older frames overflow");
     end
   end
 
