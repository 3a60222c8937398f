// ============================================================================
// fault_9_flush_burst_sweep.sv
// Frame boundaries after every row pattern and burst
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  // Last rows of the complete frame
  localparam int LAST_NONE     = 0;
  localparam int LAST_FEW      = 1;
  localparam int LAST_EVERY_2  = 2;
  localparam int LAST_EVERY_1  = 3;
  localparam int LAST_FOURTH   = 4;
  localparam int LAST_FULL     = 5;
  localparam int LAST_RUNS_7   = 6;
  localparam int LAST_RUNS_7B  = 7;
  localparam int LAST_DEEP_7   = 8;
  localparam int LAST_DEEP_7B  = 9;
  localparam int LAST_PATTERNS = 10;

  // Rows 0 and 1 of the next frame
  localparam int NEXT_ONE      = 0;
  localparam int NEXT_EVERY_2  = 1;
  localparam int NEXT_PATTERNS = 2;

  int last_pattern;
  int next_pattern;
  int next_frame;

  // Patterns from LAST_FOURTH on lie beyond the rate limits. Only they may
  // drop records, in rows 187 to 191 and, when the next frame's records
  // follow them within a few rows, in that frame's row 0. The runs of seven
  // pixels with one-pixel gaps fill the record room with records of two
  // copy cycles each, one pattern starting a column later than the other.
  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    bit hit;
    hit = 1'b0;
    if (frame == 0) begin
      case (last_pattern)
        LAST_FEW:     hit = (row == 191) && (column == 182 || column == 190);
        LAST_EVERY_2: hit = (row == 191) && (column % 16 == 2);
        LAST_EVERY_1: hit = (row == 191) && (column % 8 == 1);
        LAST_FOURTH:  hit = (row == 191) && (column % 4 == 1);
        LAST_FULL:    hit = (row == 190);
        LAST_RUNS_7:  hit = (row == 191) && (column % 8 inside {1, 3, 5});
        LAST_RUNS_7B: hit = (row == 191) && (column % 8 inside {2, 4, 6});
        LAST_DEEP_7:  hit = (row >= 188) && (column % 8 inside {1, 3, 5});
        LAST_DEEP_7B: hit = (row >= 188) && (column % 8 inside {2, 4, 6});
        default:      hit = 1'b0;
      endcase
    end else if (frame == next_frame) begin
      hit = (next_pattern == NEXT_ONE) ? (row == 50 && column == 50) : (row == 0 && column % 16 == 2);
    end
    return hit ? 16'h7FFF : 16'h01FF;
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

  // The complete frame 0 is followed by a burst of single px_sof words in
  // the cycles after its last word, then by idle cycles and the next
  // frame. No frame may be omitted, and the next frame loses no record.
  initial begin
    int gaps [8];
    int cases;

    gaps = '{0, 1, 2, 3, 5, 8, 13, 20};
    foreach (offsets[i]) offsets[i] = 16'h0000;
    cases = 0;
    for (int last = 0; last < LAST_PATTERNS; last++) begin
      for (int burst = 0; burst <= 3; burst++) begin
        foreach (gaps[g]) begin
          for (int next = 0; next < NEXT_PATTERNS; next++) begin
            logic [31:0] omitted;
            logic [31:0] dropped;
            int          expected;
            int          sent;
            int          next_expected;
            int          next_sent;
            string       name;

            last_pattern = last;
            next_pattern = next;
            next_frame   = burst + 1;
            name = $sformatf("last rows %0d, burst %0d, gap %0d, next %0d", last, burst, gaps[g], next);
            for (int k = 0; k < 4; k++) begin
              lane_words[k].delete();
              lane_cycles[k].delete();
            end

            reset_both();
            release_pix();
            send_frame(0, 16'h1000);
            for (int f = 1; f <= burst; f++) send_word(f, 0, 0, 16'h1000 + 16'(f));
            if (gaps[g] > 0) idle_cycles(gaps[g]);
            send_frame(next_frame, 16'h1000 + 16'(next_frame));
            idle_cycles(2000);

            ahb_read(12'h10C, dropped);
            ahb_read(12'h118, omitted);
            if (!parse_lanes()) fail({name, ": a lane ends inside a record"});
            if (omitted != 32'd0) fail($sformatf("%s: STAT_OMITTED %0d", name, omitted));
            for (int f = 0; f <= next_frame; f++) begin
              for (int k = 0; k < 4; k++) begin
                if (find_frame_start(k, 16'(f)) < 0) fail($sformatf("%s: lane %0d has no frame start record of frame %0d", name, k, f));
              end
            end

            build_model(next_frame, 16'h0200, offsets, 192);
            next_expected = model_records.size();
            next_sent     = runs_sent(next_frame);
            if (next_sent != next_expected && !(next == NEXT_EVERY_2 && last >= LAST_FOURTH)) begin
              fail($sformatf("%s: frame %0d sent %0d of %0d records", name, next_frame, next_sent, next_expected));
            end
            build_model(0, 16'h0200, offsets, 192);
            expected = model_records.size();
            sent     = runs_sent(0);
            if (32'(expected - sent + next_expected - next_sent) != dropped) begin
              fail($sformatf("%s: records missing %0d, STAT_DROPPED %0d", name, expected - sent + next_expected - next_sent, dropped));
            end
            if (sent != expected && last < LAST_FOURTH) begin
              fail($sformatf("%s: frame 0 sent %0d of %0d records", name, sent, expected));
            end
            cases++;
          end
        end
      end
    end
    $display("%0d cases", cases);
    $display("PASS");
    $finish;
  end

endmodule
