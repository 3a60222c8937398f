// ============================================================================
// fault_6_ahb_reset_pending_request.sv
// Fabric reset while a status exchange waits
// ============================================================================

`timescale 1ns/1ps

module tb;

`include "second_review_harness.svh"

  logic [31:0] value;
  int          threshold;
  int          errors = 0;

  // Each pass runs frame 0 complete and frames 1 and 2 aborted in row 0
  // during its flush, then asserts rst_ahb_n for five fabric cycles, from
  // an offset after frame 2's last word that the passes step through. Some
  // offsets fall while the status request of frame 2 waits. That request
  // must be served after the reset, and a request already answered is
  // served once more, so STAT_FRAMES reads 3 at every offset. Frame 3 takes
  // the reset THR_GLOBAL if a request was served after the reset, and
  // keeps 0x0123 otherwise, and no other value.
  initial begin
    for (int offset = 0; offset < 48; offset += 2) begin
      starts.delete();
      rst_pix_n = 1'b0;
      rst_ahb_n = 1'b0;
      repeat (4) @(posedge clk_ahb);
      #1ns;
      rst_ahb_n = 1'b1;
      ahb_write(A_THR_GLOBAL, 32'h0123);
      @(posedge clk_pix);
      #1ns;
      rst_pix_n = 1'b1;
      px_idle(20);

      px_frame(16'h1111);
      px_frame(16'h2222, 0, 4);
      px_frame(16'h2223, 0, 4);
      px_word(1'b0, 1'b1, 16'h0000);
      px_idle(1);

      pix_wait(offset);
      #1ns;
      rst_ahb_n = 1'b0;
      repeat (5) @(posedge clk_ahb);
      #1ns;
      rst_ahb_n = 1'b1;
      ahb_idle(30);

      ahb_read(A_FRAMES, value);
      if (value != 32'd3) begin
        $display("FAIL: offset %0d: STAT_FRAMES is %0d after the fabric reset, expected 3", offset, value);
        errors++;
      end

      px_idle(50);
      px_frame(16'h3333);
      px_idle(600);
      threshold = threshold_of(16'd3);
      if (threshold != 32'h0200 && threshold != 32'h0123) begin
        $display("FAIL: offset %0d: frame 3 has threshold %h, expected 0200 or 0123", offset, threshold);
        errors++;
      end
    end

    if (errors != 0) fail($sformatf("%0d checks failed", errors));
    $display("PASS");
    $finish;
  end

endmodule
