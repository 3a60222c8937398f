// ============================================================================
// fault_8_late_drops_status.sv
// Dropped records of a frame's last rows in its status
// ============================================================================

`timescale 1ns/1ps

module tb;

`include "second_review_harness.svh"

  // Rows 188 to 191 are all hits, so rows 187 to 191 are kept whole, each as
  // six records of 32 values. Back-to-back full rows overrun the run builder.
  localparam int RECORDS = 5 * 6;

  logic [31:0] dropped;
  logic [31:0] volume;
  int          lost;

  initial begin
    reset_both();
    px_idle(20);
    px_frame(16'h0AAA, 192, 0, 188, 191);
    px_idle(2000);

    lost = RECORDS - records_seen;
    ahb_read(A_VOLUME, volume);
    ahb_read(A_DROPPED, dropped);
    if (volume != RECORDS * 34 + 386) begin
      fail($sformatf("STAT_VOLUME is %0d, expected %0d", volume, RECORDS * 34 + 386));
    end
    if (lost == 0) begin
      fail("no record was dropped, so the case was not reached");
    end
    if (dropped != lost) begin
      fail($sformatf("STAT_DROPPED is %0d after the frame drained, but %0d of its %0d records never reached a lane",
                     dropped, lost, RECORDS));
    end

    $display("PASS");
    $finish;
  end

endmodule
