// ============================================================================
// fault_11_aborts_outside_flush.sv
// Next frame's records after aborts outside a flush
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // Row 0 of the next frame
  localparam int NEXT_THREE    = 0;
  localparam int NEXT_SIX      = 1;
  localparam int NEXT_PAIRS    = 2;
  localparam int NEXT_PATTERNS = 3;
  localparam int PAIR_WORDS    = 7;

  int next_pattern;
  int next_frame;
  int next_hits;

  // Hits in row 0 keep rows 0 and 1, one record in each of the first
  // next_hits words of both rows. A record holds three values (five words)
  // or, with two hits, six values (eight words), one copy cycle either way.
  // The pairs pattern has two records of three values in each of the first
  // seven words, so that records reach the queue two a cycle for as long as
  // the envelope's second condition allows.
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    bit hit;
    hit = 1'b0;
    if (frame == next_frame && row == 0 && column / 8 < next_hits) begin
      hit = (column % 8 == 1) || (next_pattern == NEXT_SIX && column % 8 == 4)
            || (next_pattern == NEXT_PAIRS && column / 8 < PAIR_WORDS && column % 8 == 5);
    end
    return hit ? 16'h7FFF : 16'h01FF;
  endfunction

  function automatic int row_records(input int pattern, input int hits);
    return (pattern == NEXT_PAIRS) ? hits + ((hits < PAIR_WORDS) ? hits : PAIR_WORDS) : hits;
  endfunction

  function automatic int runs_sent(input int frame);
    int sent;
    sent = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < lane_records[k].size(); i++) begin
        if (lane_records[k][i].kind == KIND_RUN && lane_records[k][i].frame[7:0] == 8'(frame)) sent++;
      end
    end
    return sent;
  endfunction

  logic [15:0] offsets [24];

  // A complete frame with no hit and 100 idle cycles are followed by b
  // frames aborted in row 0 one a cycle, outside any flush, and at once by
  // the next frame, with n records in each of its rows 0 and 1 while the
  // first condition holds (2n <= 43 - 5b). The frame start queue takes
  // four frames, so from a burst of five on each further frame is omitted
  // whole and counts five in STAT_OMITTED.
  initial begin
    int cases;
    int failures;

    foreach (offsets[i]) offsets[i] = 16'h0000;
    cases    = 0;
    failures = 0;
    for (int next = 0; next < NEXT_PATTERNS; next++) begin
      for (int burst = 1; burst <= 8; burst++) begin
        for (int hits = 1; 2 * row_records(next, hits) <= 43 - 5 * burst; hits++) begin
          logic [31:0] omitted;
          logic [31:0] dropped;
          int          expected;
          int          sent;
          string       name;

          next_pattern = next;
          next_frame   = burst + 1;
          next_hits    = hits;
          name = $sformatf("%s, %0d aborted, %0d records a row",
                           (next == NEXT_SIX) ? "6 values" : (next == NEXT_PAIRS) ? "pairs" : "3 values",
                           burst, row_records(next, hits));
          for (int k = 0; k < 4; k++) begin
            lane_words[k].delete();
            lane_cycles[k].delete();
          end

          reset_both();
          release_pix();
          send_frame(0, 16'h1000);
          idle_cycles(100);
          for (int f = 1; f <= burst; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
          send_frame(next_frame, 16'h1000 + 16'(next_frame));
          idle_cycles(2000);

          ahb_read(12'h10C, dropped);
          ahb_read(12'h118, omitted);
          if (!parse_lanes()) fail({name, ": a lane ends inside a record"});
          for (int f = 0; f <= next_frame; f++) begin
            for (int k = 0; k < 4; k++) begin
              if ((find_frame_start(k, 16'(f)) < 0) != (f >= 5 && f <= burst)) begin
                fail($sformatf("%s: lane %0d, frame start record of frame %0d %s", name, k, f,
                               (f >= 5 && f <= burst) ? "sent" : "missing"));
              end
            end
          end

          build_model(next_frame, 16'h0200, offsets, 192);
          expected = model_records.size();
          sent     = runs_sent(next_frame);
          if (expected != 2 * row_records(next, hits)) fail($sformatf("%s: the model gives %0d records", name, expected));
          if (sent != expected || dropped != 32'd0 || omitted != 32'(5 * ((burst > 4) ? burst - 4 : 0))) begin
            $display("MISS %s: sent %0d of %0d records, STAT_DROPPED %0d, STAT_OMITTED %0d",
                     name, sent, expected, dropped, omitted);
            failures++;
          end
          cases++;
        end
      end
    end
    $display("%0d cases, %0d with a record or frame lost", cases, failures);
    if (failures != 0) fail($sformatf("%0d of %0d cases lost records or frames", failures, cases));
    $display("PASS");
    $finish;
  end

endmodule
