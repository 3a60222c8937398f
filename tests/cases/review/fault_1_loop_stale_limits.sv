// ============================================================================
// fault_1_loop_stale_limits.sv
// Loop step with the next frame's limits
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return 16'd0;
  endfunction

  // THR_MIN is raised to 0x0300 during frame 0 and is in force for frame 1,
  // so the step of the empty frame 0 (0x0200 to 0x01F0) is raised to 0x0300.
  localparam int EXPECTED = 16'h0300;

  initial begin
    int observed;

    reset_both();
    ahb_write(12'h004, 32'h0000_0001);
    release_pix();

    fork
      send_frame(0, 16'h0100);
      begin
        repeat (2000) @(posedge clk_pix);
        ahb_write(12'h010, 32'h0000_0300);
      end
    join

    // Snapshot done before frame 1
    idle_cycles(1000);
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
