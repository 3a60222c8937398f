--- a/rtl/zsc_run_builder.sv	2026-12-22 02:28:16.867544297 +0000
+++ b/rtl/zsc_run_builder.sv	2026-12-22 02:28:16.981425771 +0000
@@ -5,7 +5,7 @@
 
 module zsc_run_builder #(
   parameter int RING_WORDS  = 128,
-  parameter int QUEUE_DEPTH = 9,
+  parameter int QUEUE_DEPTH = 16,
   parameter int INFO_DEPTH  = 4
 ) (
   input  logic         clk,
@@ -59,6 +59,12 @@
   localparam int SEGMENTS    = 5;
   localparam int CHUNK_WORDS = 13;
 
+  // Run records and end-of-row marks that the queue may hold, its head
+  // included, once a cycle's records are admitted. The rest of the queue is
+  // left to frame start items and trailers, so that a burst of three frames
+  // aborted in row 0 and the next frame's start always find their slots.
+  localparam int RECORD_ROOM = 9;
+
   localparam logic [1:0] KIND_RUN     = 2'd0;
   localparam logic [1:0] KIND_EOR     = 2'd1;
   localparam logic [1:0] KIND_START   = 2'd2;
@@ -439,10 +445,11 @@
   logic         row_drop;
   logic         frame_skip;
   // The count register holds the items behind the queue's head, and a flag
-  // tells whether the head holds one. Admission reads the count alone, as
-  // if the head were always taken.
+  // tells whether the head holds one.
   logic [QW-1:0] queue_count;
   logic         queue_filled;
+  logic [QW:0]  queue_items;
+  logic [QW:0]  record_items;
   logic [QW-1:0] queue_write;
   logic [QW-1:0] queue_read;
 
@@ -490,13 +497,13 @@
     skip_cont   = a_cont && rec_open && !rec_kept;
     skip_words  = skip_cont ? a_seg_end[0] : 5'd0;
     base        = skip_cont ? ring_write - (RW+1)'(a_seg_end[0]) : ring_write;
-    start_ok    = 32'(queue_count) + 1 <= QUEUE_DEPTH - 3 && !info_full;
+    start_ok    = 32'(queue_items) + 3 <= QUEUE_DEPTH && !info_full;
     omit_frame  = a_valid && a_sof && !start_ok;
     start_push  = a_valid && a_sof && start_ok;
 
     // a chunk ends within 16 words, so a ring with that much room takes it
     roomy         = ring_free >= (RW+1)'(16);
-    used          = (QW+2)'(queue_count) + (QW+2)'(start_push);
+    used          = (QW+2)'(queue_items) + (QW+2)'(start_push);
     live          = a_valid && !(frame_skip && !a_sof) && !omit_frame;
     passed        = 1'b1;
     closes_before = 3'd0;
@@ -506,7 +513,8 @@
     for (int s = 0; s < SEGMENTS; s++) begin
       considered = a_seg_valid[s] && !(s == 0 && skip_cont) && live;
       fit        = (roomy || 5'(a_seg_end[s]) <= 5'(ring_free[3:0]) + skip_words)
-                   && (!a_seg_close[s] || 32'(used) + 32'(closes_before) + 1 <= QUEUE_DEPTH - 4);
+                   && (!a_seg_close[s] || (32'(record_items) + 32'(closes_before) + 1 <= RECORD_ROOM
+                                           && 32'(used) + 32'(closes_before) + 3 <= QUEUE_DEPTH));
       seg_slot[s] = write_slot[int'(start_push) + int'(closes_before)];
       seg_accept[s] = considered && passed && fit;
       if (considered) begin
@@ -690,7 +698,6 @@
 
   logic [17:0] queue [QUEUE_DEPTH];
   logic [QW:0]   push_count;
-  logic [QW:0]   queue_items;
   logic [QW+1:0] items_base;
   logic [QW-1:0] count_after [SEGMENTS+1];
   logic          filled_after [SEGMENTS+1];
@@ -724,11 +731,13 @@
       queue_read   <= '0;
       queue_count  <= '0;
       queue_filled <= 1'b0;
+      record_items <= '0;
     end else begin
       queue_write  <= write_slot[QW'(push_count)];
       queue_read   <= queue_slot(queue_read, (QW+1)'(rq_pop));
       queue_count  <= count_after[3'(record_pushes)];
       queue_filled <= filled_after[3'(record_pushes)];
+      record_items <= record_items + record_pushes + (QW+1)'(eor_push) - (QW+1)'(rq_pop && !rq_kind[1]);
     end
   end
 
@@ -785,6 +794,10 @@
         else $error("zsc_run_builder: pop of an empty record queue");
       assert (queue_filled || queue_count == '0)
         else $error("zsc_run_builder: items counted behind an empty head");
+      assert (record_items <= queue_items)
+        else $error("zsc_run_builder: more run records than queue items");
+      assert (!(start_push && trailer_push && 32'(queue_items) + 32'(push_count) > QUEUE_DEPTH))
+        else $error("zsc_run_builder: no queue slot for a frame aborted in row 0");
     end
   end
 
