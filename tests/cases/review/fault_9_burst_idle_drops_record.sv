// ============================================================================
// fault_9_burst_idle_drops_record.sv
// Records of the frame after a flush burst and an idle cycle
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // Frame 0 has no hit. Frame 4 has hits at row 0, columns 2, 18, ..., 178,
  // so that rows 0 and 1 close one record of three values every two judged
  // words, right after the burst.
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    if (frame == 4 && row == 0 && column % 16 == 2) return 16'h7FFF;
    return 16'h01FF;
  endfunction

  logic [15:0] offsets [24];

  // Frames 1 to 3 are single px_sof words in cycles 1 to 3 after frame 0's
  // last word. Cycle 4 is idle, and frame 4 starts in cycle 5.
  initial begin
    logic [31:0] omitted;
    logic [31:0] dropped;
    logic [31:0] frames;

    foreach (offsets[i]) offsets[i] = 16'h0000;

    reset_both();
    release_pix();

    send_frame(0, 16'h1000);
    for (int f = 1; f <= 3; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
    idle_cycles(1);
    send_frame(4, 16'h1004);
    idle_cycles(3000);

    ahb_read(12'h100, frames);
    ahb_read(12'h10C, dropped);
    ahb_read(12'h118, omitted);
    $display("STAT_FRAMES %0d, STAT_DROPPED %0d, STAT_OMITTED %0d", frames, dropped, omitted);

    check_frame(0, 16'h0200, offsets, 192);
    for (int f = 1; f <= 3; f++) begin
      for (int k = 0; k < 4; k++) begin
        if (find_frame_start(k, 16'(f)) < 0) fail($sformatf("lane %0d has no frame start record of frame %0d", k, f));
      end
    end
    check_frame(4, 16'h0200, offsets, 192);
    if (frames != 32'd5) fail($sformatf("STAT_FRAMES: expected 5, observed %0d", frames));
    if (omitted != 32'd0) fail($sformatf("STAT_OMITTED: expected 0, observed %0d", omitted));
    if (dropped != 32'd0) fail($sformatf("STAT_DROPPED: expected 0, observed %0d", dropped));
    $display("PASS");
    $finish;
  end

endmodule
