--- a/rtl/zsc_run_builder.sv
+++ b/rtl/zsc_run_builder.sv
@@ -5,8 +5,8 @@
 
 module zsc_run_builder #(
   parameter int RING_WORDS  = 128,
-  parameter int QUEUE_DEPTH = 20,
-  parameter int INFO_DEPTH  = 4
+  parameter int QUEUE_DEPTH = 32,
+  parameter int INFO_DEPTH  = 5
 ) (
   input  logic         clk,
   input  logic         rst_n,
@@ -66,12 +66,17 @@
   // end-of-row marks held (head included) above RECORD_BASE, capped at
   // LEVEL_LIMIT so that it never refuses a frame start, and the items held
   // above ITEM_BASE, whichever is higher. A frame's last word leaves at most
-  // 11 items (9 records and marks, a mark and the trailer), so three frames
+  // 23 items (21 records and marks, a mark and the trailer), so three frames
   // aborted in row 0 and the next frame's start find their slots even if
   // the dealer takes nothing meanwhile.
+  //
+  // The record room of 21 is set by the frame-boundary cases. After three
+  // held frames the dealer spends up to 20 cycles on start records and
+  // trailers ahead of the next frame's row 0 records, which meanwhile
+  // close at up to two a cycle.
   localparam int LEVEL_LIMIT = 5;
-  localparam int RECORD_BASE = 4;
-  localparam int ITEM_BASE   = 12;
+  localparam int RECORD_BASE = 16;
+  localparam int ITEM_BASE   = 24;
 
   localparam logic [1:0] KIND_RUN     = 2'd0;
   localparam logic [1:0] KIND_EOR     = 2'd1;
@@ -445,6 +450,7 @@
   end
 
   logic         info_full;
+  logic         info_short;
   logic [RW:0]  ring_write;
   logic [RW:0]  ring_read;
   logic         rec_open;
@@ -506,7 +512,7 @@
     skip_cont   = a_cont && rec_open && !rec_kept;
     skip_words  = skip_cont ? a_seg_end[0] : 5'd0;
     base        = skip_cont ? ring_write - (RW+1)'(a_seg_end[0]) : ring_write;
-    start_ok    = 32'(queue_count) + 1 <= LEVEL_LIMIT + 1 && !info_full;
+    start_ok    = 32'(queue_count) + 1 <= LEVEL_LIMIT + 1 && !(a_eof ? info_short : info_full);
     omit_frame  = a_valid && a_sof && !start_ok;
     start_push  = a_valid && a_sof && start_ok;
 
@@ -793,7 +799,10 @@
 
   logic [IW:0]   info_next;
 
-  // The full flag is a register, to keep the count off the admission path.
+  // The full flags are registers, to keep the count off the admission path.
+  // A frame aborted in row 0 pushes its start with its trailer and leaves
+  // the last entry free, so that a frame that reaches row 1 always finds
+  // one, however many records wait ahead of the aborted frames' starts.
   assign info_next = info_count + (IW+1)'(start_push) - (IW+1)'(fs_pop);
 
   always_ff @(posedge clk) begin
@@ -806,11 +815,13 @@
       info_read  <= '0;
       info_count <= '0;
       info_full  <= 1'b0;
+      info_short <= 1'b0;
     end else begin
       if (start_push) info_write <= (info_write == IW'(INFO_DEPTH - 1)) ? '0 : info_write + 1'b1;
       if (fs_pop) info_read <= (info_read == IW'(INFO_DEPTH - 1)) ? '0 : info_read + 1'b1;
       info_count <= info_next;
       info_full  <= info_next == (IW+1)'(INFO_DEPTH);
+      info_short <= info_next >= (IW+1)'(INFO_DEPTH - 1);
     end
   end
 
@@ -833,6 +844,8 @@
         else $error("zsc_run_builder: items counted behind an empty head");
       assert (record_items <= queue_items)
         else $error("zsc_run_builder: more run records than queue items");
+      assert (!(omit_frame && !a_eof))
+        else $error("zsc_run_builder: frame that reaches row 1 omitted");
     end
   end
 
