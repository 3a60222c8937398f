// ============================================================================
// fault_11_flush_abort_omits_next_frame.sv
// Dense last rows, held frames, a later abort
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // Runs every four columns in rows 186 to 191 of frame 0
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return (frame == 0 && row >= 187 && column % 4 == 1) ? 16'h7FFF : 16'h01FF;
  endfunction

  // Frame 0 is complete. Frames 1 to 3 are aborted in row 0 during its
  // flush and held. Frame 4 starts in the next cycle and is aborted in row
  // 0 by frame 5 after the flush has ended, so it is not held. Frame 5
  // reaches row 1 and must keep its frame start records.
  initial begin
    logic [31:0] omitted;
    bit          missing;

    reset_both();
    release_pix();
    send_frame(0, 16'h1000);
    for (int f = 1; f <= 3; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
    send_rows(4, 0, 0, 16'h1004);
    send_frame(5, 16'h1005);
    idle_cycles(3000);

    ahb_read(12'h118, omitted);
    if (!parse_lanes()) fail("a lane ends inside a record");
    missing = 1'b0;
    for (int f = 0; f <= 5; f++) begin
      for (int k = 0; k < 4; k++) begin
        if (find_frame_start(k, 16'(f)) < 0) begin
          missing = 1'b1;
          $display("lane %0d has no frame start record of frame %0d", k, f);
        end
      end
    end
    if (missing || omitted != 0) fail($sformatf("a frame start was omitted, STAT_OMITTED %0d", omitted));
    $display("PASS");
    $finish;
  end

endmodule
