// ============================================================================
// fault_5_abort_burst_frames_lost.sv
// Five row-0 aborts during a flush
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return 16'd0;
  endfunction

  // Frames 1 to 5 hold only their px_sof word. Each of the seven frames
  // must be counted, and its four frame start records and trailer must be
  // sent or counted in STAT_OMITTED.
  initial begin
    logic [31:0] frames;
    logic [31:0] omitted;
    int          sent;

    reset_both();
    release_pix();

    send_frame(0, 16'h1000);
    for (int f = 1; f <= 5; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
    send_frame(6, 16'h1006);
    idle_cycles(1500);

    ahb_read(12'h100, frames);
    ahb_read(12'h118, omitted);
    if (!parse_lanes()) fail("a lane ends inside a record");
    sent = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < lane_records[k].size(); i++) begin
        if (lane_records[k][i].kind != KIND_RUN && lane_records[k][i].frame <= 16'd6) sent++;
      end
    end
    for (int f = 0; f <= 6; f++) begin
      int starts;
      starts = 0;
      for (int k = 0; k < 4; k++) if (find_frame_start(k, 16'(f)) >= 0) starts++;
      $display("frame %0d: frame start records on %0d lanes", f, starts);
    end
    $display("STAT_FRAMES %0d, STAT_OMITTED %0d, frame start records and trailers sent %0d", frames, omitted, sent);

    if (frames != 32'd7) fail($sformatf("STAT_FRAMES after frame 6: expected 7, observed %0d", frames));
    if (sent + int'(omitted) != 7 * 5) begin
      fail($sformatf("frame start records and trailers of frames 0 to 6, sent plus omitted: expected 35, observed %0d", sent + int'(omitted)));
    end
    $display("PASS");
    $finish;
  end

endmodule
