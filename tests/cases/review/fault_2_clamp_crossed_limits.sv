// ============================================================================
// fault_2_clamp_crossed_limits.sv
// Crossed clamp limits, THR_MAX wins
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return 16'd0;
  endfunction

  // The empty frame 0 steps 0x0200 down to 0x01F0, which is raised to
  // THR_MIN (0x0300) and then lowered to THR_MAX (0x0250).
  localparam int EXPECTED = 16'h0250;

  initial begin
    int observed;

    reset_both();
    ahb_write(12'h010, 32'h0000_0300);
    ahb_write(12'h014, 32'h0000_0250);
    ahb_write(12'h004, 32'h0000_0001);
    release_pix();

    send_frame(0, 16'h0100);
    idle_cycles(300);
    send_frame(1, 16'h0101);
    idle_cycles(2000);

    observed = start_threshold(0, 16'd1);
    if (observed != EXPECTED) begin
      fail($sformatf("frame 1 threshold in its frame start record: expected 0x%04h, observed 0x%04h", EXPECTED, observed));
    end
    $display("PASS: frame 1 threshold 0x%04h", observed);
    $finish;
  end

endmodule
