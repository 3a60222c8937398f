--- a/rtl/zsc_run_builder.sv
+++ b/rtl/zsc_run_builder.sv
@@ -5,7 +5,7 @@
 
 module zsc_run_builder #(
   parameter int RING_WORDS  = 128,
-  parameter int QUEUE_DEPTH = 9,
+  parameter int QUEUE_DEPTH = 20,
   parameter int INFO_DEPTH  = 4
 ) (
   input  logic         clk,
@@ -59,6 +59,20 @@
   localparam int SEGMENTS    = 5;
   localparam int CHUNK_WORDS = 13;
 
+  // Admission reads one level register. A run record is taken while the
+  // level, the frame start of the cycle, the records taken before it in the
+  // cycle and itself stay within LEVEL_LIMIT, and a frame start while the
+  // level is at most LEVEL_LIMIT. The level follows the run records and
+  // end-of-row marks held (head included) above RECORD_BASE, capped at
+  // LEVEL_LIMIT so that it never refuses a frame start, and the items held
+  // above ITEM_BASE, whichever is higher. A frame's last word leaves at most
+  // 11 items (9 records and marks, a mark and the trailer), so three frames
+  // aborted in row 0 and the next frame's start find their slots even if
+  // the dealer takes nothing meanwhile.
+  localparam int LEVEL_LIMIT = 5;
+  localparam int RECORD_BASE = 4;
+  localparam int ITEM_BASE   = 12;
+
   localparam logic [1:0] KIND_RUN     = 2'd0;
   localparam logic [1:0] KIND_EOR     = 2'd1;
   localparam logic [1:0] KIND_START   = 2'd2;
@@ -438,11 +452,13 @@
   logic [RW:0]  rec_start;
   logic         row_drop;
   logic         frame_skip;
-  // The count register holds the items behind the queue's head, and a flag
-  // tells whether the head holds one. Admission reads the count alone, as
-  // if the head were always taken.
-  logic [QW-1:0] queue_count;
+  // The held count holds the items behind the queue's head, and a flag tells
+  // whether the head holds one. The record count holds the run records and
+  // end-of-row marks, head included.
+  logic [3:0]   queue_count;
+  logic [QW-1:0] queue_held;
   logic         queue_filled;
+  logic [QW:0]  record_items;
   logic [QW-1:0] queue_write;
   logic [QW-1:0] queue_read;
 
@@ -490,7 +506,7 @@
     skip_cont   = a_cont && rec_open && !rec_kept;
     skip_words  = skip_cont ? a_seg_end[0] : 5'd0;
     base        = skip_cont ? ring_write - (RW+1)'(a_seg_end[0]) : ring_write;
-    start_ok    = 32'(queue_count) + 1 <= QUEUE_DEPTH - 3 && !info_full;
+    start_ok    = 32'(queue_count) + 1 <= LEVEL_LIMIT + 1 && !info_full;
     omit_frame  = a_valid && a_sof && !start_ok;
     start_push  = a_valid && a_sof && start_ok;
 
@@ -506,7 +522,7 @@
     for (int s = 0; s < SEGMENTS; s++) begin
       considered = a_seg_valid[s] && !(s == 0 && skip_cont) && live;
       fit        = (roomy || 5'(a_seg_end[s]) <= 5'(ring_free[3:0]) + skip_words)
-                   && (!a_seg_close[s] || 32'(used) + 32'(closes_before) + 1 <= QUEUE_DEPTH - 4);
+                   && (!a_seg_close[s] || 32'(used) + 32'(closes_before) + 1 <= LEVEL_LIMIT);
       seg_slot[s] = write_slot[int'(start_push) + int'(closes_before)];
       seg_accept[s] = considered && passed && fit;
       if (considered) begin
@@ -694,10 +710,14 @@
   logic [QW+1:0] items_base;
   logic [QW-1:0] count_after [SEGMENTS+1];
   logic          filled_after [SEGMENTS+1];
+  logic [QW+1:0] items_kept;
+  logic [QW+1:0] records_kept;
+  logic [1:0]    pop_kind;
+  logic [3:0]    level_after [3][SEGMENTS+1];
 
   always_comb begin
     push_count  = (QW+1)'(start_push) + record_pushes + (QW+1)'(eor_push) + (QW+1)'(trailer_push);
-    queue_items = (QW+1)'(queue_count) + (QW+1)'(queue_filled);
+    queue_items = (QW+1)'(queue_held) + (QW+1)'(queue_filled);
 
     // Count and head flag for each number of records pushed in the cycle,
     // which comes last, so that it only selects among them.
@@ -707,6 +727,28 @@
       count_after[r]  = (items_base + (QW+2)'(r) == '0) ? '0 : QW'(items_base + (QW+2)'(r) - 1'b1);
       filled_after[r] = items_base + (QW+2)'(r) != '0;
     end
+
+    // Level for each number of records pushed and for each kind of pop:
+    // none, a frame start or trailer, or a run record or end-of-row mark.
+    // The pop and the head's kind come late, so they only select.
+    items_kept   = (QW+2)'(queue_items) + (QW+2)'(start_push) + (QW+2)'(eor_push) + (QW+2)'(trailer_push);
+    records_kept = (QW+2)'(record_items) + (QW+2)'(eor_push);
+    for (int k = 0; k < 3; k++) begin
+      for (int r = 0; r <= SEGMENTS; r++) begin
+        logic [QW+1:0] items;
+        logic [QW+1:0] records;
+        logic [3:0]    record_level;
+        logic [3:0]    item_level;
+        items   = items_kept + (QW+2)'(r) - (QW+2)'(k != 0);
+        records = records_kept + (QW+2)'(r) - (QW+2)'(k == 2);
+        record_level = (records <= (QW+2)'(RECORD_BASE)) ? '0
+                     : (records >= (QW+2)'(RECORD_BASE + LEVEL_LIMIT)) ? 4'(LEVEL_LIMIT)
+                     : 4'(records - (QW+2)'(RECORD_BASE));
+        item_level   = (items <= (QW+2)'(ITEM_BASE)) ? '0 : 4'(items - (QW+2)'(ITEM_BASE));
+        level_after[k][r] = (record_level > item_level) ? record_level : item_level;
+      end
+    end
+    pop_kind = !rq_pop ? 2'd0 : rq_kind[1] ? 2'd1 : 2'd2;
   end
 
   always_ff @(posedge clk) begin
@@ -723,12 +765,16 @@
       queue_write  <= '0;
       queue_read   <= '0;
       queue_count  <= '0;
+      queue_held   <= '0;
       queue_filled <= 1'b0;
+      record_items <= '0;
     end else begin
       queue_write  <= write_slot[QW'(push_count)];
       queue_read   <= queue_slot(queue_read, (QW+1)'(rq_pop));
-      queue_count  <= count_after[3'(record_pushes)];
+      queue_count  <= level_after[pop_kind][3'(record_pushes)];
+      queue_held   <= count_after[3'(record_pushes)];
       queue_filled <= filled_after[3'(record_pushes)];
+      record_items <= (QW+1)'(records_kept) + record_pushes - (QW+1)'(pop_kind == 2'd2);
     end
   end
 
@@ -783,8 +829,10 @@
         else $error("zsc_run_builder: no queue slot for a trailer");
       assert (!(rq_pop && !rq_valid))
         else $error("zsc_run_builder: pop of an empty record queue");
-      assert (queue_filled || queue_count == '0)
+      assert (queue_filled || queue_held == '0)
         else $error("zsc_run_builder: items counted behind an empty head");
+      assert (record_items <= queue_items)
+        else $error("zsc_run_builder: more run records than queue items");
     end
   end
 
