// ============================================================================
// zsc_run_builder.sv
// Run records, word ring and record queue
// ============================================================================

module zsc_run_builder #(
  parameter int RING_WORDS  = 64,
  parameter int QUEUE_DEPTH = 8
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
  input  logic         jd_abort,

  // record queue head
  output logic         rq_valid,
  output logic [1:0]   rq_kind,
  output logic [15:0]  rq_data,
  input  logic         rq_pop,

  // word ring read window
  output logic [127:0] ring_window,
  input  logic [5:0]   ring_consume,

  // frame start data
  output logic [15:0]  fs_pulse_id,
  output logic [15:0]  fs_threshold,
  input  logic         fs_pop,

  // events
  output logic [2:0]   rb_dropped,
  output logic [2:0]   rb_omitted
);

  localparam int RW   = $clog2(RING_WORDS);
  localparam int ROWS = RING_WORDS / 8;
  localparam int QW   = $clog2(QUEUE_DEPTH);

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
  logic         in_abort;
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
      in_abort      <= 1'b0;
    end else begin
      in_valid      <= jd_valid;
      in_sof        <= jd_valid & jd_sof;
      in_word_valid <= jd_valid & jd_word_valid;
      in_eof        <= jd_valid & jd_eof;
      in_abort      <= jd_valid & jd_eof & jd_abort;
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
  logic [7:0]  rec_column;
  logic        rec_type;
  logic [15:0] frame_number;

  logic [7:0]  keep;
  logic        row_end;
  logic        cont;
  logic        cont_open;
  logic [5:0]  split_at;
  logic [3:0]  lead;
  logic [7:0]  opens;
  logic [7:0]  open_type;
  logic [7:0]  closes;
  logic [7:0]  frame_low;

  always_comb begin
    keep      = in_word_valid ? in_keep : 8'h00;
    row_end   = in_word_valid && in_word == 5'd23;
    cont      = in_word_valid && run_open && in_word != 5'd0;
    cont_open = cont && rec_count != 6'd0;
    split_at  = 6'd32 - rec_count;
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
      split_open  = cont_open && i != 0 && split_at == 6'(i) && i < lead;
      split_close = cont_open && split_at == 6'(i + 1) && i < lead;
      next_gap    = (i == 7) ? row_end : !keep[i+1];
      opens[i]     = keep[i] && (!previous || (i == 0 && cont && rec_count == 6'd0) || split_open);
      open_type[i] = (i == 0 && cont) || split_open;
      closes[i]    = keep[i] && (next_gap || split_close);
    end
  end

  // chunk layout: each opened record takes two header slots before its first value
  logic [4:0] value_slot [8];
  logic [1:0] pixel_segment [8];

  always_comb begin
    logic [4:0] position;
    logic [2:0] segment;
    position = 5'd0;
    segment  = cont_open ? 3'd0 : 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (opens[i]) begin
        position = position + 5'd2;
        segment  = segment + 3'd1;
      end
      value_slot[i]    = position;
      pixel_segment[i] = segment[1:0];
      if (keep[i]) position = position + 5'd1;
    end
  end

  // segments of this word, the continuing record first
  logic       seg_valid  [4];
  logic       seg_close  [4];
  logic [4:0] seg_end    [4];
  logic [4:0] seg_header [4];
  logic [5:0] seg_values [4];
  logic [7:0] seg_column [4];
  logic       seg_type   [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seg_valid[s]  = 1'b0;
      seg_close[s]  = 1'b0;
      seg_end[s]    = 5'd0;
      seg_header[s] = 5'd0;
      seg_values[s] = 6'd0;
      seg_column[s] = rec_column;
      seg_type[s]   = rec_type;
    end

    // a run that ended on the last pixel of the previous word closes here
    if (cont_open) begin
      seg_valid[0]  = 1'b1;
      seg_close[0]  = !keep[0];
      seg_values[0] = rec_count;
    end

    for (int i = 0; i < 8; i++) begin
      if (keep[i]) begin
        seg_valid[pixel_segment[i]]  = 1'b1;
        seg_end[pixel_segment[i]]    = value_slot[i] + 5'd1;
        seg_values[pixel_segment[i]] = seg_values[pixel_segment[i]] + 6'd1;
        if (closes[i]) seg_close[pixel_segment[i]] = 1'b1;
        if (opens[i]) begin
          seg_header[pixel_segment[i]] = value_slot[i] - 5'd2;
          seg_column[pixel_segment[i]] = {in_word, 3'(i)};
          seg_type[pixel_segment[i]]   = open_type[i];
        end
      end
    end
  end

  function automatic logic [31:0] header(input logic type_bit, input logic [7:0] row,
                                         input logic [7:0] column, input logic [5:0] values,
                                         input logic [7:0] frame);
    header = {{2{type_bit}}, row, column, values, frame};
  endfunction

  logic [15:0] chunk [16];

  always_comb begin
    for (int j = 0; j < 16; j++) chunk[j] = 16'h0000;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word_header;
      word_header = header(seg_type[pixel_segment[i]], in_row, seg_column[pixel_segment[i]],
                           seg_values[pixel_segment[i]], frame_low);
      if (keep[i]) chunk[value_slot[i][3:0]] = in_data[16*i +: 16];
      if (opens[i]) begin
        chunk[4'(value_slot[i] - 5'd2)] = word_header[31:16];
        chunk[4'(value_slot[i] - 5'd1)] = word_header[15:0];
      end
    end
  end

  // next run state
  logic       last_open_found;
  logic [1:0] last_segment;

  always_comb begin
    last_open_found = 1'b0;
    last_segment    = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (seg_valid[s]) last_segment = 2'(s);
    end
    last_open_found = seg_valid[last_segment] && !seg_close[last_segment];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open     <= 1'b0;
      rec_count    <= 6'd0;
      rec_column   <= 8'd0;
      rec_type     <= 1'b0;
      frame_number <= 16'd0;
    end else if (in_valid) begin
      if (in_sof) frame_number <= in_frame;
      if (in_eof || row_end) begin
        run_open  <= 1'b0;
        rec_count <= 6'd0;
      end else if (in_word_valid) begin
        run_open   <= keep[7];
        rec_count  <= last_open_found ? seg_values[last_segment] : 6'd0;
        rec_column <= seg_column[last_segment];
        rec_type   <= seg_type[last_segment];
      end else if (in_sof) begin
        run_open  <= 1'b0;
        rec_count <= 6'd0;
      end
    end
  end

  // stage A registers
  logic        a_valid;
  logic        a_sof;
  logic        a_eof;
  logic        a_abort;
  logic        a_row_end;
  logic        a_cont;
  logic        a_seg_valid [4];
  logic        a_seg_close [4];
  logic [4:0]  a_seg_end   [4];
  logic [4:0]  a_seg_header[4];
  logic [5:0]  a_seg_values[4];
  logic        a_seg_type  [4];
  logic [15:0] a_frame;
  logic [15:0] a_pulse_id;
  logic [15:0] a_threshold;
  logic [7:0]  a_row;
  logic [31:0] a_cont_header;
  logic [15:0] a_chunk [16];
  logic        a_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      a_sof     <= 1'b0;
      a_eof     <= 1'b0;
      a_abort   <= 1'b0;
      a_row_end <= 1'b0;
      a_cont    <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        a_seg_valid[s] <= 1'b0;
        a_seg_close[s] <= 1'b0;
      end
    end else begin
      a_valid   <= in_valid;
      a_sof     <= in_sof;
      a_eof     <= in_eof;
      a_abort   <= in_abort;
      a_row_end <= row_end;
      a_cont    <= cont_open;
      for (int s = 0; s < 4; s++) begin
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
    for (int s = 0; s < 4; s++) begin
      a_seg_end[s]    <= seg_end[s];
      a_seg_header[s] <= seg_header[s];
      a_seg_values[s] <= seg_values[s];
      a_seg_type[s]   <= seg_type[s];
    end
    a_frame       <= in_sof ? in_frame : frame_number;
    a_pulse_id    <= in_pulse_id;
    a_threshold   <= in_threshold;
    a_row         <= in_row;
    a_cont_header <= header(rec_type, in_row, rec_column, seg_values[0], frame_low);
    for (int j = 0; j < 16; j++) a_chunk[j] <= chunk[j];
  end

  // ==========================================================================
  // Stage B: admission, ring writes, queue pushes
  // ==========================================================================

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
  logic         seg_accept [4];
  logic [2:0]   drop_count;
  logic [4:0]   chunk_limit;
  logic         unwind;
  logic         start_ok;
  logic         start_push;
  logic         eor_push;
  logic         trailer_push;
  logic         omit_frame;
  logic [QW:0]  record_pushes;

  always_comb begin
    logic alive;
    logic fit;
    logic [QW+1:0] used;
    skip_cont   = a_cont && rec_open && !rec_kept;
    skip_words  = skip_cont ? a_seg_end[0] : 5'd0;
    base        = ring_write - (RW+1)'(skip_words);
    ring_free   = (RW+1)'(RING_WORDS) - (ring_write - ring_read);
    start_ok    = 32'(queue_count) + 1 <= QUEUE_DEPTH - 2 && !info_full;
    omit_frame  = a_valid && a_sof && !start_ok;
    start_push  = a_valid && a_sof && start_ok;

    used          = (QW+2)'(queue_count) + (QW+2)'(start_push);
    alive         = a_valid && !(frame_skip && !a_sof) && !omit_frame;
    drop_count    = 3'd0;
    chunk_limit   = skip_words;
    unwind        = 1'b0;
    record_pushes = '0;
    for (int s = 0; s < 4; s++) begin
      seg_accept[s] = 1'b0;
      fit           = 1'b0;
      if (a_seg_valid[s] && !(s == 0 && skip_cont) && a_valid && !(frame_skip && !a_sof) && !omit_frame) begin
        fit = (RW+1)'(a_seg_end[s] - skip_words) <= ring_free;
        if (a_seg_close[s]) fit = fit && 32'(used) + 1 <= QUEUE_DEPTH - 3;
        seg_accept[s] = alive && fit;
        alive         = seg_accept[s];
        if (seg_accept[s]) begin
          chunk_limit = a_seg_end[s];
          if (a_seg_close[s]) begin
            used          = used + 1;
            record_pushes = record_pushes + 1;
          end
        end else begin
          drop_count = drop_count + 3'd1;
          if (s == 0 && a_cont) unwind = 1'b1;
        end
      end
    end

    eor_push     = a_valid && a_row_end && !(frame_skip && !a_sof) && !omit_frame;
    trailer_push = a_valid && a_eof && !(frame_skip && !a_sof) && !omit_frame;
  end

  // open record at the end of the item
  logic        end_open;
  logic        end_kept;
  logic [RW:0] end_start;
  logic [RW:0] next_write;

  always_comb begin
    logic [1:0] last;
    last = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (a_seg_valid[s]) last = 2'(s);
    end
    end_open  = rec_open;
    end_kept  = rec_kept;
    end_start = rec_start;
    if (a_valid && (a_seg_valid[0] || a_seg_valid[1] || a_seg_valid[2] || a_seg_valid[3])) begin
      end_open = a_seg_valid[last] && !a_seg_close[last] && !(frame_skip && !a_sof) && !omit_frame;
      if (last == 2'd0 && a_cont) begin
        end_kept = rec_kept && seg_accept[0];
      end else begin
        end_kept  = seg_accept[last];
        end_start = base + (RW+1)'(a_seg_header[last]);
      end
    end

    next_write = unwind ? rec_start : base + (RW+1)'(chunk_limit);
    if (a_valid && a_eof && end_open && end_kept) next_write = end_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read  <= '0;
      rec_open   <= 1'b0;
      rec_kept   <= 1'b0;
      rec_start  <= '0;
      row_drop   <= 1'b0;
      frame_skip <= 1'b0;
      rb_dropped <= 3'd0;
      rb_omitted <= 3'd0;
    end else begin
      ring_read  <= ring_read + (RW+1)'(ring_consume);
      rb_dropped <= drop_count;
      rb_omitted <= omit_frame ? 3'd5 : 3'd0;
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
  logic [15:0] window [24];
  logic        header_write;

  assign header_write = a_valid && a_cont && seg_accept[0] && a_seg_close[0];

  always_comb begin
    for (int x = 0; x < 24; x++) begin
      window[x] = 16'h0000;
      for (int b = 0; b < 8; b++) begin
        if (base[2:0] == 3'(b) && x - b >= 0 && x - b < 16) window[x] = a_chunk[x - b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < RING_WORDS; w++) begin
      logic [RW-1:0]   chunk_index;
      logic [RW-4:0]   relative_row;
      logic [15:0]     data;
      chunk_index  = RW'(w) - base[RW-1:0];
      relative_row = (RW-3)'(w / 8) - base[RW-1:3];
      case (relative_row)
        (RW-3)'(0): data = window[w % 8];
        (RW-3)'(1): data = window[8 + w % 8];
        default:    data = window[16 + w % 8];
      endcase
      if (header_write && RW'(w) == rec_start[RW-1:0]) begin
        ring[w] <= a_cont_header[31:16];
      end else if (header_write && RW'(w) == RW'(rec_start[RW-1:0] + 1'b1)) begin
        ring[w] <= a_cont_header[15:0];
      end else if (a_valid && !unwind && chunk_index >= RW'(skip_words) && chunk_index < RW'(chunk_limit)) begin
        ring[w] <= data;
      end
    end
  end

  // read window, words ring_read to ring_read + 7
  always_comb begin
    logic [127:0] first_row;
    logic [127:0] second_row;
    logic [15:0]  merged [8];
    logic [RW-4:0] row_index;
    row_index  = ring_read[RW-1:3];
    first_row  = '0;
    second_row = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_index == (RW-3)'(r)) begin
        for (int c = 0; c < 8; c++) first_row[16*c +: 16] = ring[8*r + c];
      end
      if ((RW-3)'(row_index + 1'b1) == (RW-3)'(r)) begin
        for (int c = 0; c < 8; c++) second_row[16*c +: 16] = ring[8*r + c];
      end
    end
    for (int c = 0; c < 8; c++) begin
      merged[c] = (3'(c) >= ring_read[2:0]) ? first_row[16*c +: 16] : second_row[16*c +: 16];
    end
    for (int i = 0; i < 8; i++) begin
      ring_window[16*i +: 16] = merged[3'(ring_read[2:0] + 3'(i))];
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
    logic [QW-1:0] slot;
    slot = queue_write;
    if (start_push) begin
      queue[slot] <= {KIND_START, a_frame};
      slot = slot + 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      if (seg_accept[s] && a_seg_close[s]) begin
        queue[slot] <= {KIND_RUN, 9'd0, a_seg_type[s], a_seg_values[s] + 6'd2};
        slot = slot + 1'b1;
      end
    end
    if (eor_push) begin
      queue[slot] <= {KIND_EOR, 7'd0, row_drop || drop_count != 3'd0, a_row};
      slot = slot + 1'b1;
    end
    if (trailer_push) begin
      queue[slot] <= {KIND_TRAILER, a_frame};
    end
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

  logic [31:0] info [2];
  logic        info_write;
  logic        info_read;
  logic [1:0]  info_count;

  assign info_full = info_count == 2'd2;

  always_ff @(posedge clk) begin
    if (start_push) info[info_write] <= {a_pulse_id, a_threshold};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= 1'b0;
      info_read  <= 1'b0;
      info_count <= 2'd0;
    end else begin
      info_write <= info_write ^ start_push;
      info_read  <= info_read ^ fs_pop;
      info_count <= info_count + 2'(start_push) - 2'(fs_pop);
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
