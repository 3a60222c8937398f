// ============================================================================
// fault_12_one_word_frames.sv
// One-word frames back to back
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  int hit_frame = -1;

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return (frame == hit_frame && row == 10 && column == 20) ? 16'h7FFF : 16'h01FF;
  endfunction

  logic [15:0] offsets [24];

  // After reset, px_sof in each of n consecutive cycles, each word aborting
  // the frame before it, then a word with px_sor alone, which ends the last
  // frame as a short row. A complete frame follows, whose records and
  // status must be those of a frame on its own.
  initial begin
    int counts [5];

    counts = '{7, 8, 11, 16, 40};
    foreach (offsets[i]) offsets[i] = 16'h0000;
    foreach (counts[c]) begin
      logic [31:0] pulse;
      int          last;

      for (int k = 0; k < 4; k++) begin
        lane_words[k].delete();
        lane_cycles[k].delete();
      end
      reset_both();
      release_pix();
      for (int f = 0; f < counts[c]; f++) send_word(f, 0, 0, 16'h2000 + 16'(f));
      send_word(counts[c] - 1, 1, 0, 16'h2000 + 16'(counts[c] - 1));
      idle_cycles(200);

      last      = counts[c];
      hit_frame = last;
      send_frame(last, 16'h3000 + 16'(last));
      idle_cycles(3000);

      ahb_read(12'h11C, pulse);
      if (!parse_lanes()) fail($sformatf("%0d one-word frames: a lane ends inside a record", counts[c]));
      check_frame(last, 16'h0200, offsets, 192);
      if (pulse[15:0] != 16'h3000 + 16'(last)) begin
        fail($sformatf("%0d one-word frames: STAT_PULSE[15:0] 0x%04h, expected 0x%04h",
                       counts[c], pulse[15:0], 16'h3000 + 16'(last)));
      end
      $display("%0d one-word frames: passed", counts[c]);
    end
    $display("PASS");
    $finish;
  end

endmodule
