// ============================================================================
// fault_9_dense_rows_omit_held_frame.sv
// Held frame after rows beyond the rate limits
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // Frame 0 has hits at row 191, columns 1, 5, ..., 189, so that rows 190
  // and 191 hold runs every four columns and may drop some of their own
  // records. Frame 1 is held, and the next frame has one hit.
  localparam int NEXT = 2;

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    if (frame == 0 && row == 191 && column % 4 == 1) return 16'h7FFF;
    if (frame == NEXT && row == 50 && column == 50) return 16'h7FFF;
    return 16'h01FF;
  endfunction

  logic [15:0] offsets [24];

  // Frame 1 is a single px_sof word in cycle 1 after frame 0's last word,
  // and frame 2 starts in cycle 2.
  initial begin
    logic [31:0] omitted;
    logic [31:0] dropped;
    logic [31:0] frames;
    int          sent;
    int          trailers;

    foreach (offsets[i]) offsets[i] = 16'h0000;

    reset_both();
    release_pix();

    send_frame(0, 16'h1000);
    send_word(1, 0, 0, 16'h1001);
    send_frame(NEXT, 16'h1000 + 16'(NEXT));
    idle_cycles(3000);

    ahb_read(12'h100, frames);
    ahb_read(12'h10C, dropped);
    ahb_read(12'h118, omitted);
    $display("STAT_FRAMES %0d, STAT_DROPPED %0d, STAT_OMITTED %0d", frames, dropped, omitted);

    // Frame 0 may drop records of rows 190 and 191 only, each one counted.
    build_model(0, 16'h0200, offsets, 192);
    if (!parse_lanes()) fail("a lane ends inside a record");
    sent     = 0;
    trailers = 0;
    for (int k = 0; k < 4; k++) begin
      if (find_frame_start(k, 16'd0) < 0) fail($sformatf("lane %0d has no frame start record of frame 0", k));
      for (int i = 0; i < lane_records[k].size(); i++) begin
        if (lane_records[k][i].kind == KIND_TRAILER && lane_records[k][i].frame == 16'd0) trailers++;
        if (lane_records[k][i].kind == KIND_RUN && lane_records[k][i].frame[7:0] == 8'd0) sent++;
      end
    end
    if (trailers != 1) fail($sformatf("frame 0: expected one trailer, observed %0d", trailers));
    if (32'(model_records.size() - sent) != dropped) begin
      fail($sformatf("frame 0: %0d of %0d records sent, STAT_DROPPED %0d", sent, model_records.size(), dropped));
    end

    for (int k = 0; k < 4; k++) begin
      if (find_frame_start(k, 16'd1) < 0) fail($sformatf("lane %0d has no frame start record of frame 1", k));
    end
    check_frame(NEXT, 16'h0200, offsets, 192);
    if (frames != 32'(NEXT + 1)) fail($sformatf("STAT_FRAMES: expected %0d, observed %0d", NEXT + 1, frames));
    if (omitted != 32'd0) fail($sformatf("STAT_OMITTED: expected 0, observed %0d", omitted));
    $display("PASS");
    $finish;
  end

endmodule
