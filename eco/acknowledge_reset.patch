--- a/rtl/zsc_config_cdc.sv
+++ b/rtl/zsc_config_cdc.sv
@@ -127,6 +127,7 @@
   logic       settled;
   logic       pending;
   logic       waiting;
+  logic       matched;
   logic       issue;
   logic       complete;
 
@@ -143,7 +144,12 @@
   // a pixel reset. The first request waits until it is valid.
   assign settled  = (settle == 2'd3);
   assign issue    = pending && !waiting && settled;
-  assign complete = waiting && (acknowledge_sync == request);
+
+  // Complete only once the acknowledge has matched the request at two
+  // successive edges. A fabric reset clears an acknowledge of 11 in one
+  // step, and its half-cleared code (01 or 10) can pass the synchronizers
+  // for one cycle and equal the request.
+  assign complete = waiting && matched && (acknowledge_sync == request);
 
   // next code, one bit from the last request and unlike the acknowledge
   always_comb begin
@@ -168,8 +174,10 @@
     if (!rst_pix_n) begin
       request <= 2'b00;
       waiting <= 1'b0;
+      matched <= 1'b0;
       pending <= 1'b1;
     end else begin
+      matched <= waiting && (acknowledge_sync == request);
       if (issue) begin
         request <= next_request;
         waiting <= 1'b1;
