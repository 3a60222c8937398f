// ============================================================================
// zsc_trace_tb.sv
// Cycle trace of the run builder and dealer
// ============================================================================

`timescale 1ns/1ps

module zsc_trace_tb;

`include "second_review_harness.svh"

  localparam int ROWS         = 192;
  localparam int WORDS        = 24;
  localparam int SEGMENTS     = 5;
  localparam int RING_WORDS   = 128;
  localparam int DRAIN_CYCLES = 3000;

  // ==========================================================================
  // Hit map
  // ==========================================================================

  logic [7:0] hit_bits [ROWS * WORDS];

  task automatic load_map(input string path);
    int fd;
    int value;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    for (int i = 0; i < ROWS * WORDS; i++) begin
      if ($fscanf(fd, "%h", value) != 1) fail($sformatf("%s holds only %0d words", path, i));
      hit_bits[i] = 8'(value);
    end
    $fclose(fd);
  endtask

  task automatic px_map(input logic [15:0] pulse);
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < WORDS; w++) begin
        logic [127:0] data;
        for (int k = 0; k < 8; k++) data[16*k +: 16] = hit_bits[WORDS * r + w][k] ? 16'h1000 : 16'h0000;
        px_word(r == 0 && w == 0, w == 0, pulse, data);
      end
    end
  endtask

  // ==========================================================================
  // Probe
  // ==========================================================================

  // Stage A keeps no word number, so the probe delays in_word by one item.
  logic [4:0] item_word;
  logic       item_word_valid;

  always @(posedge clk_pix) begin
    if (dut.u_run_builder.in_valid) begin
      item_word       <= dut.u_run_builder.in_word;
      item_word_valid <= dut.u_run_builder.in_word_valid;
    end
  end

  // Release 3.1's queue has no record count, so with COUNT_BEHIND_HEAD the
  // probe counts the run records and end-of-row marks in the queue's slots.
  // That form is kept to show a trace that differs, on release 3.1's RTL.
  function automatic int records_held(input int items);
    int slot;
    int count;
    slot  = int'(dut.u_run_builder.queue_read);
    count = 0;
    for (int k = 0; k < items; k++) begin
      // kind bit 1 is clear for a run record or an end-of-row mark
      if (!dut.u_run_builder.queue[slot][17]) count++;
      slot = (slot + 1) % $size(dut.u_run_builder.queue);
    end
    return count;
  endfunction

  always @(posedge clk_pix) begin
    int    admitted;
    int    ring_used;
    int    queue_items;
    int    records;
    string where;
    string marks;
    if (rst_pix_n) begin
      admitted = 0;
      for (int s = 0; s < SEGMENTS; s++) admitted += int'(dut.u_run_builder.seg_accept[s]);
      ring_used = RING_WORDS - int'(dut.u_run_builder.ring_free);
`ifdef COUNT_BEHIND_HEAD
      queue_items = int'(dut.u_run_builder.queue_count) + int'(dut.u_run_builder.queue_filled);
      records     = records_held(queue_items);
`else
      // queue_count is the admission level here, not an item count
      queue_items = int'(dut.u_run_builder.queue_held) + int'(dut.u_run_builder.queue_filled);
      records     = int'(dut.u_run_builder.record_items);
`endif

      if (dut.u_run_builder.a_valid || ring_used != 0 || queue_items != 0 || dut.u_packer.dealt_count != 0) begin
        if (!dut.u_run_builder.a_valid)
          where = "row   - word  -";
        else
          where = $sformatf("row %3d word %2d%s", dut.u_run_builder.a_row, item_word,
                            item_word_valid ? "" : " noword");
        marks = {dut.u_run_builder.a_valid && dut.u_run_builder.a_row_end ? " eor" : "",
                 dut.u_run_builder.a_valid && dut.u_run_builder.a_eof ? " eof" : ""};
        $display("TRACE %s ring %3d queue %0d records %0d adm %0d push %0d drop %0d copy %0d dealt %0d pop %0d%s",
                 where, ring_used, queue_items, records, admitted, dut.u_run_builder.record_pushes,
                 dut.u_run_builder.drop_count, dut.u_run_builder.ring_consume, dut.u_packer.dealt_count,
                 dut.u_run_builder.rq_pop, marks);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  string map_path;
  int    first_row;
  int    last_row;

  initial begin
    reset_both();
    px_idle(20);
    if ($value$plusargs("map=%s", map_path)) begin
      load_map(map_path);
      px_map(16'h0AAA);
    end else begin
      if (!$value$plusargs("first=%d", first_row) || !$value$plusargs("last=%d", last_row))
        fail("give +map=FILE or +first=ROW +last=ROW");
      px_frame(16'h0AAA, ROWS, 0, first_row, last_row);
    end
    px_idle(DRAIN_CYCLES);
    $display("DONE records seen %0d", records_seen);
    $finish;
  end

endmodule
