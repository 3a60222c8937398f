// ============================================================================
// fault_4_burst_of_three_aborts.sv
// Complete frame after three row-0 aborts
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // Twelve hits in each of rows 189 to 191, so that frame 0's last records
  // are still queued when the aborted frames arrive
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return ((row >= 189 || row == 5) && (column % 16 == 3)) ? 16'h0800 : 16'h0000;
  endfunction

  logic [15:0] offsets [24];

  // Frames 1 to 3 hold only their px_sof word and fill the threshold stage's
  // queue during frame 0's flush. They are released back to back, one cycle
  // ahead of frame 4's start, which is the largest burst that the threshold
  // stage can release. Nothing may be omitted.
  initial begin
    logic [31:0] omitted;
    logic [31:0] frames;

    foreach (offsets[i]) offsets[i] = 16'h0000;

    reset_both();
    release_pix();

    send_frame(0, 16'h1000);
    for (int f = 1; f <= 3; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
    send_frame(4, 16'h1004);
    idle_cycles(3000);

    ahb_read(12'h100, frames);
    ahb_read(12'h118, omitted);
    $display("STAT_FRAMES %0d, STAT_OMITTED %0d", frames, omitted);

    check_frame(0, 16'h0200, offsets, 192);
    check_frame(4, 16'h0200, offsets, 192);
    for (int f = 1; f <= 3; f++) begin
      for (int k = 0; k < 4; k++) begin
        if (find_frame_start(k, 16'(f)) < 0) fail($sformatf("lane %0d has no frame start record of frame %0d", k, f));
      end
    end
    if (frames != 32'd5) fail($sformatf("STAT_FRAMES: expected 5, observed %0d", frames));
    if (omitted != 32'd0) fail($sformatf("STAT_OMITTED with empty regions: expected 0, observed %0d", omitted));
    $display("PASS");
    $finish;
  end

endmodule
