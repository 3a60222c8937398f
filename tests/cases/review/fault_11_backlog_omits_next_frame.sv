// ============================================================================
// fault_11_backlog_omits_next_frame.sv
// Record backlog, aborted frames, next frame's start
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  localparam int LAST_NONE   = 0;
  localparam int LAST_PAIRS  = 1;
  localparam int LAST_RUNS_7 = 2;

  int last_pattern;
  int last_rows;

  // Runs of seven pixels with one-pixel gaps give one record of nine words
  // a word, two copy cycles each. Runs every four columns give two records
  // of five words a word. Both lie beyond the rate limits and fill the
  // record room ahead of the aborted frames' start items.
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    bit hit;
    hit = 1'b0;
    if (frame == 0 && row < last_rows) begin
      if (last_pattern == LAST_RUNS_7) hit = (column % 8 == 1) || (column % 8 == 5);
      if (last_pattern == LAST_PAIRS)  hit = (column % 4 == 1);
    end
    return hit ? 16'h7FFF : 16'h01FF;
  endfunction

  // Frame 0 sends rows 0 to last_rows - 1 and is aborted in its next row by
  // the first of 3 or 4 frames aborted in row 0, one a cycle, outside any
  // flush. The next frame follows at once and reaches row 1, so no frame
  // may be omitted.
  initial begin
    int failures;
    int cases;
    int patterns [3];
    int row_counts [3];
    int bursts [2];

    patterns   = '{LAST_NONE, LAST_PAIRS, LAST_RUNS_7};
    row_counts = '{4, 8, 16};
    bursts     = '{3, 4};
    failures   = 0;
    cases      = 0;
    foreach (patterns[p]) begin
      foreach (row_counts[r]) begin
        foreach (bursts[b]) begin
          logic [31:0] omitted;
          int          next_frame;
          bit          missing;
          string       name;

          last_pattern = patterns[p];
          last_rows    = row_counts[r];
          next_frame   = bursts[b] + 1;
          name = $sformatf("%s, %0d rows, %0d aborted",
                           (last_pattern == LAST_RUNS_7) ? "runs of 7" : (last_pattern == LAST_PAIRS) ? "runs every 4" : "no hit",
                           last_rows, bursts[b]);
          for (int k = 0; k < 4; k++) begin
            lane_words[k].delete();
            lane_cycles[k].delete();
          end

          reset_both();
          release_pix();
          send_rows(0, 0, last_rows - 1, 16'h1000);
          for (int f = 1; f <= bursts[b]; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
          send_frame(next_frame, 16'h1000 + 16'(next_frame));
          idle_cycles(3000);

          ahb_read(12'h118, omitted);
          if (!parse_lanes()) fail({name, ": a lane ends inside a record"});
          missing = 1'b0;
          for (int f = 0; f <= next_frame; f++) begin
            for (int k = 0; k < 4; k++) begin
              if (find_frame_start(k, 16'(f)) < 0) begin
                missing = 1'b1;
                $display("%s: lane %0d has no frame start record of frame %0d", name, k, f);
              end
            end
          end
          if (missing || omitted != 0) begin
            $display("MISS %s: STAT_OMITTED %0d", name, omitted);
            failures++;
          end
          cases++;
        end
      end
    end
    $display("%0d cases, %0d with a frame omitted", cases, failures);
    if (failures != 0) fail($sformatf("%0d of %0d cases omitted a frame", failures, cases));
    $display("PASS");
    $finish;
  end

endmodule
