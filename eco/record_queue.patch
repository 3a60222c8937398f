--- a/rtl/zsc_run_builder.sv
+++ b/rtl/zsc_run_builder.sv
@@ -5,7 +5,7 @@
 
 module zsc_run_builder #(
   parameter int RING_WORDS  = 128,
-  parameter int QUEUE_DEPTH = 8,
+  parameter int QUEUE_DEPTH = 9,
   parameter int INFO_DEPTH  = 4
 ) (
   input  logic         clk,
@@ -64,6 +64,14 @@
   localparam logic [1:0] KIND_START   = 2'd2;
   localparam logic [1:0] KIND_TRAILER = 2'd3;
 
+  // The queue's depth need not be a power of two, so its pointers wrap at
+  // the depth. An offset never exceeds the depth.
+  function automatic logic [QW-1:0] queue_slot(input logic [QW-1:0] first, input logic [QW:0] offset);
+    logic [QW+1:0] sum;
+    sum = (QW+2)'(first) + (QW+2)'(offset);
+    return (sum >= (QW+2)'(QUEUE_DEPTH)) ? QW'(sum - (QW+2)'(QUEUE_DEPTH)) : QW'(sum);
+  endfunction
+
   // ==========================================================================
   // Input registers
   // ==========================================================================
@@ -430,7 +438,11 @@
   logic [RW:0]  rec_start;
   logic         row_drop;
   logic         frame_skip;
-  logic [QW:0]  queue_count;
+  // The count register holds the items behind the queue's head, and a flag
+  // tells whether the head holds one. Admission reads the count alone, as
+  // if the head were always taken.
+  logic [QW-1:0] queue_count;
+  logic         queue_filled;
   logic [QW-1:0] queue_write;
   logic [QW-1:0] queue_read;
 
@@ -453,6 +465,14 @@
   logic         omit_frame;
   logic [QW:0]  record_pushes;
 
+  // Slots at each offset from the write pointer. The record count of a
+  // cycle comes late from admission, so it only selects among these.
+  logic [QW-1:0] write_slot [QUEUE_DEPTH];
+
+  always_comb begin
+    for (int k = 0; k < QUEUE_DEPTH; k++) write_slot[k] = queue_slot(queue_write, (QW+1)'(k));
+  end
+
   // Each segment's fit is judged on its own, and a segment is accepted when
   // every segment before it fits too. The queue check may count the closes
   // of earlier segments that were not accepted, because a later segment then
@@ -470,7 +490,7 @@
     skip_cont   = a_cont && rec_open && !rec_kept;
     skip_words  = skip_cont ? a_seg_end[0] : 5'd0;
     base        = skip_cont ? ring_write - (RW+1)'(a_seg_end[0]) : ring_write;
-    start_ok    = 32'(queue_count) + 1 <= QUEUE_DEPTH - 2 && !info_full;
+    start_ok    = 32'(queue_count) + 1 <= QUEUE_DEPTH - 3 && !info_full;
     omit_frame  = a_valid && a_sof && !start_ok;
     start_push  = a_valid && a_sof && start_ok;
 
@@ -486,8 +506,8 @@
     for (int s = 0; s < SEGMENTS; s++) begin
       considered = a_seg_valid[s] && !(s == 0 && skip_cont) && live;
       fit        = (roomy || 5'(a_seg_end[s]) <= 5'(ring_free[3:0]) + skip_words)
-                   && (!a_seg_close[s] || 32'(used) + 32'(closes_before) + 1 <= QUEUE_DEPTH - 3);
-      seg_slot[s] = queue_write + QW'(start_push) + QW'(closes_before);
+                   && (!a_seg_close[s] || 32'(used) + 32'(closes_before) + 1 <= QUEUE_DEPTH - 4);
+      seg_slot[s] = write_slot[int'(start_push) + int'(closes_before)];
       seg_accept[s] = considered && passed && fit;
       if (considered) begin
         passed = passed && fit;
@@ -508,11 +528,11 @@
       if (seg_accept[s] && (s == SEGMENTS - 1 || !seg_accept[(s + 1) % SEGMENTS])) limit = limit | a_seg_end[s];
     end
     chunk_limit = accepted ? limit : skip_words;
-    eor_slot     = queue_write + QW'(start_push) + QW'(record_pushes);
+    eor_slot     = write_slot[int'(start_push) + int'(record_pushes)];
 
     eor_push     = a_valid && a_row_end && !(frame_skip && !a_sof) && !omit_frame;
     trailer_push = a_valid && a_eof && !(frame_skip && !a_sof) && !omit_frame;
-    trailer_slot = eor_slot + QW'(eor_push);
+    trailer_slot = write_slot[int'(start_push) + int'(record_pushes) + int'(eor_push)];
   end
 
   // open record at the end of the item
@@ -669,10 +689,24 @@
   // ==========================================================================
 
   logic [17:0] queue [QUEUE_DEPTH];
-  logic [QW:0] push_count;
-
-  always_comb begin
-    push_count = (QW+1)'(start_push) + record_pushes + (QW+1)'(eor_push) + (QW+1)'(trailer_push);
+  logic [QW:0]   push_count;
+  logic [QW:0]   queue_items;
+  logic [QW+1:0] items_base;
+  logic [QW-1:0] count_after [SEGMENTS+1];
+  logic          filled_after [SEGMENTS+1];
+
+  always_comb begin
+    push_count  = (QW+1)'(start_push) + record_pushes + (QW+1)'(eor_push) + (QW+1)'(trailer_push);
+    queue_items = (QW+1)'(queue_count) + (QW+1)'(queue_filled);
+
+    // Count and head flag for each number of records pushed in the cycle,
+    // which comes last, so that it only selects among them.
+    items_base  = (QW+2)'(queue_items) + (QW+2)'(start_push) + (QW+2)'(eor_push) + (QW+2)'(trailer_push)
+                  - (QW+2)'(rq_pop);
+    for (int r = 0; r <= SEGMENTS; r++) begin
+      count_after[r]  = (items_base + (QW+2)'(r) == '0) ? '0 : QW'(items_base + (QW+2)'(r) - 1'b1);
+      filled_after[r] = items_base + (QW+2)'(r) != '0;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -686,17 +720,19 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      queue_write <= '0;
-      queue_read  <= '0;
-      queue_count <= '0;
+      queue_write  <= '0;
+      queue_read   <= '0;
+      queue_count  <= '0;
+      queue_filled <= 1'b0;
     end else begin
-      queue_write <= queue_write + QW'(push_count);
-      queue_read  <= queue_read + QW'(rq_pop);
-      queue_count <= queue_count + push_count - (QW+1)'(rq_pop);
+      queue_write  <= write_slot[QW'(push_count)];
+      queue_read   <= queue_slot(queue_read, (QW+1)'(rq_pop));
+      queue_count  <= count_after[3'(record_pushes)];
+      queue_filled <= filled_after[3'(record_pushes)];
     end
   end
 
-  assign rq_valid = queue_count != '0;
+  assign rq_valid = queue_filled;
   assign rq_kind  = queue[queue_read][17:16];
   assign rq_data  = queue[queue_read][15:0];
 
@@ -741,12 +777,14 @@
 
   always_ff @(posedge clk) begin
     begin
-      assert (!(eor_push && 32'(queue_count) + 32'(start_push) + 32'(record_pushes) >= QUEUE_DEPTH))
+      assert (!(eor_push && 32'(queue_items) + 32'(start_push) + 32'(record_pushes) >= QUEUE_DEPTH))
         else $error("zsc_run_builder: no queue slot for an end-of-row mark");
-      assert (!(trailer_push && 32'(queue_count) + 32'(push_count) > QUEUE_DEPTH))
+      assert (!(trailer_push && 32'(queue_items) + 32'(push_count) > QUEUE_DEPTH))
         else $error("zsc_run_builder: no queue slot for a trailer");
       assert (!(rq_pop && !rq_valid))
         else $error("zsc_run_builder: pop of an empty record queue");
+      assert (queue_filled || queue_count == '0)
+        else $error("zsc_run_builder: items counted behind an empty head");
     end
   end
 
