// ============================================================================
// fault_10_lost_frame_pulse_id.sv
// Pulse ID reported for a lost frame
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return 16'h01FF;
  endfunction

  // A complete frame is followed by a burst of single px_sof words with
  // pulse IDs 0x5000 and up, in cycles 1 to N after its last word. Frames 1
  // to 3 are held and the rest are lost. A word with px_sor alone ends the
  // last one, and the status must then describe that frame.
  initial begin
    logic [31:0] frames;
    logic [31:0] omitted;
    logic [31:0] pulse;

    for (int burst = 4; burst <= 6; burst++) begin
      reset_both();
      release_pix();

      send_frame(0, 16'h4000);
      for (int f = 1; f <= burst; f++) send_word(f, 0, 0, 16'h5000 + 16'(f - 1));
      send_word(burst, 1, 0, 16'h5000 + 16'(burst - 1));
      idle_cycles(3000);

      ahb_read(12'h100, frames);
      ahb_read(12'h118, omitted);
      ahb_read(12'h11C, pulse);
      $display("burst of %0d: STAT_FRAMES %0d, STAT_OMITTED %0d, STAT_PULSE 0x%08h", burst, frames, omitted, pulse);

      if (frames != 32'(burst + 1)) fail($sformatf("burst of %0d: STAT_FRAMES expected %0d, observed %0d", burst, burst + 1, frames));
      if (omitted != 32'(5 * (burst - 3))) begin
        fail($sformatf("burst of %0d: STAT_OMITTED expected %0d, observed %0d", burst, 5 * (burst - 3), omitted));
      end
      if (pulse[15:0] != 16'h5000 + 16'(burst - 1)) begin
        fail($sformatf("burst of %0d: STAT_PULSE[15:0] expected 0x%04h, observed 0x%04h",
                       burst, 16'h5000 + 16'(burst - 1), pulse[15:0]));
      end
    end
    $display("PASS");
    $finish;
  end

endmodule
