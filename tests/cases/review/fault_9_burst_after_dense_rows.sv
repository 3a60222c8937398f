// ============================================================================
// fault_9_burst_after_dense_rows.sv
// Next frame after a flush burst and one record a word
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // Frame 0 has hits at row 191, columns 1, 9, ..., 185, so that rows 190
  // and 191 close one record of three values in every judged word, which
  // are still queued when the burst arrives. Frame 4 has one hit.
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    if (frame == 0 && row == 191 && column % 8 == 1) return 16'h7FFF;
    if (frame == 4 && row == 50 && column == 50) return 16'h7FFF;
    return 16'h01FF;
  endfunction

  logic [15:0] offsets [24];

  // Frames 1 to 3 are single px_sof words in cycles 1 to 3 after frame 0's
  // last word, and frame 4 starts in cycle 4.
  initial begin
    logic [31:0] omitted;
    logic [31:0] dropped;
    logic [31:0] frames;
    int          sent;

    foreach (offsets[i]) offsets[i] = 16'h0000;

    reset_both();
    release_pix();

    send_frame(0, 16'h1000);
    for (int f = 1; f <= 3; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
    send_frame(4, 16'h1004);
    idle_cycles(3000);

    ahb_read(12'h100, frames);
    ahb_read(12'h10C, dropped);
    ahb_read(12'h118, omitted);
    $display("STAT_FRAMES %0d, STAT_DROPPED %0d, STAT_OMITTED %0d", frames, dropped, omitted);

    // Frame 0's trailer is read after its 48 records, so frame 2 abandons
    // it, as the index tables' reuse rule says. Its records are counted.
    build_model(0, 16'h0200, offsets, 192);
    if (!parse_lanes()) fail("a lane ends inside a record");
    sent = 0;
    for (int k = 0; k < 4; k++) begin
      if (find_frame_start(k, 16'd0) < 0) fail($sformatf("lane %0d has no frame start record of frame 0", k));
      for (int i = 0; i < lane_records[k].size(); i++) begin
        if (lane_records[k][i].kind == KIND_RUN && lane_records[k][i].frame[7:0] == 8'd0) sent++;
      end
    end
    if (sent != model_records.size()) fail($sformatf("frame 0: expected %0d run records, observed %0d", model_records.size(), sent));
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
