// ============================================================================
// zsc_run_builder.sv
// Run records, word ring and record queue
// ============================================================================

module zsc_run_builder #(
  parameter int RING_WORDS  = 128,
  parameter int QUEUE_DEPTH = 8,
  parameter int INFO_DEPTH  = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // judged stream
  input  logic         jd_valid,
  input  logic         jd_sof,
  input  logic [15:0]  jd_frame,
  input  logic [15:0]  jd_pulse_id,
  input  logic [15:0]  jd_threshold,
  input  logic         jd_word_valid,
  input  logic [7:0]   jd_row,
  input  logic [4:0]   jd_word,
  input  logic [7:0]   jd_keep,
  input  logic [127:0] jd_data,
  input  logic         jd_eof,
  // An aborted row has ended early already, so the flag is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         jd_abort,
  /* verilator lint_on UNUSEDSIGNAL */

  // record queue head
  output logic         rq_valid,
  output logic [1:0]   rq_kind,
  output logic [15:0]  rq_data,
  input  logic         rq_pop,

  // word ring read window, word k at slot k mod 8
  output logic [127:0] ring_window,
  input  logic [5:0]   ring_consume,

  // frame start data
  output logic [15:0]  fs_pulse_id,
  output logic [15:0]  fs_threshold,
  input  logic         fs_pop,

  // events
  input  logic         frame_lost,
  output logic [2:0]   rb_dropped,
  output logic [3:0]   rb_omitted,
  output logic         frame_skipped
);

  localparam int RW   = $clog2(RING_WORDS);
  localparam int QW   = $clog2(QUEUE_DEPTH);
  localparam int IW   = $clog2(INFO_DEPTH);

  // A split at pixel 1 followed by three more runs gives five segments.
  localparam int SEGMENTS    = 5;
  localparam int CHUNK_WORDS = 13;

  localparam logic [1:0] KIND_RUN     = 2'd0;
  localparam logic [1:0] KIND_EOR     = 2'd1;
  localparam logic [1:0] KIND_START   = 2'd2;
  localparam logic [1:0] KIND_TRAILER = 2'd3;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         in_valid;
  logic         in_sof;
  logic         in_word_valid;
  logic         in_eof;
  logic [15:0]  in_frame;
  logic [15:0]  in_pulse_id;
  logic [15:0]  in_threshold;
  logic [7:0]   in_row;
  logic [4:0]   in_word;
  logic [7:0]   in_keep;
  logic [127:0] in_data;
  logic         in_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_sof        <= 1'b0;
      in_word_valid <= 1'b0;
      in_eof        <= 1'b0;
    end else begin
      in_valid      <= jd_valid;
      in_sof        <= jd_valid & jd_sof;
      in_word_valid <= jd_valid & jd_word_valid;
      in_eof        <= jd_valid & jd_eof;
    end
  end

  zsc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (jd_valid),
    .test_enable (scan_en),
    .gclk        (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_frame     <= jd_frame;
    in_pulse_id  <= jd_pulse_id;
    in_threshold <= jd_threshold;
    in_row       <= jd_row;
    in_word      <= jd_word;
    in_keep      <= jd_keep;
    in_data      <= jd_data;
  end

  // ==========================================================================
  // Stage A: record structure of one word
  // ==========================================================================

  // run state
  logic        run_open;
  logic [5:0]  rec_count;
  logic        rec_live;
  logic [7:0]  rec_split;
  logic [7:0]  rec_column;
  logic        rec_type;
  logic [15:0] frame_number;

  logic [7:0]  keep;
  logic        row_end;
  logic        cont;
  logic        cont_open;
  logic [3:0]  lead;
  logic [7:0]  opens;
  logic [7:0]  open_type;
  logic [7:0]  closes;
  logic [7:0]  frame_low;

  always_comb begin
    keep      = in_word_valid ? in_keep : 8'h00;
    row_end   = in_word_valid && in_word == 5'd23;
    cont      = in_word_valid && run_open && in_word != 5'd0;
    cont_open = cont && rec_live;
    frame_low = in_sof ? in_frame[7:0] : frame_number[7:0];

    lead = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (!keep[i]) lead = 4'(i);
    end

    for (int i = 0; i < 8; i++) begin
      logic previous;
      logic split_open;
      logic split_close;
      logic next_gap;
      previous    = (i == 0) ? cont : keep[i-1];
      split_open  = cont_open && i != 0 && rec_split[(i + 7) % 8] && i < lead;
      split_close = cont_open && rec_split[i] && i < lead;
      next_gap    = (i == 7) ? row_end : !keep[i+1];
      opens[i]     = keep[i] && (!previous || (i == 0 && cont && !rec_live) || split_open);
      open_type[i] = (i == 0 && cont) || split_open;
      closes[i]    = keep[i] && (next_gap || split_close);
    end
  end

  // chunk layout: each opened record takes two header slots before its first value
  logic [4:0] value_slot [8];
  logic [2:0] pixel_segment [8];
  logic [5:0] open_values [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] opened;
      logic [3:0] kept;
      opened = 4'd0;
      kept   = 4'd0;
      for (int j = 0; j <= i; j++) opened = opened + 4'(opens[j]);
      for (int j = 0; j < i; j++) kept = kept + 4'(keep[j]);
      value_slot[i]    = {opened, 1'b0} + 5'(kept);
      pixel_segment[i] = (cont_open ? 3'd0 : 3'd7) + 3'(opened);
    end
  end

  // values of the record that pixel i opens
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic running;
      open_values[i] = 6'd0;
      running        = 1'b1;
      for (int j = i; j < 8; j++) begin
        if (running && keep[j]) open_values[i] = open_values[i] + 6'd1;
        if (closes[j]) running = 1'b0;
      end
    end
  end

  // segments of this word, the continuing record first
  logic       seg_valid  [SEGMENTS];
  logic       seg_close  [SEGMENTS];
  logic [4:0] seg_end    [SEGMENTS];
  logic [4:0] seg_header [SEGMENTS];
  logic [7:0] seg_column [SEGMENTS];
  logic       seg_type   [SEGMENTS];

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      logic [7:0] member;
      logic       opened;
      for (int i = 0; i < 8; i++) member[i] = keep[i] && pixel_segment[i] == 3'(s);
      opened        = |(member & opens);
      seg_valid[s]  = |member;
      seg_close[s]  = |(member & closes);
      seg_end[s]    = 5'd0;
      seg_header[s] = 5'd0;
      seg_column[s] = opened ? 8'd0 : rec_column;
      seg_type[s]   = opened ? 1'b0 : rec_type;
      for (int i = 0; i < 8; i++) begin
        // the last pixel of a segment closes it or ends the word
        if (member[i] && (closes[i] || i == 7)) seg_end[s] = seg_end[s] | (value_slot[i] + 5'd1);
        if (member[i] && opens[i]) begin
          seg_header[s] = seg_header[s] | (value_slot[i] - 5'd2);
          seg_column[s] = seg_column[s] | {in_word, 3'(i)};
          seg_type[s]   = seg_type[s] | open_type[i];
        end
      end
    end

    // a run that ended on the last pixel of the previous word closes here
    if (cont_open) begin
      seg_valid[0] = 1'b1;
      seg_close[0] = seg_close[0] || !keep[0];
    end
  end

  function automatic logic [31:0] header(input logic type_bit, input logic [7:0] row,
                                         input logic [7:0] column, input logic [5:0] values,
                                         input logic [7:0] frame);
    header = {{2{type_bit}}, row, column, values, frame};
  endfunction

  // Chunk word j gathers from the pixels that can land there. Slot j holds
  // the value of pixel i only if 3i >= 2(j - 2), and a header word likewise.
  logic [15:0] chunk [CHUNK_WORDS];

  always_comb begin
    for (int j = 0; j < CHUNK_WORDS; j++) begin
      chunk[j] = 16'h0000;
      for (int i = 0; i < 8; i++) begin
        logic [31:0] word_header;
        word_header = header(open_type[i], in_row, {in_word, 3'(i)}, open_values[i], frame_low);
        if ((j < 2) ? (i == j) : (3 * i >= 2 * (j - 2))) begin
          if (keep[i] && value_slot[i] == 5'(j)) chunk[j] = chunk[j] | in_data[16*i +: 16];
        end
        if (3 * i >= 2 * j) begin
          if (opens[i] && value_slot[i] == 5'(j + 2)) chunk[j] = chunk[j] | word_header[31:16];
        end
        if (j >= 1 && 3 * i >= 2 * (j - 1)) begin
          if (opens[i] && value_slot[i] == 5'(j + 1)) chunk[j] = chunk[j] | word_header[15:0];
        end
      end
    end
  end

  // Next run state, taken from the kept pixels at the end of the word and
  // not from the segments, to keep rec_count off the segment logic. Column
  // and type are left alone when no record stays open, as they are then unused.
  logic [3:0] trailing;
  logic [5:0] next_count;
  logic [7:0] next_column;
  logic       next_type;

  always_comb begin
    logic run;
    run      = 1'b1;
    trailing = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      run = run && keep[i];
      if (run) trailing = trailing + 4'd1;
    end

    next_count  = 6'(trailing);
    next_column = {in_word, 3'(4'd8 - trailing)};
    next_type   = 1'b0;
    if (trailing == 4'd8 && cont) begin
      if (rec_count == 6'd0) begin
        next_type = 1'b1;
      end else if (rec_count <= 6'd23) begin
        next_count  = rec_count + 6'd8;
        next_column = rec_column;
        next_type   = rec_type;
      end else if (rec_count == 6'd24) begin
        next_count  = 6'd0;
        next_column = rec_column;
        next_type   = rec_type;
      end else begin
        next_count  = rec_count - 6'd24;
        next_column = {in_word, 3'(6'd32 - rec_count)};
        next_type   = 1'b1;
      end
    end
  end

  logic [5:0] count_update;

  always_comb begin
    count_update = rec_count;
    if (in_valid) begin
      if (in_eof || row_end) count_update = 6'd0;
      else if (in_word_valid) count_update = next_count;
      else if (in_sof) count_update = 6'd0;
    end
  end

  // rec_live and rec_split decode the new count for the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open     <= 1'b0;
      rec_count    <= 6'd0;
      rec_live     <= 1'b0;
      rec_split    <= 8'h00;
      rec_column   <= 8'd0;
      rec_type     <= 1'b0;
      frame_number <= 16'd0;
    end else begin
      rec_count <= count_update;
      rec_live  <= count_update != 6'd0;
      for (int i = 1; i <= 8; i++) rec_split[i-1] <= count_update == 6'(32 - i);
      if (in_valid) begin
        if (in_sof) frame_number <= in_frame;
        if (in_eof || row_end) begin
          run_open <= 1'b0;
        end else if (in_word_valid) begin
          run_open <= keep[7];
          if (keep[7]) begin
            rec_column <= next_column;
            rec_type   <= next_type;
          end
        end else if (in_sof) begin
          run_open <= 1'b0;
        end
      end
    end
  end

  // stage A registers
  logic        a_valid;
  logic        a_sof;
  logic        a_eof;
  logic        a_row_end;
  logic        a_cont;
  logic        a_seg_valid [SEGMENTS];
  logic        a_seg_close [SEGMENTS];
  logic [4:0]  a_seg_end   [SEGMENTS];
  logic [4:0]  a_seg_header[SEGMENTS];
  logic        a_seg_type  [SEGMENTS];
  logic [15:0] a_frame;
  logic [15:0] a_pulse_id;
  logic [15:0] a_threshold;
  logic [7:0]  a_row;
  logic [5:0]  a_rec_count;
  logic [7:0]  a_rec_column;
  logic        a_rec_type;
  logic [15:0] a_chunk [CHUNK_WORDS];
  logic        a_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      a_sof     <= 1'b0;
      a_eof     <= 1'b0;
      a_row_end <= 1'b0;
      a_cont    <= 1'b0;
      for (int s = 0; s < SEGMENTS; s++) begin
        a_seg_valid[s] <= 1'b0;
        a_seg_close[s] <= 1'b0;
      end
    end else begin
      a_valid   <= in_valid;
      a_sof     <= in_sof;
      a_eof     <= in_eof;
      a_row_end <= row_end;
      a_cont    <= cont_open;
      for (int s = 0; s < SEGMENTS; s++) begin
        a_seg_valid[s] <= in_valid && seg_valid[s];
        a_seg_close[s] <= seg_close[s];
      end
    end
  end

  zsc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (a_gclk)
  );

  always_ff @(posedge a_gclk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      a_seg_end[s]    <= seg_end[s];
      a_seg_header[s] <= seg_header[s];
      a_seg_type[s]   <= seg_type[s];
    end
    a_frame       <= in_sof ? in_frame : frame_number;
    a_pulse_id    <= in_pulse_id;
    a_threshold   <= in_threshold;
    a_row         <= in_row;
    a_rec_count   <= rec_count;
    a_rec_column  <= rec_column;
    a_rec_type    <= rec_type;
    for (int j = 0; j < CHUNK_WORDS; j++) a_chunk[j] <= chunk[j];
  end

  // ==========================================================================
  // Stage B: admission, ring writes, queue pushes
  // ==========================================================================

  // Values of each segment from its slots. A continuing record adds its new
  // values to those counted in earlier words.
  logic [5:0] a_seg_values [SEGMENTS];

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) a_seg_values[s] = 6'(a_seg_end[s]) - 6'(a_seg_header[s]) - 6'd2;
    if (a_cont) a_seg_values[0] = a_rec_count + 6'(a_seg_end[0]);
  end

  logic         info_full;
  logic [RW:0]  ring_write;
  logic [RW:0]  ring_read;
  logic         rec_open;
  logic         rec_kept;
  logic [RW:0]  rec_start;
  logic         row_drop;
  logic         frame_skip;
  logic [QW:0]  queue_count;
  logic [QW-1:0] queue_write;
  logic [QW-1:0] queue_read;

  logic         skip_cont;
  logic [4:0]   skip_words;
  logic [RW:0]  base;
  logic [RW:0]  ring_free;
  logic [RW:0]  ring_advance;
  logic         seg_accept [SEGMENTS];
  logic [QW-1:0] seg_slot [SEGMENTS];
  logic [QW-1:0] eor_slot;
  logic [QW-1:0] trailer_slot;
  logic [2:0]   drop_count;
  logic [4:0]   chunk_limit;
  logic         unwind;
  logic         start_ok;
  logic         start_push;
  logic         eor_push;
  logic         trailer_push;
  logic         omit_frame;
  logic [QW:0]  record_pushes;

  // Each segment's fit is judged on its own, and a segment is accepted when
  // every segment before it fits too. The queue check may count the closes
  // of earlier segments that were not accepted, because a later segment then
  // fails anyway.
  always_comb begin
    logic          live;
    logic          passed;
    logic          considered;
    logic          fit;
    logic [2:0]    closes_before;
    logic [QW+1:0] used;
    logic [4:0]    limit;
    logic          accepted;
    logic          roomy;
    skip_cont   = a_cont && rec_open && !rec_kept;
    skip_words  = skip_cont ? a_seg_end[0] : 5'd0;
    base        = skip_cont ? ring_write - (RW+1)'(a_seg_end[0]) : ring_write;
    start_ok    = 32'(queue_count) + 1 <= QUEUE_DEPTH - 2 && !info_full;
    omit_frame  = a_valid && a_sof && !start_ok;
    start_push  = a_valid && a_sof && start_ok;

    // a chunk ends within 16 words, so a ring with that much room takes it
    roomy         = ring_free >= (RW+1)'(16);
    used          = (QW+2)'(queue_count) + (QW+2)'(start_push);
    live          = a_valid && !(frame_skip && !a_sof) && !omit_frame;
    passed        = 1'b1;
    closes_before = 3'd0;
    drop_count    = 3'd0;
    unwind        = 1'b0;
    record_pushes = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      considered = a_seg_valid[s] && !(s == 0 && skip_cont) && live;
      fit        = (roomy || 5'(a_seg_end[s]) <= 5'(ring_free[3:0]) + skip_words)
                   && (!a_seg_close[s] || 32'(used) + 32'(closes_before) + 1 <= QUEUE_DEPTH - 3);
      seg_slot[s] = queue_write + QW'(start_push) + QW'(closes_before);
      seg_accept[s] = considered && passed && fit;
      if (considered) begin
        passed = passed && fit;
        if (a_seg_close[s]) closes_before = closes_before + 3'd1;
      end
      if (seg_accept[s] && a_seg_close[s]) record_pushes = record_pushes + 1'b1;
      if (considered && !seg_accept[s]) begin
        drop_count = drop_count + 3'd1;
        if (s == 0 && a_cont) unwind = 1'b1;
      end
    end

    // end of the last accepted segment
    limit    = 5'd0;
    accepted = 1'b0;
    for (int s = 0; s < SEGMENTS; s++) begin
      accepted = accepted || seg_accept[s];
      if (seg_accept[s] && (s == SEGMENTS - 1 || !seg_accept[(s + 1) % SEGMENTS])) limit = limit | a_seg_end[s];
    end
    chunk_limit = accepted ? limit : skip_words;
    eor_slot     = queue_write + QW'(start_push) + QW'(record_pushes);

    eor_push     = a_valid && a_row_end && !(frame_skip && !a_sof) && !omit_frame;
    trailer_push = a_valid && a_eof && !(frame_skip && !a_sof) && !omit_frame;
    trailer_slot = eor_slot + QW'(eor_push);
  end

  // open record at the end of the item
  logic        end_open;
  logic        end_kept;
  logic [RW:0] end_start;
  logic [RW:0] next_write;

  always_comb begin
    logic [2:0]  last;
    logic        any;
    logic [RW:0] back;
    logic [RW:0] end_back;
    last = 3'd0;
    any  = 1'b0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (a_seg_valid[s]) last = 3'(s);
      any = any | a_seg_valid[s];
    end
    back      = rec_start - ring_write;
    end_open  = rec_open;
    end_kept  = rec_kept;
    end_start = rec_start;
    end_back  = back;
    if (a_valid && any) begin
      end_open = a_seg_valid[last] && !a_seg_close[last] && !(frame_skip && !a_sof) && !omit_frame;
      if (last == 3'd0 && a_cont) begin
        end_kept = rec_kept && seg_accept[0];
      end else begin
        end_kept  = seg_accept[last];
        end_start = base + (RW+1)'(a_seg_header[last]);
        end_back  = (RW+1)'(a_seg_header[last]) - (RW+1)'(skip_words);
      end
    end

    // The free count is kept as a register, and the write pointer's step is
    // formed beside the pointer, to keep the ring state off the fit checks.
    next_write   = unwind ? rec_start : base + (RW+1)'(chunk_limit);
    ring_advance = unwind ? back : (RW+1)'(chunk_limit) - (RW+1)'(skip_words);
    if (a_valid && a_eof && end_open && end_kept) begin
      next_write   = end_start;
      ring_advance = end_back;
    end
    if (!a_valid) ring_advance = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write    <= '0;
      ring_read     <= '0;
      ring_free     <= (RW+1)'(RING_WORDS);
      rec_open      <= 1'b0;
      rec_kept      <= 1'b0;
      rec_start     <= '0;
      row_drop      <= 1'b0;
      frame_skip    <= 1'b0;
      rb_dropped    <= 3'd0;
      rb_omitted    <= 4'd0;
      frame_skipped <= 1'b0;
    end else begin
      ring_read     <= ring_read + (RW+1)'(ring_consume);
      ring_free     <= ring_free - ring_advance + (RW+1)'(ring_consume);
      rb_dropped    <= drop_count;
      rb_omitted    <= (omit_frame ? 4'd5 : 4'd0) + (frame_lost ? 4'd5 : 4'd0);
      frame_skipped <= a_valid && a_eof && (omit_frame || (frame_skip && !a_sof));
      if (a_valid) begin
        ring_write <= next_write;
        rec_open   <= end_open && !a_eof;
        rec_kept   <= end_kept;
        rec_start  <= end_start;
        if (a_row_end || a_eof) row_drop <= 1'b0;
        else if (drop_count != 3'd0) row_drop <= 1'b1;
        if (a_sof) frame_skip <= omit_frame;
        if (a_eof) frame_skip <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Word ring
  // ==========================================================================

  logic [15:0] ring [RING_WORDS];

  // rotate the chunk by the write offset
  logic [15:0] rotated [16];

  always_comb begin
    logic [15:0] step [16];
    for (int j = 0; j < 16; j++) rotated[j] = (j < CHUNK_WORDS) ? a_chunk[j] : 16'h0000;
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < 16; j++) step[j] = base[b] ? rotated[(j + 16 - (1 << b)) % 16] : rotated[j];
      rotated = step;
    end
  end

  // Window words 0 to 7 and 16 to 23 share the first half of the rotated
  // chunk, so rows of one parity take the same half.
  logic [15:0] even_row [8];
  logic [15:0] odd_row  [8];
  logic [23:0] window_mask;

  always_comb begin
    logic [4:0] first;
    logic [4:0] last;
    first = 5'(base[2:0]) + skip_words;
    last  = 5'(base[2:0]) + chunk_limit;
    for (int c = 0; c < 8; c++) begin
      even_row[c] = base[3] ? rotated[8 + c] : rotated[c];
      odd_row[c]  = base[3] ? rotated[c] : rotated[8 + c];
    end
    for (int x = 0; x < 24; x++) window_mask[x] = 5'(x) >= first && 5'(x) < last;
  end

  // header fill of a record that closes in a later word
  logic        header_write;
  logic [31:0] cont_header;
  logic [15:0] header_even;
  logic [15:0] header_odd;

  assign header_write = a_valid && a_cont && seg_accept[0] && a_seg_close[0];
  assign cont_header  = header(a_rec_type, a_row, a_rec_column, a_seg_values[0], a_frame[7:0]);
  assign header_even  = rec_start[0] ? cont_header[15:0] : cont_header[31:16];
  assign header_odd   = rec_start[0] ? cont_header[31:16] : cont_header[15:0];

  always_ff @(posedge clk) begin
    for (int w = 0; w < RING_WORDS; w++) begin
      logic [RW-4:0] relative_row;
      logic          chunk_write;
      logic          fill;
      relative_row = (RW-3)'(w / 8) - base[RW-1:3];
      chunk_write  = (relative_row == (RW-3)'(0) && window_mask[w % 8])
                     || (relative_row == (RW-3)'(1) && window_mask[8 + w % 8])
                     || (relative_row == (RW-3)'(2) && window_mask[16 + w % 8]);
      fill         = header_write && (RW'(w) == rec_start[RW-1:0] || RW'(w) == RW'(rec_start[RW-1:0] + 1'b1));
      if (fill) ring[w] <= (w % 2 == 0) ? header_even : header_odd;
      else if (a_valid && !unwind && chunk_write) ring[w] <= ((w / 8) % 2 == 0) ? even_row[w % 8] : odd_row[w % 8];
    end
  end

  // read window, words ring_read to ring_read + 7, left in their ring slots
  always_comb begin
    logic [RW-4:0] row_index;
    row_index = ring_read[RW-1:3];
    for (int c = 0; c < 8; c++) begin
      logic [RW-4:0] row;
      row = (3'(c) >= ring_read[2:0]) ? row_index : (RW-3)'(row_index + 1'b1);
      ring_window[16*c +: 16] = ring[8 * int'(row) + c];
    end
  end

  // ==========================================================================
  // Record queue
  // ==========================================================================

  logic [17:0] queue [QUEUE_DEPTH];
  logic [QW:0] push_count;

  always_comb begin
    push_count = (QW+1)'(start_push) + record_pushes + (QW+1)'(eor_push) + (QW+1)'(trailer_push);
  end

  always_ff @(posedge clk) begin
    if (start_push) queue[queue_write] <= {KIND_START, a_frame};
    for (int s = 0; s < SEGMENTS; s++) begin
      if (seg_accept[s] && a_seg_close[s]) queue[seg_slot[s]] <= {KIND_RUN, 9'd0, a_seg_type[s], a_seg_values[s] + 6'd2};
    end
    if (eor_push) queue[eor_slot] <= {KIND_EOR, 7'd0, row_drop || drop_count != 3'd0, a_row};
    if (trailer_push) queue[trailer_slot] <= {KIND_TRAILER, a_frame};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QW'(push_count);
      queue_read  <= queue_read + QW'(rq_pop);
      queue_count <= queue_count + push_count - (QW+1)'(rq_pop);
    end
  end

  assign rq_valid = queue_count != '0;
  assign rq_kind  = queue[queue_read][17:16];
  assign rq_data  = queue[queue_read][15:0];

  // ==========================================================================
  // Frame start data
  // ==========================================================================

  logic [31:0]   info [INFO_DEPTH];
  logic [IW-1:0] info_write;
  logic [IW-1:0] info_read;
  logic [IW:0]   info_count;

  logic [IW:0]   info_next;

  // The full flag is a register, to keep the count off the admission path.
  assign info_next = info_count + (IW+1)'(start_push) - (IW+1)'(fs_pop);

  always_ff @(posedge clk) begin
    if (start_push) info[info_write] <= {a_pulse_id, a_threshold};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read  <= '0;
      info_count <= '0;
      info_full  <= 1'b0;
    end else begin
      if (start_push) info_write <= (info_write == IW'(INFO_DEPTH - 1)) ? '0 : info_write + 1'b1;
      if (fs_pop) info_read <= (info_read == IW'(INFO_DEPTH - 1)) ? '0 : info_read + 1'b1;
      info_count <= info_next;
      info_full  <= info_next == (IW+1)'(INFO_DEPTH);
    end
  end

  assign fs_pulse_id  = info[info_read][31:16];
  assign fs_threshold = info[info_read][15:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    begin
      assert (!(eor_push && 32'(queue_count) + 32'(start_push) + 32'(record_pushes) >= QUEUE_DEPTH))
        else $error("zsc_run_builder: no queue slot for an end-of-row mark");
      assert (!(trailer_push && 32'(queue_count) + 32'(push_count) > QUEUE_DEPTH))
        else $error("zsc_run_builder: no queue slot for a trailer");
      assert (!(rq_pop && !rq_valid))
        else $error("zsc_run_builder: pop of an empty record queue");
    end
  end

endmodule
