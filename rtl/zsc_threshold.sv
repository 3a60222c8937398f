// ============================================================================
// zsc_threshold.sv
// Line buffers, hit compare, 3 x 3 keep, volume
// ============================================================================

module zsc_threshold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_sof,
  input  logic         word_last,
  input  logic [7:0]   word_row,
  input  logic [4:0]   word_index,
  input  logic [127:0] word_data,
  input  logic [15:0]  frame_number,
  input  logic [15:0]  frame_pulse_id,
  input  logic         frame_abort,
  input  logic         frame_abort_judged,

  input  logic [383:0] cfg_region_offset,
  input  logic [15:0]  thr_frame,
  output logic         frame_start,

  output logic         jd_valid,
  output logic         jd_sof,
  output logic [15:0]  jd_frame,
  output logic [15:0]  jd_pulse_id,
  output logic [15:0]  jd_threshold,
  output logic         jd_word_valid,
  output logic [7:0]   jd_row,
  output logic [4:0]   jd_word,
  output logic [7:0]   jd_keep,
  output logic [127:0] jd_data,
  output logic         jd_eof,
  output logic         jd_abort,

  output logic         frame_done,
  output logic         frame_done_abort,
  output logic         frame_lost,
  output logic [15:0]  stat_frames,
  output logic [16:0]  stat_volume,
  output logic [15:0]  stat_threshold,
  output logic [15:0]  stat_pulse_id
);

  localparam int QUEUE_DEPTH = 3;
  localparam logic [16:0] TRAILER_WORDS = 17'd386;

  // ==========================================================================
  // Frame in progress
  // ==========================================================================

  logic        current_clk;
  logic [15:0] current_frame;
  logic [15:0] current_pulse_id;

  zsc_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (word_valid && word_sof),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_frame    <= frame_number;
    current_pulse_id <= frame_pulse_id;
  end

  // ==========================================================================
  // Issue slot
  // ==========================================================================

  logic       judge_arrival;
  logic       start_arrival;
  logic       abort_judged;
  logic       flush_active;
  logic [4:0] flush_index;
  logic       flush_issue;
  logic       queue_pop;
  logic       queue_push;
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;

  assign judge_arrival = word_valid && (word_row != 8'd0);
  assign start_arrival = word_valid && (word_row == 8'd1) && (word_index == 5'd0);
  assign abort_judged  = frame_abort && frame_abort_judged;
  assign flush_issue   = flush_active && !judge_arrival && !abort_judged;
  assign queue_pop     = !judge_arrival && !abort_judged && !flush_active && (queue_count != 3'd0);
  assign queue_push    = frame_abort && !frame_abort_judged;
  assign frame_start   = start_arrival || queue_pop;

  // Row 191 is judged by a flush pass in the 24 cycles after the frame's
  // last word. The next frame cannot need a judge slot before row 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_index  <= 5'd0;
    end else if (word_valid && word_last) begin
      flush_active <= 1'b1;
      flush_index  <= 5'd0;
    end else if (flush_issue) begin
      flush_index <= flush_index + 5'd1;
      if (flush_index == 5'd23) begin
        flush_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(judge_arrival && (abort_judged || flush_active)));
      assert (!(abort_judged && (flush_active || (queue_count != 3'd0))));
    end
  end

  // ==========================================================================
  // Frames aborted before judging
  // ==========================================================================

  // A frame aborted in row 0 during a flush pass must wait for the flush to
  // end. Three entries hold three such frames, the burst that the run
  // builder's queues take ahead of the next frame's start. A frame that finds
  // them full is lost, and is counted as a frame and as five omitted records.
  logic [15:0] queue_frame    [QUEUE_DEPTH];
  logic [15:0] queue_pulse_id [QUEUE_DEPTH];
  logic        queue_write;
  logic        queue_lost;

  assign queue_write = queue_push && ((queue_count != 3'(QUEUE_DEPTH)) || queue_pop);
  assign queue_lost  = queue_push && !queue_write;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [15:0] entry_frame;
    logic [15:0] entry_pulse_id;

    zsc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (queue_write && (queue_tail == 2'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_frame    <= current_frame;
      entry_pulse_id <= current_pulse_id;
    end

    assign queue_frame[e]    = entry_frame;
    assign queue_pulse_id[e] = entry_pulse_id;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_write) begin
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      if (queue_write && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_write) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Line buffer drive
  // ==========================================================================

  logic         lb_wr_en;
  logic [7:0]   lb_wr_addr;
  logic [127:0] lb_wr_data;
  logic         lb1_rd_en;
  logic [7:0]   lb1_rd_addr;
  logic         lb2_rd_en;
  logic [7:0]   lb2_rd_addr;
  logic [127:0] lb1_rd_data;
  logic [127:0] lb2_rd_data;

  logic         s2_word;
  logic [7:0]   s2_row;
  logic [4:0]   s2_index;
  logic         s2_top;
  logic         s2_bottom;
  logic         s2_sof;
  logic         s2_eof;
  logic         s2_abort;
  logic [15:0]  s2_frame;
  logic [15:0]  s2_pulse_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_wr_en    <= 1'b0;
      lb_wr_addr  <= 8'd0;
      lb1_rd_en   <= 1'b0;
      lb1_rd_addr <= 8'd0;
      lb2_rd_en   <= 1'b0;
      lb2_rd_addr <= 8'd0;
      s2_word     <= 1'b0;
      s2_row      <= 8'd0;
      s2_index    <= 5'd0;
      s2_top      <= 1'b0;
      s2_bottom   <= 1'b0;
      s2_sof      <= 1'b0;
      s2_eof      <= 1'b0;
      s2_abort    <= 1'b0;
    end else begin
      lb_wr_en   <= word_valid;
      lb_wr_addr <= {word_row[2:0], word_index};
      lb1_rd_en  <= judge_arrival || flush_issue;
      lb2_rd_en  <= (judge_arrival && (word_row >= 8'd2)) || flush_issue;
      if (judge_arrival) begin
        lb1_rd_addr <= {word_row[2:0] - 3'd1, word_index};
        lb2_rd_addr <= {word_row[2:0] - 3'd2, word_index};
        s2_row      <= word_row - 8'd1;
        s2_index    <= word_index;
        s2_top      <= (word_row >= 8'd2);
        s2_bottom   <= 1'b1;
      end else begin
        lb1_rd_addr <= {3'd7, flush_index};
        lb2_rd_addr <= {3'd6, flush_index};
        s2_row      <= 8'd191;
        s2_index    <= flush_index;
        s2_top      <= 1'b1;
        s2_bottom   <= 1'b0;
      end
      s2_word  <= judge_arrival || flush_issue;
      s2_sof   <= frame_start;
      s2_eof   <= (flush_issue && (flush_index == 5'd23)) || abort_judged || queue_pop;
      s2_abort <= abort_judged || queue_pop;
    end
  end

  logic wr_data_clk;

  zsc_clock_gate u_gate_wr_data (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gclk        (wr_data_clk)
  );

  always_ff @(posedge wr_data_clk) begin
    lb_wr_data <= word_data;
  end

  logic s2_info_clk;

  zsc_clock_gate u_gate_s2_info (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gclk        (s2_info_clk)
  );

  always_ff @(posedge s2_info_clk) begin
    if (start_arrival) begin
      s2_frame    <= current_frame;
      s2_pulse_id <= current_pulse_id;
    end else begin
      s2_frame    <= queue_frame[queue_head];
      s2_pulse_id <= queue_pulse_id[queue_head];
    end
  end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  // Every row is written into both buffers at slot row mod 8. Line buffer 1
  // reads row r and line buffer 2 reads row r-1 while row r+1 is written.
  zsc_sram_2p_256x32 u_lb1_0 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[31:0]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb1_rd_en),
    .rd_addr (lb1_rd_addr),
    .rd_data (lb1_rd_data[31:0])
  );

  zsc_sram_2p_256x32 u_lb1_1 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[63:32]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb1_rd_en),
    .rd_addr (lb1_rd_addr),
    .rd_data (lb1_rd_data[63:32])
  );

  zsc_sram_2p_256x32 u_lb1_2 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[95:64]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb1_rd_en),
    .rd_addr (lb1_rd_addr),
    .rd_data (lb1_rd_data[95:64])
  );

  zsc_sram_2p_256x32 u_lb1_3 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[127:96]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb1_rd_en),
    .rd_addr (lb1_rd_addr),
    .rd_data (lb1_rd_data[127:96])
  );

  zsc_sram_2p_256x32 u_lb2_0 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[31:0]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb2_rd_en),
    .rd_addr (lb2_rd_addr),
    .rd_data (lb2_rd_data[31:0])
  );

  zsc_sram_2p_256x32 u_lb2_1 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[63:32]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb2_rd_en),
    .rd_addr (lb2_rd_addr),
    .rd_data (lb2_rd_data[63:32])
  );

  zsc_sram_2p_256x32 u_lb2_2 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[95:64]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb2_rd_en),
    .rd_addr (lb2_rd_addr),
    .rd_data (lb2_rd_data[95:64])
  );

  zsc_sram_2p_256x32 u_lb2_3 (
    .clk     (clk),
    .wr_en   (lb_wr_en),
    .wr_addr (lb_wr_addr),
    .wr_data (lb_wr_data[127:96]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (lb2_rd_en),
    .rd_addr (lb2_rd_addr),
    .rd_data (lb2_rd_data[127:96])
  );

  // ==========================================================================
  // Read cycle
  // ==========================================================================

  logic         offset_clk;
  logic [383:0] offset_active;

  zsc_clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_active <= '0;
    end else begin
      offset_active <= cfg_region_offset;
    end
  end

  logic         s3_word;
  logic [7:0]   s3_row;
  logic [4:0]   s3_index;
  logic         s3_top;
  logic         s3_bottom;
  logic         s3_sof;
  logic         s3_eof;
  logic         s3_abort;
  logic [127:0] s3_below;
  logic [15:0]  s3_offset;
  logic [15:0]  s3_thr;
  logic [15:0]  s3_frame;
  logic [15:0]  s3_pulse_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_word   <= 1'b0;
      s3_row    <= 8'd0;
      s3_index  <= 5'd0;
      s3_top    <= 1'b0;
      s3_bottom <= 1'b0;
      s3_sof    <= 1'b0;
      s3_eof    <= 1'b0;
      s3_abort  <= 1'b0;
    end else begin
      s3_word   <= s2_word;
      s3_row    <= s2_row;
      s3_index  <= s2_index;
      s3_top    <= s2_top;
      s3_bottom <= s2_bottom;
      s3_sof    <= s2_sof;
      s3_eof    <= s2_eof;
      s3_abort  <= s2_abort;
    end
  end

  logic s3_word_clk;

  zsc_clock_gate u_gate_s3_word (
    .clk         (clk),
    .enable      (s2_word),
    .test_enable (scan_en),
    .gclk        (s3_word_clk)
  );

  always_ff @(posedge s3_word_clk) begin
    s3_below  <= lb_wr_data;
    s3_offset <= offset_active[16*s2_index +: 16];
  end

  logic s3_thr_clk;

  zsc_clock_gate u_gate_s3_thr (
    .clk         (clk),
    .enable      (s2_word || s2_sof),
    .test_enable (scan_en),
    .gclk        (s3_thr_clk)
  );

  always_ff @(posedge s3_thr_clk) begin
    s3_thr <= thr_frame;
  end

  logic s3_info_clk;

  zsc_clock_gate u_gate_s3_info (
    .clk         (clk),
    .enable      (s2_sof),
    .test_enable (scan_en),
    .gclk        (s3_info_clk)
  );

  always_ff @(posedge s3_info_clk) begin
    s3_frame    <= s2_frame;
    s3_pulse_id <= s2_pulse_id;
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic         s4_word;
  logic [7:0]   s4_row;
  logic [4:0]   s4_index;
  logic         s4_top;
  logic         s4_bottom;
  logic         s4_sof;
  logic         s4_eof;
  logic         s4_abort;
  logic [127:0] s4_center;
  logic [127:0] s4_above;
  logic [127:0] s4_below;
  logic [17:0]  s4_limit;
  logic [15:0]  s4_thr;
  logic [15:0]  s4_frame;
  logic [15:0]  s4_pulse_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_word   <= 1'b0;
      s4_row    <= 8'd0;
      s4_index  <= 5'd0;
      s4_top    <= 1'b0;
      s4_bottom <= 1'b0;
      s4_sof    <= 1'b0;
      s4_eof    <= 1'b0;
      s4_abort  <= 1'b0;
    end else begin
      s4_word   <= s3_word;
      s4_row    <= s3_row;
      s4_index  <= s3_index;
      s4_top    <= s3_top;
      s4_bottom <= s3_bottom;
      s4_sof    <= s3_sof;
      s4_eof    <= s3_eof;
      s4_abort  <= s3_abort;
    end
  end

  // Macro read data arrives about 5.3 ns into the cycle. It is captured
  // here with no logic in front.
  logic s4_word_clk;

  zsc_clock_gate u_gate_s4_word (
    .clk         (clk),
    .enable      (s3_word),
    .test_enable (scan_en),
    .gclk        (s4_word_clk)
  );

  always_ff @(posedge s4_word_clk) begin
    s4_center <= lb1_rd_data;
    s4_above  <= lb2_rd_data;
    s4_below  <= s3_below;
    s4_limit  <= {{2{s3_thr[15]}}, s3_thr} + {{2{s3_offset[15]}}, s3_offset};
  end

  logic s4_info_clk;

  zsc_clock_gate u_gate_s4_info (
    .clk         (clk),
    .enable      (s3_sof),
    .test_enable (scan_en),
    .gclk        (s4_info_clk)
  );

  always_ff @(posedge s4_info_clk) begin
    s4_thr      <= s3_thr;
    s4_frame    <= s3_frame;
    s4_pulse_id <= s3_pulse_id;
  end

  // ==========================================================================
  // Hit compare
  // ==========================================================================

  logic [7:0] hit_above;
  logic [7:0] hit_center;
  logic [7:0] hit_below;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      hit_above[k]  = s4_top && ($signed({{2{s4_above[16*k+15]}}, s4_above[16*k +: 16]}) > $signed(s4_limit));
      hit_center[k] = ($signed({{2{s4_center[16*k+15]}}, s4_center[16*k +: 16]}) > $signed(s4_limit));
      hit_below[k]  = s4_bottom && ($signed({{2{s4_below[16*k+15]}}, s4_below[16*k +: 16]}) > $signed(s4_limit));
    end
  end

  logic         s5_word;
  logic [7:0]   s5_row;
  logic [4:0]   s5_index;
  logic         s5_sof;
  logic         s5_eof;
  logic         s5_abort;
  logic [7:0]   s5_column;
  logic [7:0]   s5_column_low;
  logic [127:0] s5_data;
  logic [15:0]  s5_thr;
  logic [15:0]  s5_frame;
  logic [15:0]  s5_pulse_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_word       <= 1'b0;
      s5_row        <= 8'd0;
      s5_index      <= 5'd0;
      s5_sof        <= 1'b0;
      s5_eof        <= 1'b0;
      s5_abort      <= 1'b0;
      s5_column     <= 8'd0;
      s5_column_low <= 8'd0;
    end else begin
      s5_word       <= s4_word;
      s5_row        <= s4_row;
      s5_index      <= s4_index;
      s5_sof        <= s4_sof;
      s5_eof        <= s4_eof;
      s5_abort      <= s4_abort;
      s5_column     <= s4_word ? (hit_above | hit_center | hit_below) : 8'd0;
      s5_column_low <= s4_word ? (hit_center | hit_below) : 8'd0;
    end
  end

  logic s5_word_clk;

  zsc_clock_gate u_gate_s5_word (
    .clk         (clk),
    .enable      (s4_word),
    .test_enable (scan_en),
    .gclk        (s5_word_clk)
  );

  always_ff @(posedge s5_word_clk) begin
    s5_data <= s4_center;
  end

  logic s5_info_clk;

  zsc_clock_gate u_gate_s5_info (
    .clk         (clk),
    .enable      (s4_sof),
    .test_enable (scan_en),
    .gclk        (s5_info_clk)
  );

  always_ff @(posedge s5_info_clk) begin
    s5_thr      <= s4_thr;
    s5_frame    <= s4_frame;
    s5_pulse_id <= s4_pulse_id;
  end

  // ==========================================================================
  // Lookahead and neighborhood
  // ==========================================================================

  // Each word waits in the hold register for the first column of the next
  // word. Word 23 and items without a word go on in the following cycle.
  logic         s5_item;
  logic         hold_valid;
  logic         hold_word;
  logic [7:0]   hold_row;
  logic [4:0]   hold_index;
  logic         hold_sof;
  logic         hold_eof;
  logic         hold_abort;
  logic [7:0]   hold_column;
  logic [7:0]   hold_column_low;
  logic         hold_left;
  logic         hold_left_low;
  logic [127:0] hold_data;
  logic [15:0]  hold_thr;
  logic [15:0]  hold_frame;
  logic [15:0]  hold_pulse_id;
  logic         hold_wait;
  logic         emit;
  logic         inherit_sof;
  logic         right;
  logic         right_low;
  logic [9:0]   window;
  logic [9:0]   window_low;
  logic [7:0]   keep;
  logic [7:0]   keep_low;

  assign s5_item     = s5_word || s5_sof || s5_eof;
  assign hold_wait   = hold_valid && hold_word && (hold_index != 5'd23);
  assign emit        = hold_valid && (!hold_wait || (s5_item && s5_word));
  assign inherit_sof = hold_wait && hold_sof && s5_item && !s5_word;
  assign right       = hold_wait && s5_column[0];
  assign right_low   = hold_wait && s5_column_low[0];
  assign window      = {right, hold_column, hold_left};
  assign window_low  = {right_low, hold_column_low, hold_left_low};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      keep[k]     = |window[k +: 3];
      keep_low[k] = |window_low[k +: 3];
    end
  end

  // On an abort the waiting word is dropped. Its frame start mark moves to
  // the abort item so that the frame still opens before it closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid      <= 1'b0;
      hold_word       <= 1'b0;
      hold_row        <= 8'd0;
      hold_index      <= 5'd0;
      hold_sof        <= 1'b0;
      hold_eof        <= 1'b0;
      hold_abort      <= 1'b0;
      hold_column     <= 8'd0;
      hold_column_low <= 8'd0;
      hold_left       <= 1'b0;
      hold_left_low   <= 1'b0;
    end else if (s5_item) begin
      hold_valid      <= 1'b1;
      hold_word       <= s5_word;
      hold_row        <= s5_row;
      hold_index      <= s5_index;
      hold_sof        <= s5_sof || inherit_sof;
      hold_eof        <= s5_eof;
      hold_abort      <= s5_abort;
      hold_column     <= s5_column;
      hold_column_low <= s5_column_low;
      hold_left       <= s5_word && (s5_index != 5'd0) && hold_valid && hold_word && hold_column[7];
      hold_left_low   <= s5_word && (s5_index != 5'd0) && hold_valid && hold_word && hold_column_low[7];
    end else if (emit) begin
      hold_valid <= 1'b0;
    end
  end

  logic hold_data_clk;

  zsc_clock_gate u_gate_hold_data (
    .clk         (clk),
    .enable      (s5_item && s5_word),
    .test_enable (scan_en),
    .gclk        (hold_data_clk)
  );

  always_ff @(posedge hold_data_clk) begin
    hold_data <= s5_data;
  end

  logic hold_info_clk;

  zsc_clock_gate u_gate_hold_info (
    .clk         (clk),
    .enable      (s5_item && s5_sof),
    .test_enable (scan_en),
    .gclk        (hold_info_clk)
  );

  always_ff @(posedge hold_info_clk) begin
    hold_thr      <= s5_thr;
    hold_frame    <= s5_frame;
    hold_pulse_id <= s5_pulse_id;
  end

  // ==========================================================================
  // Judged stream
  // ==========================================================================

  logic [7:0] keep_last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jd_valid      <= 1'b0;
      jd_sof        <= 1'b0;
      jd_eof        <= 1'b0;
      jd_abort      <= 1'b0;
      jd_word_valid <= 1'b0;
      jd_row        <= 8'd0;
      jd_word       <= 5'd0;
      jd_keep       <= 8'd0;
      keep_last_row <= 8'd0;
    end else begin
      jd_valid      <= emit;
      jd_sof        <= emit && hold_sof;
      jd_eof        <= emit && hold_eof;
      jd_abort      <= emit && hold_abort;
      jd_word_valid <= emit && hold_word;
      jd_row        <= hold_row;
      jd_word       <= hold_index;
      jd_keep       <= (emit && hold_word) ? keep : 8'd0;
      keep_last_row <= (emit && hold_word && (hold_row == 8'd190)) ? keep_low : 8'd0;
    end
  end

  logic jd_data_clk;

  zsc_clock_gate u_gate_jd_data (
    .clk         (clk),
    .enable      (emit && hold_word),
    .test_enable (scan_en),
    .gclk        (jd_data_clk)
  );

  always_ff @(posedge jd_data_clk) begin
    jd_data <= hold_data;
  end

  logic jd_info_clk;

  zsc_clock_gate u_gate_jd_info (
    .clk         (clk),
    .enable      (emit && hold_sof),
    .test_enable (scan_en),
    .gclk        (jd_info_clk)
  );

  always_ff @(posedge jd_info_clk or negedge rst_n) begin
    if (!rst_n) begin
      jd_frame     <= 16'd0;
      jd_pulse_id  <= 16'd0;
      jd_threshold <= 16'd0;
    end else begin
      jd_frame     <= hold_frame;
      jd_pulse_id  <= hold_pulse_id;
      jd_threshold <= hold_thr;
    end
  end

  // ==========================================================================
  // Volume
  // ==========================================================================

  // Row 191 is counted from the keep of rows 190 and 191 while row 190 is
  // judged. The volume is then final before the flush pass ends.
  function automatic logic [3:0] count_ones(input logic [7:0] mask);
    logic [3:0] total;
    total = 4'd0;
    for (int k = 0; k < 8; k++) begin
      total = total + 4'(mask[k]);
    end
    return total;
  endfunction

  function automatic logic [3:0] leading_ones(input logic [7:0] mask);
    logic [3:0] total;
    logic       run;
    total = 4'd0;
    run   = 1'b1;
    for (int k = 0; k < 8; k++) begin
      run   = run && mask[k];
      total = total + 4'(run);
    end
    return total;
  endfunction

  function automatic logic [3:0] trailing_ones(input logic [7:0] mask);
    logic [3:0] total;
    logic       run;
    total = 4'd0;
    run   = 1'b1;
    for (int k = 7; k >= 0; k--) begin
      run   = run && mask[k];
      total = total + 4'(run);
    end
    return total;
  endfunction

  logic       path_main;
  logic       path_last;
  logic       jd_done;
  logic       carry_main;
  logic       carry_last;
  logic       prev_main;
  logic       prev_last;

  assign path_main  = jd_word_valid && (jd_row != 8'd191);
  assign path_last  = jd_word_valid && (jd_row == 8'd190);
  assign jd_done    = (jd_word_valid && (jd_row == 8'd190) && (jd_word == 5'd23)) || (jd_eof && jd_abort);
  assign carry_main = (jd_word != 5'd0) && prev_main;
  assign carry_last = (jd_word != 5'd0) && prev_last;

  // Word statistics
  logic       v1_valid;
  logic       v1_sof;
  logic       v1_done;
  logic       v1_abort;
  logic       v1_word;
  logic [3:0] v1_count_main;
  logic [2:0] v1_starts_main;
  logic [3:0] v1_lead_main;
  logic [3:0] v1_trail_main;
  logic       v1_cont_main;
  logic       v1_full_main;
  logic       v1_end_main;
  logic [3:0] v1_count_last;
  logic [2:0] v1_starts_last;
  logic [3:0] v1_lead_last;
  logic [3:0] v1_trail_last;
  logic       v1_cont_last;
  logic       v1_full_last;
  logic       v1_end_last;
  logic [15:0] v1_thr;
  logic [15:0] v1_pulse_id;

  logic [7:0] mask_main;
  logic [7:0] mask_last;

  assign mask_main = path_main ? jd_keep : 8'd0;
  assign mask_last = path_last ? keep_last_row : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1_valid       <= 1'b0;
      v1_sof         <= 1'b0;
      v1_done        <= 1'b0;
      v1_abort       <= 1'b0;
      v1_word        <= 1'b0;
      prev_main     <= 1'b0;
      prev_last     <= 1'b0;
      v1_count_main  <= 4'd0;
      v1_starts_main <= 3'd0;
      v1_lead_main   <= 4'd0;
      v1_trail_main  <= 4'd0;
      v1_cont_main   <= 1'b0;
      v1_full_main   <= 1'b0;
      v1_end_main    <= 1'b0;
      v1_count_last  <= 4'd0;
      v1_starts_last <= 3'd0;
      v1_lead_last   <= 4'd0;
      v1_trail_last  <= 4'd0;
      v1_cont_last   <= 1'b0;
      v1_full_last   <= 1'b0;
      v1_end_last    <= 1'b0;
    end else begin
      v1_valid       <= jd_valid;
      v1_sof         <= jd_sof;
      v1_done        <= jd_done;
      v1_abort       <= jd_abort;
      v1_word        <= jd_word_valid;
      if (path_main) begin
        prev_main <= jd_keep[7];
      end
      if (path_last) begin
        prev_last <= keep_last_row[7];
      end
      v1_count_main  <= count_ones(mask_main);
      v1_starts_main <= 3'(count_ones(mask_main & ~{mask_main[6:0], carry_main}));
      v1_lead_main   <= leading_ones(mask_main);
      v1_trail_main  <= trailing_ones(mask_main);
      v1_cont_main   <= mask_main[0] && carry_main;
      v1_full_main   <= (mask_main == 8'hFF);
      v1_end_main    <= mask_main[7];
      v1_count_last  <= count_ones(mask_last);
      v1_starts_last <= 3'(count_ones(mask_last & ~{mask_last[6:0], carry_last}));
      v1_lead_last   <= leading_ones(mask_last);
      v1_trail_last  <= trailing_ones(mask_last);
      v1_cont_last   <= mask_last[0] && carry_last;
      v1_full_last   <= (mask_last == 8'hFF);
      v1_end_last    <= mask_last[7];
    end
  end

  logic v1_info_clk;

  zsc_clock_gate u_gate_v1_info (
    .clk         (clk),
    .enable      (jd_sof),
    .test_enable (scan_en),
    .gclk        (v1_info_clk)
  );

  always_ff @(posedge v1_info_clk) begin
    v1_thr      <= jd_threshold;
    v1_pulse_id <= jd_pulse_id;
  end

  // Records per word, with runs split at 32 values
  logic [5:0] open_main;
  logic [5:0] open_last;
  logic [6:0] sum_main;
  logic [6:0] sum_last;
  logic       split_main;
  logic       split_last;

  assign sum_main   = {1'b0, open_main} + {3'd0, v1_lead_main};
  assign sum_last   = {1'b0, open_last} + {3'd0, v1_lead_last};
  assign split_main = v1_cont_main && (sum_main > 7'd32);
  assign split_last = v1_cont_last && (sum_last > 7'd32);

  logic       v2_valid;
  logic       v2_sof;
  logic       v2_done;
  logic       v2_abort;
  logic [2:0] v2_records_main;
  logic [3:0] v2_count_main;
  logic [2:0] v2_records_last;
  logic [3:0] v2_count_last;
  logic [15:0] v2_thr;
  logic [15:0] v2_pulse_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v2_valid        <= 1'b0;
      v2_sof          <= 1'b0;
      v2_done         <= 1'b0;
      v2_abort        <= 1'b0;
      v2_records_main <= 3'd0;
      v2_count_main   <= 4'd0;
      v2_records_last <= 3'd0;
      v2_count_last   <= 4'd0;
      open_main      <= 6'd0;
      open_last      <= 6'd0;
    end else begin
      v2_valid        <= v1_valid;
      v2_sof          <= v1_sof;
      v2_done         <= v1_done;
      v2_abort        <= v1_abort;
      v2_records_main <= v1_starts_main + 3'(split_main);
      v2_count_main   <= v1_count_main;
      v2_records_last <= v1_starts_last + 3'(split_last);
      v2_count_last   <= v1_count_last;
      if (v1_word) begin
        if (v1_full_main) begin
          open_main <= !v1_cont_main ? 6'd8 : (split_main ? 6'(sum_main - 7'd32) : sum_main[5:0]);
        end else begin
          open_main <= v1_end_main ? {2'd0, v1_trail_main} : 6'd0;
        end
        if (v1_full_last) begin
          open_last <= !v1_cont_last ? 6'd8 : (split_last ? 6'(sum_last - 7'd32) : sum_last[5:0]);
        end else begin
          open_last <= v1_end_last ? {2'd0, v1_trail_last} : 6'd0;
        end
      end
    end
  end

  logic v2_info_clk;

  zsc_clock_gate u_gate_v2_info (
    .clk         (clk),
    .enable      (v1_sof),
    .test_enable (scan_en),
    .gclk        (v2_info_clk)
  );

  always_ff @(posedge v2_info_clk) begin
    v2_thr      <= v1_thr;
    v2_pulse_id <= v1_pulse_id;
  end

  // Words per item
  logic       v3_valid;
  logic       v3_sof;
  logic       v3_done;
  logic       v3_abort;
  logic [5:0] v3_words;
  logic [15:0] v3_thr;
  logic [15:0] v3_pulse_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v3_valid <= 1'b0;
      v3_sof   <= 1'b0;
      v3_done  <= 1'b0;
      v3_abort <= 1'b0;
      v3_words <= 6'd0;
    end else begin
      v3_valid <= v2_valid;
      v3_sof   <= v2_sof;
      v3_done  <= v2_done;
      v3_abort <= v2_abort;
      v3_words <= {2'd0, v2_records_main, 1'b0} + {2'd0, v2_records_last, 1'b0} + {2'd0, v2_count_main} + {2'd0, v2_count_last};
    end
  end

  logic v3_info_clk;

  zsc_clock_gate u_gate_v3_info (
    .clk         (clk),
    .enable      (v2_sof),
    .test_enable (scan_en),
    .gclk        (v3_info_clk)
  );

  always_ff @(posedge v3_info_clk) begin
    v3_thr      <= v2_thr;
    v3_pulse_id <= v2_pulse_id;
  end

  // Frame total
  logic        v4_done;
  logic        v4_abort;
  logic [16:0] volume;
  logic [15:0] v4_thr;
  logic [15:0] v4_pulse_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v4_done  <= 1'b0;
      v4_abort <= 1'b0;
      volume  <= 17'd0;
    end else begin
      v4_done  <= v3_done;
      v4_abort <= v3_abort;
      if (v3_valid) begin
        volume <= (v3_sof ? 17'd0 : volume) + {11'd0, v3_words};
      end
    end
  end

  logic v4_info_clk;

  zsc_clock_gate u_gate_v4_info (
    .clk         (clk),
    .enable      (v3_sof),
    .test_enable (scan_en),
    .gclk        (v4_info_clk)
  );

  always_ff @(posedge v4_info_clk) begin
    v4_thr      <= v3_thr;
    v4_pulse_id <= v3_pulse_id;
  end

  // ==========================================================================
  // Frame statistics
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done       <= 1'b0;
      frame_done_abort <= 1'b0;
      frame_lost       <= 1'b0;
    end else begin
      frame_done       <= v4_done;
      frame_done_abort <= v4_abort;
      frame_lost       <= queue_lost;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_frames <= 16'd0;
    end else begin
      stat_frames <= stat_frames + 16'(v4_done) + 16'(queue_lost);
    end
  end

  logic stat_clk;

  zsc_clock_gate u_gate_stat (
    .clk         (clk),
    .enable      (v4_done),
    .test_enable (scan_en),
    .gclk        (stat_clk)
  );

  always_ff @(posedge stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_volume    <= 17'd0;
      stat_threshold <= 16'd0;
      stat_pulse_id  <= 16'd0;
    end else begin
      stat_volume    <= volume + TRAILER_WORDS;
      stat_threshold <= v4_thr;
      stat_pulse_id  <= v4_pulse_id;
    end
  end

endmodule
