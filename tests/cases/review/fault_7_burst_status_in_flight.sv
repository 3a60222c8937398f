// ============================================================================
// fault_7_burst_status_in_flight.sv
// Status of a long burst of aborted frames
// ============================================================================

`timescale 1ns/1ps

module tb;

`include "second_review_harness.svh"

  localparam int FRAMES = 40;

  logic [31:0] frames_read;
  logic [31:0] framing_read;
  bit          burst_done = 1'b0;
  int          bad_value  = -1;

  // Frames 0 to 38 are aborted in row 0 by the next px_sof, frame 39 by a
  // short row. Two px_sof words are followed by one idle cycle.
  initial begin
    reset_both();
    px_idle(20);
    for (int i = 0; i < FRAMES; i++) begin
      px_word(1'b1, 1'b1, 16'h0100 + 16'(i));
      if (i % 2 == 1) px_idle(1);
    end
    px_word(1'b0, 1'b1, 16'h0000);
    px_idle(200);
    burst_done = 1'b1;
  end

  // Each frame of the burst has a later frame's input end before it is done,
  // so only the last frame gets a status bank.
  initial begin
    ahb_idle(10);
    while (!burst_done) begin
      ahb_read(A_FRAMES, frames_read);
      if (frames_read != 0 && frames_read != FRAMES && bad_value < 0) begin
        bad_value = int'(frames_read);
      end
    end
    if (bad_value >= 0) begin
      fail($sformatf("STAT_FRAMES read %0d during a burst of %0d aborted frames, expected only 0 and then %0d",
                     bad_value, FRAMES, FRAMES));
    end

    ahb_read(A_FRAMES, frames_read);
    ahb_read(A_FRAMING, framing_read);
    if (frames_read != FRAMES || framing_read != FRAMES) begin
      fail($sformatf("after the burst STAT_FRAMES %0d and STAT_FRAMING %0d, expected %0d and %0d",
                     frames_read, framing_read, FRAMES, FRAMES));
    end

    $display("PASS");
    $finish;
  end

endmodule
