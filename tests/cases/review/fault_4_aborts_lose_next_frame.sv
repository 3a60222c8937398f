// ============================================================================
// fault_4_aborts_lose_next_frame.sv
// Complete frame after two row-0 aborts
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // One hit, three records of three values
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return (row == 5 && column == 7) ? 16'h0800 : 16'h0000;
  endfunction

  logic [15:0] offsets [24];

  // Frames 1 and 2 hold only their px_sof word. The lanes stay ready, so
  // nothing may be omitted and frame 3 must arrive whole.
  initial begin
    logic [31:0] omitted;
    logic [31:0] dropped;
    logic [31:0] frames;

    foreach (offsets[i]) offsets[i] = 16'h0000;

    reset_both();
    release_pix();

    send_frame(0, 16'h1000);
    send_word(1, 0, 0, 16'h1001);
    send_word(2, 0, 0, 16'h1002);
    send_frame(3, 16'h1003);
    idle_cycles(3000);

    ahb_read(12'h100, frames);
    ahb_read(12'h10C, dropped);
    ahb_read(12'h118, omitted);
    $display("STAT_FRAMES %0d, STAT_DROPPED %0d, STAT_OMITTED %0d", frames, dropped, omitted);

    check_frame(3, 16'h0200, offsets, 192);
    if (omitted != 32'd0) fail($sformatf("STAT_OMITTED with empty regions: expected 0, observed %0d", omitted));
    $display("PASS");
    $finish;
  end

endmodule
