// ============================================================================
// zsc_tb.sv
// Self-checking top-level testbench of zsc
// ============================================================================

module zsc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS          = 192;
  localparam int WORDS         = 24;
  localparam int LANES         = 4;
  localparam int TRAILER_WORDS = 386;
  localparam int MAX_FRAMES    = 64;
  localparam int MAX_SOURCES   = 64;
  localparam int MAX_RECORDS   = 16384;
  localparam int DRAIN_CYCLES  = 200;
  localparam int DRAIN_LIMIT   = 40000;
  localparam int CYCLE_LIMIT   = 150000;
  localparam int MAX_MESSAGES  = 20;
  localparam int TRAILER_GAP   = 32;
  localparam real SETTLE       = 0.1;
  localparam logic [31:0] INVALID_ENTRY = 32'hFFFF_FFFF;

  // ==========================================================================
  // Ports and block
  // ==========================================================================

  logic          clk_pix       = 1'b0;
  logic          rst_pix_n     = 1'b1;
  logic          clk_ahb       = 1'b0;
  logic          rst_ahb_n     = 1'b1;
  logic          px_valid      = 1'b0;
  logic          px_sof        = 1'b0;
  logic          px_sor        = 1'b0;
  logic [15:0]   px_pulse_id   = '0;
  logic [127:0]  px_data       = '0;
  logic          pt_valid      = 1'b0;
  logic [15:0]   pt_pulse_id   = '0;
  logic [63:0]   ln_data;
  logic [3:0]    ln_valid;
  logic [3:0]    ln_ready      = 4'hF;
  logic [95:0]   trim_in       = '0;
  logic [95:0]   trim_out;
  logic          ahb_hsel      = 1'b0;
  logic [11:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = 2'b00;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = 3'd2;
  logic [2:0]    ahb_hburst    = 3'd0;
  logic [3:0]    ahb_hprot     = 4'd0;
  logic          ahb_hmastlock = 1'b0;
  logic          ahb_hready    = 1'b1;
  logic [31:0]   ahb_hwdata    = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_en       = 1'b0;
  logic [7:0]    scan_in       = '0;
  logic [7:0]    scan_out;

  zsc dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .px_valid      (px_valid),
    .px_sof        (px_sof),
    .px_sor        (px_sor),
    .px_pulse_id   (px_pulse_id),
    .px_data       (px_data),
    .pt_valid      (pt_valid),
    .pt_pulse_id   (pt_pulse_id),
    .ln_data       (ln_data),
    .ln_valid      (ln_valid),
    .ln_ready      (ln_ready),
    .trim_in       (trim_in),
    .trim_out      (trim_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings, clocks and messages
  // ==========================================================================

  string       test_name  = "";
  int unsigned seed       = 1;
  real         period_ns  = 8.33;
  bit          checks_on  = 1'b0;
  bit          finished   = 1'b0;
  int          errors     = 0;
  string       first_error = "";
  longint      cycles     = 0;

  int unsigned rand_gap   = 32'h1234_5678;
  int unsigned rand_ready = 32'h2345_6789;
  int unsigned rand_trim  = 32'h3456_789A;
  int unsigned rand_data  = 32'h4567_89AB;
  int unsigned rand_bus   = 32'h5678_9ABC;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_MESSAGES)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rand_gap   ^= seed * 32'h9E37_79B9;
    rand_ready ^= seed * 32'h85EB_CA6B;
    rand_trim  ^= seed * 32'hC2B2_AE35;
    rand_data  ^= seed * 32'h27D4_EB2F;
    rand_bus   ^= seed * 32'h1656_67B1;
    forever #(period_ns / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #3.7;
    forever #10.0 clk_ahb = ~clk_ahb;
  end

  // Both resets fall before the first clock edge, so that a two-state simulator
  // also sees the edge that the asynchronous resets act on.
  initial begin
    #0.5;
    rst_pix_n = 1'b0;
    rst_ahb_n = 1'b0;
  end

  always @(posedge clk_pix) begin
    cycles++;
    if (cycles == CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // ==========================================================================
  // Case file
  // ==========================================================================

  int src_seed [MAX_SOURCES];
  int src_base [MAX_SOURCES];
  int src_mask [MAX_SOURCES];
  int pixel_override [int];

  int          frame_count = 0;
  int          fr_epoch     [MAX_FRAMES];
  int          fr_number    [MAX_FRAMES];
  int          fr_pulse     [MAX_FRAMES];
  int          fr_threshold [MAX_FRAMES];
  int          fr_judged    [MAX_FRAMES];
  int          fr_partial   [MAX_FRAMES];
  int          fr_drops     [MAX_FRAMES];
  int          fr_omit      [MAX_FRAMES];
  int          fr_abandon   [MAX_FRAMES];
  int          fr_abandon_from [MAX_FRAMES];
  int          fr_source    [MAX_FRAMES];
  bit          fr_done      [MAX_FRAMES];
  bit          fr_start_seen[MAX_FRAMES][LANES];
  int          fr_trailers  [MAX_FRAMES];
  real         fr_trailer_end[MAX_FRAMES];
  logic [31:0] exp_entry    [MAX_FRAMES][ROWS];
  logic [31:0] obs_entry    [MAX_FRAMES][ROWS];

  int record_count = 0;
  int rec_kind [MAX_RECORDS];
  int rec_len  [MAX_RECORDS];
  int rec_column [MAX_RECORDS];
  bit rec_delivered [MAX_RECORDS];
  int rec_index [int];
  int row_first [int];
  int row_count [int];

  string commands [$];

  function automatic int record_key(int frame, int row, int col);
    return (frame * 256 + row) * 256 + col;
  endfunction

  function automatic logic [15:0] pixel(int source, int row, int col);
    int key;
    int unsigned h;
    key = source * 65536 + row * 192 + col;
    if (pixel_override.exists(key))
      return pixel_override[key][15:0];
    h = src_seed[source] * 32'd2654435761 + row * 40503 + col * 9973;
    h ^= h >> 13;
    h = h * 32'h5BD1_E995;
    h ^= h >> 15;
    return 16'(src_base[source] + int'(h & src_mask[source]));
  endfunction

  function automatic logic [127:0] pixel_word(int source, int row, int word);
    logic [127:0] data;
    for (int k = 0; k < 8; k++)
      data[16 * k +: 16] = pixel(source, row, 8 * word + k);
    return data;
  endfunction

  task automatic load_case(string path);
    int    fd;
    string line;
    string kind;
    int    a [12];
    int    frame;
    int    key;
    logic [31:0] e [8];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    frame = -1;
    while ($fgets(line, fd) > 0) begin
      kind = "";
      void'($sscanf(line, "%s", kind));
      case (kind)
        "source": begin
          void'($sscanf(line, "source %d %d %d %d", a[0], a[1], a[2], a[3]));
          src_seed[a[0]] = a[1];
          src_base[a[0]] = a[2];
          src_mask[a[0]] = a[3];
        end
        "pixel": begin
          void'($sscanf(line, "pixel %d %d %d %d", a[0], a[1], a[2], a[3]));
          pixel_override[a[0] * 65536 + a[1] * 192 + a[2]] = a[3];
        end
        "fill": begin
          void'($sscanf(line, "fill %d %d %d %d %d %d %d %d", a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7]));
          for (int r = a[1]; r < a[2]; r += a[3])
            for (int c = a[4]; c < a[5]; c += a[6])
              pixel_override[a[0] * 65536 + r * 192 + c] = a[7];
        end
        "frame": begin
          void'($sscanf(line, "frame %d epoch %d number %d pulse %d threshold %h judged %d partial %d cut %d drops %d omit %d abandon %d from %d source %d",
                        frame, a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8], a[9], a[11], a[10]));
          frame_count = frame + 1;
          fr_epoch[frame]     = a[0];
          fr_number[frame]    = a[1];
          fr_pulse[frame]     = a[2];
          fr_threshold[frame] = a[3];
          fr_judged[frame]    = a[4];
          fr_partial[frame]   = a[5];
          fr_drops[frame]     = a[7];
          fr_omit[frame]      = a[8];
          fr_abandon[frame]   = a[9];
          fr_abandon_from[frame] = a[11];
          fr_source[frame]    = a[10];
        end
        "record": begin
          void'($sscanf(line, "record %d %d %d %d", a[0], a[1], a[2], a[3]));
          key = frame * 256 + a[1];
          if (!row_first.exists(key)) begin
            row_first[key] = record_count;
            row_count[key] = 0;
          end
          row_count[key]++;
          rec_index[record_key(frame, a[1], a[2])] = record_count;
          rec_kind[record_count] = a[0];
          rec_len[record_count]  = a[3];
          rec_column[record_count] = a[2];
          record_count++;
        end
        "entries": begin
          void'($sscanf(line, "entries %d %h %h %h %h %h %h %h %h", a[0], e[0], e[1], e[2], e[3], e[4], e[5], e[6], e[7]));
          for (int k = 0; k < 8; k++)
            exp_entry[frame][a[0] + k] = e[k];
        end
        "do": commands.push_back(line);
        default: ;
      endcase
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Lane monitor and record checks
  // ==========================================================================

  int          epoch = 0;
  int          sof_sent = 0;
  int          dropped_seen = 0;
  int          omitted_seen = 0;
  int          abandoned_seen = 0;
  int          abandon_chances = 0;
  int          abandoned_exact = 0;
  int          idle_cycles = 0;
  int          trailer_gap_worst = 0;

  int          ready_percent = 100;
  logic [3:0]  ready_mask = 4'hF;
  bit          stall_on_trailer = 1'b0;
  int          stall_after = 0;

  int          lane_frame     [LANES];
  bit          lane_synced    [LANES];
  bit          lane_after_trailer [LANES];
  int          lane_last_key  [LANES];
  int          lane_position  [LANES];
  int          lane_length    [LANES];
  logic [15:0] lane_words     [LANES][TRAILER_WORDS];
  logic [15:0] last_sent      [LANES];
  int          words_taken    [LANES];
  bit          held_valid     [LANES];
  logic [15:0] held_data      [LANES];
  int          trailer_gap    [LANES];

  logic [3:0]  early_valid = '0;
  logic [63:0] early_data  = '0;
  logic [95:0] early_trim  = '0;
  logic [95:0] trim_stage1 = '0;
  logic [95:0] trim_stage2 = '0;

  function automatic void clear_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_frame[lane]         = -1;
      lane_synced[lane]        = 1'b0;
      lane_after_trailer[lane] = 1'b0;
      lane_last_key[lane]      = -1;
      lane_position[lane]      = 0;
      lane_length[lane]        = 0;
      last_sent[lane]          = '0;
      held_valid[lane]         = 1'b0;
      held_data[lane]          = '0;
      trailer_gap[lane]        = 0;
    end
  endfunction

  function automatic void frame_start(int lane);
    int frame;
    frame = -1;
    if (lane_words[lane][0] !== {2'b01, 12'h000, 2'(lane)})
      fail($sformatf("lane %0d: frame start word 0 is %h", lane, lane_words[lane][0]));
    for (int i = lane_frame[lane] + 1; i < frame_count; i++)
      if (frame < 0 && fr_epoch[i] == epoch && fr_number[i] == int'(lane_words[lane][3]))
        frame = i;
    if (frame < 0) begin
      fail($sformatf("lane %0d: frame start of frame %0d, which is not the next frame on the lane",
                     lane, lane_words[lane][3]));
      lane_synced[lane] = 1'b0;
      return;
    end
    if (lane_words[lane][1] !== 16'(fr_pulse[frame]))
      fail($sformatf("lane %0d frame %0d: pulse ID %h, expected %h", lane, fr_number[frame],
                     lane_words[lane][1], 16'(fr_pulse[frame])));
    if (lane_words[lane][2] !== 16'(fr_threshold[frame]))
      fail($sformatf("lane %0d frame %0d: threshold %h, expected %h", lane, fr_number[frame],
                     lane_words[lane][2], 16'(fr_threshold[frame])));
    fr_start_seen[frame][lane] = 1'b1;
    lane_frame[lane]         = frame;
    lane_synced[lane]        = 1'b1;
    lane_after_trailer[lane] = 1'b0;
    lane_last_key[lane]      = -1;
  endfunction

  function automatic void run_record(int lane);
    logic [31:0] header;
    int frame;
    int row;
    int col;
    int length;
    int key;
    int index;
    header = {lane_words[lane][0], lane_words[lane][1]};
    frame  = lane_frame[lane];
    row    = header[29:22];
    col    = header[21:14];
    length = header[13:8];
    if (header[7:0] !== 8'(fr_number[frame]))
      fail($sformatf("lane %0d: record %h carries frame bits %h in frame %0d", lane, header, header[7:0],
                     fr_number[frame]));
    if (lane_after_trailer[lane])
      fail($sformatf("lane %0d: record %h after the trailer of frame %0d", lane, header, fr_number[frame]));
    if (row * 256 + col <= lane_last_key[lane])
      fail($sformatf("lane %0d: record %h out of row and column order", lane, header));
    lane_last_key[lane] = row * 256 + col;
    key = record_key(frame, row, col);
    if (!rec_index.exists(key)) begin
      fail($sformatf("lane %0d frame %0d: unexpected record row %0d column %0d length %0d type %0d",
                     lane, fr_number[frame], row, col, length, header[31:30]));
      return;
    end
    index = rec_index[key];
    if (rec_delivered[index])
      fail($sformatf("lane %0d frame %0d: record row %0d column %0d sent twice", lane, fr_number[frame], row, col));
    rec_delivered[index] = 1'b1;
    if (length != rec_len[index] || int'(header[31:30]) != rec_kind[index]) begin
      fail($sformatf("lane %0d frame %0d: record row %0d column %0d has type %0d length %0d, expected %0d %0d",
                     lane, fr_number[frame], row, col, header[31:30], length, rec_kind[index], rec_len[index]));
      return;
    end
    for (int i = 0; i < length; i++)
      if (lane_words[lane][2 + i] !== pixel(fr_source[frame], row, col + i)) begin
        fail($sformatf("lane %0d frame %0d: value of row %0d column %0d is %h, expected %h", lane,
                       fr_number[frame], row, col + i, lane_words[lane][2 + i], pixel(fr_source[frame], row, col + i)));
        break;
      end
  endfunction

  function automatic void trailer(int lane);
    int frame;
    frame = lane_frame[lane];
    if (lane_words[lane][0] !== 16'h8000 || lane_words[lane][1] !== 16'(fr_number[frame]))
      fail($sformatf("lane %0d: trailer header %h %h in frame %0d", lane, lane_words[lane][0],
                     lane_words[lane][1], fr_number[frame]));
    if (fr_trailers[frame] > 0)
      fail($sformatf("lane %0d: second trailer of frame %0d", lane, fr_number[frame]));
    fr_trailers[frame]++;
    fr_trailer_end[frame] = $realtime;
    for (int row = 0; row < ROWS; row++)
      obs_entry[frame][row] = {lane_words[lane][2 + 2 * row], lane_words[lane][3 + 2 * row]};
    lane_after_trailer[lane] = 1'b1;
  endfunction

  function automatic void take_word(int lane, logic [15:0] word);
    if (lane_length[lane] == 0) begin
      lane_position[lane] = 0;
      case (word[15:14])
        2'b01:   lane_length[lane] = 4;
        2'b10:   lane_length[lane] = TRAILER_WORDS;
        default: lane_length[lane] = 2;
      endcase
    end
    lane_words[lane][lane_position[lane]] = word;
    lane_position[lane]++;
    if (lane_position[lane] == 2 && (lane_words[lane][0][15:14] == 2'b00 || lane_words[lane][0][15:14] == 2'b11)) begin
      lane_length[lane] = 2 + int'(word[13:8]);
      if (word[13:8] == 0 || word[13:8] > 32)
        fail($sformatf("lane %0d: record header %h%h with length %0d", lane, lane_words[lane][0], word, word[13:8]));
    end
    if (lane_position[lane] < lane_length[lane])
      return;
    lane_length[lane] = 0;
    if (lane_words[lane][0][15:14] == 2'b01)
      frame_start(lane);
    else if (!lane_synced[lane])
      fail($sformatf("lane %0d: record %h%h before a frame start record", lane, lane_words[lane][0],
                     lane_words[lane][1]));
    else if (lane_words[lane][0][15:14] == 2'b10)
      trailer(lane);
    else
      run_record(lane);
  endfunction

  // Outputs are sampled a quarter period after the edge and again after the
  // inputs change at the falling edge, so that a path from ln_ready shows up.
  always @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      trim_stage1 = '0;
      trim_stage2 = '0;
    end else begin
      trim_stage2 = trim_stage1;
      trim_stage1 = trim_in;
    end
    #(period_ns / 4.0);
    early_valid = ln_valid;
    early_data  = ln_data;
    early_trim  = trim_out;
  end

  always @(negedge clk_pix) begin
    logic        valid;
    logic [15:0] data;
    bit          idle;
    #(SETTLE);
    if (checks_on) begin
      if (!rst_pix_n) begin
        if (ln_valid !== '0 || ln_data !== '0)
          fail($sformatf("lanes not cleared in reset: valid %b data %h", ln_valid, ln_data));
        if (trim_out !== '0)
          fail("trim_out not 0 in reset");
        clear_lanes();
        idle_cycles = 0;
      end else begin
        if (ln_valid !== early_valid || ln_data !== early_data)
          fail("lane outputs changed within a cycle");
        if (trim_out !== early_trim)
          fail("trim_out changed within a cycle");
        if (trim_out !== trim_stage2)
          fail($sformatf("trim_out %h, expected %h", trim_out, trim_stage2));
        idle = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          valid = ln_valid[lane];
          data  = ln_data[16 * lane +: 16];
          if ($isunknown(valid))
            fail($sformatf("lane %0d: ln_valid unknown", lane));
          if (held_valid[lane] && (valid !== 1'b1 || data !== held_data[lane]))
            fail($sformatf("lane %0d: offered word %h withdrawn or changed to %b %h", lane, held_data[lane], valid, data));
          if (valid !== 1'b1 && data !== last_sent[lane])
            fail($sformatf("lane %0d: ln_data %h while idle, last word sent %h", lane, data, last_sent[lane]));
          if (valid === 1'b1 && stall_on_trailer && stall_after == 0 && lane_length[lane] == 0
              && data[15:14] == 2'b10) begin
            stall_on_trailer = 1'b0;
            ready_mask[lane] = 1'b0;
          end
          if (valid === 1'b1 && ln_ready[lane]) begin
            last_sent[lane] = data;
            words_taken[lane]++;
            held_valid[lane] = 1'b0;
            take_word(lane, data);
            if (stall_on_trailer && stall_after > 0 && lane_length[lane] == TRAILER_WORDS
                && lane_position[lane] == stall_after) begin
              stall_on_trailer = 1'b0;
              ready_mask[lane] = 1'b0;
            end
          end else begin
            held_valid[lane] = valid === 1'b1;
            held_data[lane]  = data;
          end
          if (valid !== 1'b0 || lane_length[lane] != 0)
            idle = 1'b0;

          // Entries stream from the index table, so a ready lane idles inside a
          // trailer only while the header's second word waits in a partial line
          // for its port A turn.
          if (lane_length[lane] == TRAILER_WORDS && ln_ready[lane] && valid !== 1'b1)
            trailer_gap[lane]++;
          else
            trailer_gap[lane] = 0;
          if (trailer_gap[lane] > trailer_gap_worst)
            trailer_gap_worst = trailer_gap[lane];
          if (trailer_gap[lane] == TRAILER_GAP + 1)
            fail($sformatf("lane %0d: ready and idle for more than %0d cycles inside a trailer", lane, TRAILER_GAP));
        end
        idle_cycles = idle ? idle_cycles + 1 : 0;
      end
    end
  end

  always @(negedge clk_ahb) begin
    #(SETTLE);
    if (checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // ==========================================================================
  // Lane ready and trim drivers
  // ==========================================================================

  always @(negedge clk_pix) begin
    for (int lane = 0; lane < LANES; lane++)
      ln_ready[lane] = ready_mask[lane] && (next_random(rand_ready) % 100 < ready_percent);
    trim_in = {next_random(rand_trim), next_random(rand_trim), next_random(rand_trim)};
  end

  // ==========================================================================
  // Frame evaluation and status
  // ==========================================================================

  function automatic void evaluate_frame(int frame);
    int first;
    int count;
    int delivered;
    int runs;
    int words;
    int missing;
    int first_missing;
    int offset;
    int mismatch;
    bit gap;
    logic [31:0] expected [ROWS];

    fr_done[frame] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (!fr_start_seen[frame][lane]) begin
        if (fr_omit[frame] != 0)
          omitted_seen++;
        else
          fail($sformatf("frame %0d: no frame start record on lane %0d", fr_number[frame], lane));
      end
    if (fr_trailers[frame] == 0) begin
      if (fr_omit[frame] != 0)
        omitted_seen++;
      else
        fail($sformatf("frame %0d: no trailer", fr_number[frame]));
    end

    offset = 0;
    for (int row = 0; row < ROWS; row++) begin
      count = row_count.exists(frame * 256 + row) ? row_count[frame * 256 + row] : 0;
      first = count > 0 ? row_first[frame * 256 + row] : 0;
      delivered = 0;
      runs      = 0;
      words     = 0;
      missing   = 0;
      gap       = 1'b0;
      for (int i = first; i < first + count; i++)
        if (rec_delivered[i]) begin
          if (gap && row == fr_partial[frame] && fr_drops[frame] == 0)
            fail($sformatf("frame %0d row %0d: records of the row in judgment are not a leading part",
                           fr_number[frame], row));
          delivered++;
          runs  += rec_kind[i] == 0;
          words += 2 + rec_len[i];
        end else begin
          if (missing == 0)
            first_missing = i;
          missing++;
          gap = 1'b1;
        end
      if (row < fr_judged[frame]) begin
        if (missing > 0) begin
          if (fr_drops[frame] != 0)
            dropped_seen += missing;
          else
            fail($sformatf("frame %0d row %0d: %0d of %0d records not delivered, first at column %0d length %0d",
                           fr_number[frame], row, missing, count, rec_column[first_missing], rec_len[first_missing]));
        end
        if (fr_drops[frame] != 0)
          expected[row] = {16'(offset), missing > 0, 7'(delivered), 1'b0, 7'(runs)};
        else
          expected[row] = exp_entry[frame][row];
        offset += words;
      end else
        expected[row] = INVALID_ENTRY;
    end

    if (fr_trailers[frame] == 0)
      return;
    if (fr_abandon_from[frame] >= 0) begin
      for (int row = fr_abandon_from[frame]; row < ROWS; row++)
        expected[row] = INVALID_ENTRY;
      abandoned_exact++;
    end
    mismatch = -1;
    for (int row = ROWS - 1; row >= 0; row--)
      if (obs_entry[frame][row] !== expected[row])
        mismatch = row;
    if (mismatch < 0)
      return;
    if (fr_abandon[frame] != 0) begin
      gap = 1'b0;
      for (int row = mismatch; row < ROWS; row++)
        if (obs_entry[frame][row] !== INVALID_ENTRY)
          gap = 1'b1;
      if (!gap) begin
        abandoned_seen++;
        return;
      end
    end
    fail($sformatf("frame %0d: entry of row %0d is %h, expected %h", fr_number[frame], mismatch,
                   obs_entry[frame][mismatch], expected[mismatch]));
  endfunction

  function automatic void evaluate_sent();
    for (int frame = 0; frame < frame_count; frame++)
      if (!fr_done[frame] && fr_epoch[frame] == epoch && fr_number[frame] < sof_sent) begin
        evaluate_frame(frame);
        if (fr_abandon[frame] != 0 && fr_trailers[frame] > 0)
          abandon_chances++;
      end
  endfunction

  function automatic int saturate(int value);
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  bit          pulses_on = 1'b1;
  bit          announce_window = 1'b0;
  int          announced = 0;
  logic [15:0] last_announced = '0;
  bit          on_pixel_edge = 1'b0;
  bit          last_was_write = 1'b0;
  logic [31:0] last_wdata = '0;
  string       last_expect = "-";
  logic [11:0] last_addr = '0;

  task automatic align_pixel();
    if (!on_pixel_edge)
      @(negedge clk_pix);
    on_pixel_edge = 1'b1;
  endtask

  function automatic void announce();
    if (pulses_on && announce_window && rst_pix_n && next_random(rand_data) % 64 == 0) begin
      pt_valid = 1'b1;
      pt_pulse_id = 16'(next_random(rand_data));
      announced++;
      last_announced = pt_pulse_id;
    end else begin
      pt_valid = 1'b0;
      pt_pulse_id = 16'(next_random(rand_data));
    end
  endfunction

  task automatic drive_word(bit sof, bit sor, logic [15:0] pulse, logic [127:0] data);
    px_valid    = 1'b1;
    px_sof      = sof;
    px_sor      = sor;
    px_pulse_id = sof ? pulse : 16'(next_random(rand_data));
    px_data     = data;
    announce();
    if (sof && rst_pix_n)
      sof_sent++;
    @(negedge clk_pix);
  endtask

  task automatic idle_cycle();
    px_valid    = 1'b0;
    px_sof      = next_random(rand_data) % 2;
    px_sor      = next_random(rand_data) % 2;
    px_pulse_id = 16'(next_random(rand_data));
    px_data     = {4{next_random(rand_data)}};
    announce();
    @(negedge clk_pix);
  endtask

  function automatic void stop_words();
    px_valid = 1'b0;
    px_sof   = 1'b0;
    px_sor   = 1'b0;
    pt_valid = 1'b0;
    announce_window = 1'b0;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(rand_data), next_random(rand_data), next_random(rand_data), next_random(rand_data)};
  endfunction

  task automatic gaps(int percent);
    while (next_random(rand_gap) % 100 < percent)
      idle_cycle();
  endtask

  task automatic send_rows(int source, int pulse, int first, int last, int gap, int sor_with_sof);
    bit sof;
    align_pixel();
    for (int row = first; row < last; row++) begin
      announce_window = row >= 10 && row < 150;
      for (int word = 0; word < WORDS; word++) begin
        gaps(gap);
        sof = row == 0 && word == 0;
        drive_word(sof, word == 0 && (sor_with_sof != 0 || !sof), 16'(pulse), pixel_word(source, row, word));
      end
    end
    stop_words();
  endtask

  task automatic send_words(int source, int pulse, int row, int first, int last, int gap);
    align_pixel();
    for (int word = first; word < last; word++) begin
      gaps(gap);
      drive_word(row == 0 && word == 0, word == 0, 16'(pulse), pixel_word(source, row, word));
    end
    stop_words();
  endtask

  task automatic idle(int count);
    align_pixel();
    repeat (count)
      idle_cycle();
    stop_words();
  endtask

  function automatic void start_epoch(int number);
    epoch = number;
    sof_sent = 0;
    dropped_seen = 0;
    omitted_seen = 0;
    abandoned_seen = 0;
    abandon_chances = 0;
    abandoned_exact = 0;
    announced = 0;
    last_announced = '0;
    clear_lanes();
  endfunction

  task automatic reset_both(int number);
    align_pixel();
    stop_words();
    rst_pix_n = 1'b0;
    rst_ahb_n = 1'b0;
    start_epoch(number);
    repeat (10)
      @(negedge clk_pix);
    checks_on = 1'b1;
    @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    on_pixel_edge = 1'b0;
  endtask

  task automatic pixel_reset(string when, int limit, int number);
    bit busy;
    align_pixel();
    if (when == "midrecord") begin
      busy = 1'b0;
      for (int i = 0; i < limit && !busy; i++) begin
        for (int lane = 0; lane < LANES; lane++)
          if (ln_valid[lane] && lane_length[lane] > 4 && lane_position[lane] >= 2)
            busy = 1'b1;
        if (!busy)
          @(negedge clk_pix);
      end
      if (!busy)
        fail("no lane was inside a run record for the pixel reset");
    end
    rst_pix_n = 1'b0;
    start_epoch(number);
    repeat (3)
      @(negedge clk_pix);
  endtask

  task automatic ahb_cycle(int rst_n, int sel, int trans, int write, int size, logic [11:0] addr,
                           logic [31:0] wdata, int ready, string read_value);
    logic [31:0] value;
    @(negedge clk_ahb);
    on_pixel_edge = 1'b0;
    rst_ahb_n     = rst_n[0];
    ahb_hsel      = sel[0];
    ahb_htrans    = trans[1:0];
    ahb_hwrite    = write[0];
    ahb_hsize     = size[2:0];
    ahb_haddr     = addr;
    ahb_hready    = ready[0];
    ahb_hburst    = 3'(next_random(rand_bus));
    ahb_hprot     = 4'(next_random(rand_bus));
    ahb_hmastlock = next_random(rand_bus) % 2;
    ahb_hwdata    = last_was_write ? last_wdata : next_random(rand_bus);
    #(SETTLE);
    if (last_expect != "-") begin
      void'($sscanf(last_expect, "%h", value));
      if (ahb_hrdata !== value)
        fail($sformatf("AHB read of %h returned %h, expected %h", last_addr, ahb_hrdata, value));
    end
    last_was_write = write != 0;
    last_wdata     = wdata;
    last_expect    = read_value;
    last_addr      = addr;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] value);
    ahb_cycle(1, 1, 2, 0, 2, addr, '0, 1, "-");
    ahb_cycle(1, 0, 0, 0, 2, '0, '0, 1, "-");
    value = ahb_hrdata;
  endtask

  task automatic check_status(string command);
    string       volume;
    int          frames;
    int          framing;
    int          abandoned_min;
    int          omitted_min;
    logic [15:0] threshold;
    logic [15:0] pulse;
    logic [31:0] value [9];
    int          volume_value;

    void'($sscanf(command, "do status frames %d volume %s threshold %h framing %d pulse %h abandoned_min %d omitted_min %d",
                  frames, volume, threshold, framing, pulse, abandoned_min, omitted_min));
    evaluate_sent();
    for (int i = 0; i < 9; i++)
      ahb_read(12'h100 + 12'(4 * i), value[i]);

    if (value[0] !== 32'(frames))
      fail($sformatf("STAT_FRAMES %h, expected %h", value[0], frames));
    if (volume != "-") begin
      void'($sscanf(volume, "%d", volume_value));
      if (value[1] !== 32'(volume_value))
        fail($sformatf("STAT_VOLUME %0d, expected %0d", value[1], volume_value));
    end
    if (value[2] !== {16'h0, threshold})
      fail($sformatf("STAT_THRESHOLD %h, expected %h", value[2], threshold));
    if (value[3] !== 32'(saturate(dropped_seen)))
      fail($sformatf("STAT_DROPPED %0d, records missing at the lanes %0d", value[3], dropped_seen));
    if (abandon_chances == 0 && value[4] !== 32'(abandoned_exact))
      fail($sformatf("STAT_ABANDONED %0d, expected %0d", value[4], abandoned_exact));
    if (abandon_chances > 0 && (value[4] < abandoned_exact + abandoned_seen || value[4] > abandoned_exact + abandon_chances))
      fail($sformatf("STAT_ABANDONED %0d, abandoned trailers seen %0d", value[4], abandoned_exact + abandoned_seen));
    if (value[4] < abandoned_min)
      fail($sformatf("STAT_ABANDONED %0d, the run must abandon at least %0d", value[4], abandoned_min));
    if (value[5] !== 32'(framing))
      fail($sformatf("STAT_FRAMING %0d, expected %0d", value[5], framing));
    if (value[6] !== 32'(saturate(omitted_seen)))
      fail($sformatf("STAT_OMITTED %0d, records missing at the lanes %0d", value[6], omitted_seen));
    if (value[6] < omitted_min)
      fail($sformatf("STAT_OMITTED %0d, the run must omit at least %0d", value[6], omitted_min));
    if (value[7] !== {last_announced, pulse})
      fail($sformatf("STAT_PULSE %h, expected %h", value[7], {last_announced, pulse}));
    if (value[8] !== 32'(announced[15:0]))
      fail($sformatf("STAT_ANNOUNCED %0d, expected %0d", value[8], announced[15:0]));
    $display("status: frames %0d dropped %0d abandoned %0d framing %0d omitted %0d announced %0d",
             value[0], value[3], value[4], value[5], value[6], value[8]);
  endtask

  // The exchange of a frame's status is polled through STAT_FRAMES, so that
  // the check needs no drain and leaves the lanes alone.
  task automatic check_volume(int frames, int volume);
    logic [31:0] value;
    int          polls;
    polls = 0;
    ahb_read(12'h100, value);
    while (value !== 32'(frames) && polls < 200) begin
      ahb_read(12'h100, value);
      polls++;
    end
    if (value !== 32'(frames))
      fail($sformatf("STAT_FRAMES %0d, expected %0d for the volume check", value, frames));
    ahb_read(12'h104, value);
    if (value !== 32'(volume))
      fail($sformatf("STAT_VOLUME %0d after frame %0d, expected %0d", value, frames, volume));
  endtask

  // Lanes released after a stall hold only words that are already in the run
  // buffer, so each lane must send a word in every cycle until it is empty.
  task automatic stream();
    int words [LANES];
    int gap   [LANES];
    int idle  [LANES];
    int waited;
    align_pixel();
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = 0;
      gap[lane]   = 0;
      idle[lane]  = 0;
    end
    ready_mask = 4'hF;
    ready_percent = 100;
    waited = 0;
    idle_cycles = 0;
    while (idle_cycles < DRAIN_CYCLES && waited < DRAIN_LIMIT) begin
      @(negedge clk_pix);
      #(2 * SETTLE);
      waited++;
      for (int lane = 0; lane < LANES; lane++)
        if (ln_valid[lane] === 1'b1 && ln_ready[lane]) begin
          words[lane]++;
          idle[lane] += gap[lane];
          gap[lane] = 0;
        end else
          gap[lane]++;
    end
    if (waited >= DRAIN_LIMIT)
      fail("lanes did not drain");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("stream lane %0d: %0d words, %0d idle cycles", lane, words[lane], idle[lane]);
      if (idle[lane] != 0)
        fail($sformatf("lane %0d idled %0d cycles while sending %0d words after the stall", lane, idle[lane],
                       words[lane]));
    end
  endtask

  task automatic drain();
    int waited;
    align_pixel();
    waited = 0;
    idle_cycles = 0;
    while (idle_cycles < DRAIN_CYCLES && waited < DRAIN_LIMIT) begin
      @(negedge clk_pix);
      waited++;
    end
    if (waited >= DRAIN_LIMIT)
      fail("lanes did not drain");
  endtask

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  task automatic run_command(string command);
    string       op;
    string       text;
    int          a [8];
    logic [31:0] data;
    bit          junk_sof;
    bit          junk_sor;
    logic [15:0] junk_pulse;

    void'($sscanf(command, "do %s", op));
    case (op)
      "reset": begin
        void'($sscanf(command, "do reset %d", a[0]));
        reset_both(a[0]);
      end
      "release": begin
        align_pixel();
        rst_pix_n = 1'b1;
      end
      "pixreset": begin
        void'($sscanf(command, "do pixreset %s %d %d", text, a[0], a[1]));
        pixel_reset(text, a[0], a[1]);
      end
      "resetjunk": begin
        void'($sscanf(command, "do resetjunk %d", a[0]));
        align_pixel();
        // The draws are taken one statement each, because the order in which
        // a call's arguments are evaluated is left open by the language.
        repeat (a[0]) begin
          junk_sof   = 1'(next_random(rand_data) % 2);
          junk_sor   = 1'(next_random(rand_data) % 2);
          junk_pulse = 16'(next_random(rand_data));
          drive_word(junk_sof, junk_sor, junk_pulse, random_word());
        end
        stop_words();
      end
      "write": begin
        void'($sscanf(command, "do write %h %h", a[0], data));
        ahb_cycle(1, 1, 2, 1, 2, 12'(a[0]), data, 1, "-");
        ahb_cycle(1, 0, 0, 0, 2, '0, '0, 1, "-");
      end
      "ahb": begin
        void'($sscanf(command, "do ahb %d %d %d %d %d %h %h %d %s", a[0], a[1], a[2], a[3], a[4], a[5], data, a[6], text));
        ahb_cycle(a[0], a[1], a[2], a[3], a[4], 12'(a[5]), data, a[6], text);
      end
      "rows": begin
        void'($sscanf(command, "do rows %d %d %d %d %d %d", a[0], a[1], a[2], a[3], a[4], a[5]));
        send_rows(a[0], a[1], a[2], a[3], a[4], a[5]);
      end
      "words": begin
        void'($sscanf(command, "do words %d %d %d %d %d %d", a[0], a[1], a[2], a[3], a[4], a[5]));
        send_words(a[0], a[1], a[2], a[3], a[4], a[5]);
      end
      "bad": begin
        void'($sscanf(command, "do bad %d", a[0]));
        align_pixel();
        drive_word(1'b0, a[0] != 0, '0, random_word());
        stop_words();
      end
      "junk": begin
        void'($sscanf(command, "do junk %d %d", a[0], a[1]));
        align_pixel();
        for (int i = 0; i < a[0]; i++)
          drive_word(1'b0, a[1] > 0 && i % a[1] == 0, '0, random_word());
        stop_words();
      end
      "idle": begin
        void'($sscanf(command, "do idle %d", a[0]));
        idle(a[0]);
      end
      "drain": drain();
      "stream": stream();
      "ready": begin
        void'($sscanf(command, "do ready %s %d %d", text, a[0], a[1]));
        ready_percent = 100;
        if (text != "lane")
          stall_on_trailer = 1'b0;
        case (text)
          "all":           ready_mask = 4'hF;
          "none":          ready_mask = 4'h0;
          "random":        begin ready_mask = 4'hF; ready_percent = a[0]; end
          "lane":          ready_mask[a[0]] = a[1][0];
          "stall_trailer": begin stall_on_trailer = 1'b1; stall_after = a[0]; end
          default:         fail({"unknown ready mode ", text});
        endcase
      end
      "pulses": begin
        void'($sscanf(command, "do pulses %d", a[0]));
        pulses_on = a[0] != 0;
      end
      "status": check_status(command);
      "volume": begin
        void'($sscanf(command, "do volume %d %d", a[0], a[1]));
        check_volume(a[0], a[1]);
      end
      "end": finish_run();
      default: fail({"unknown command ", command});
    endcase
  endtask

  task automatic finish_run();
    int   count;
    real  first_end;
    real  last_end;
    real  rate;
    if (finished)
      return;
    finished = 1'b1;
    evaluate_sent();
    $display("lane words: %0d %0d %0d %0d", words_taken[0], words_taken[1], words_taken[2], words_taken[3]);
    $display("longest idle inside a trailer: %0d cycles", trailer_gap_worst);
    $display("FIGURE cycles %0d", cycles);
    if (test_name == "workload") begin
      count = 0;
      first_end = 0.0;
      last_end = 0.0;
      for (int frame = 0; frame < frame_count; frame++)
        if (fr_epoch[frame] == epoch && fr_judged[frame] == ROWS && fr_trailers[frame] > 0) begin
          if (count == 0 || fr_trailer_end[frame] < first_end)
            first_end = fr_trailer_end[frame];
          if (count == 0 || fr_trailer_end[frame] > last_end)
            last_end = fr_trailer_end[frame];
          count++;
        end
      rate = count > 1 ? (count - 1) / (last_end - first_end) * 1.0e6 : 0.0;
      $display("FIGURE frame_rate_khz %.2f", rate);
      if (rate < 26.0)
        fail($sformatf("frame rate %.2f kHz over %0d trailers, below 26.0", rate, count));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // Every table is cleared here, because a gate-level run fills uninitialized
  // variables with random values.
  function automatic void clear_tables();
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      fr_done[frame]        = 1'b0;
      fr_trailers[frame]    = 0;
      fr_trailer_end[frame] = 0.0;
      for (int lane = 0; lane < LANES; lane++)
        fr_start_seen[frame][lane] = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        exp_entry[frame][row] = INVALID_ENTRY;
        obs_entry[frame][row] = INVALID_ENTRY;
      end
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      rec_delivered[i] = 1'b0;
      rec_kind[i]      = 0;
      rec_len[i]       = 0;
      rec_column[i]    = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      words_taken[lane] = 0;
  endfunction

  initial begin
    clear_tables();
    clear_lanes();
    #1;
    if (test_name == "") begin
      fail("no +test given");
      finish_run();
    end
    load_case({"tests/cases/", test_name, ".txt"});
    foreach (commands[i])
      run_command(commands[i]);
    finish_run();
  end

endmodule
