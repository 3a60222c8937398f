--- a/rtl/zsc_run_builder.sv
+++ b/rtl/zsc_run_builder.sv
@@ -5,7 +5,7 @@
 
 module zsc_run_builder #(
   parameter int RING_WORDS  = 128,
-  parameter int QUEUE_DEPTH = 20,
+  parameter int QUEUE_DEPTH = 32,
   parameter int INFO_DEPTH  = 4
 ) (
   input  logic         clk,
@@ -66,12 +66,17 @@
   // end-of-row marks held (head included) above RECORD_BASE, capped at
   // LEVEL_LIMIT so that it never refuses a frame start, and the items held
   // above ITEM_BASE, whichever is higher. A frame's last word leaves at most
-  // 11 items (9 records and marks, a mark and the trailer), so three frames
+  // 23 items (21 records and marks, a mark and the trailer), so three frames
   // aborted in row 0 and the next frame's start find their slots even if
   // the dealer takes nothing meanwhile.
+  //
+  // The record room of 21 is 9 for records that close while the dealer
+  // takes an item a cycle, and 12 for the cycles that the dealer waits
+  // while the copy engine writes the frame start records of three held
+  // frames and the next frame, three cycles each beyond their own.
   localparam int LEVEL_LIMIT = 5;
-  localparam int RECORD_BASE = 4;
-  localparam int ITEM_BASE   = 12;
+  localparam int RECORD_BASE = 16;
+  localparam int ITEM_BASE   = 24;
 
   localparam logic [1:0] KIND_RUN     = 2'd0;
   localparam logic [1:0] KIND_EOR     = 2'd1;
