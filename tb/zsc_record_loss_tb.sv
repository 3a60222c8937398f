// ============================================================================
// zsc_record_loss_tb.sv
// Record loss of scattered-hit frames at the link budget
// ============================================================================

module zsc_record_loss_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS          = 192;
  localparam int WORDS         = 24;
  localparam int LANES         = 4;
  localparam int TRAILER_WORDS = 386;
  localparam int DRAIN_CYCLES  = 200;
  localparam int DRAIN_LIMIT   = 40000;
  localparam int CYCLE_LIMIT   = 100000;
  localparam int POLL_LIMIT    = 200;
  localparam int MAX_MESSAGES  = 20;
  localparam real SETTLE       = 0.1;

  localparam logic [11:0] STAT_FRAMES    = 12'h100;
  localparam logic [11:0] STAT_VOLUME    = 12'h104;
  localparam logic [11:0] STAT_THRESHOLD = 12'h108;
  localparam logic [11:0] STAT_DROPPED   = 12'h10C;
  localparam logic [11:0] STAT_ABANDONED = 12'h110;
  localparam logic [11:0] STAT_FRAMING   = 12'h114;
  localparam logic [11:0] STAT_OMITTED   = 12'h118;
  localparam logic [11:0] STAT_PULSE     = 12'h11C;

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
  logic          ahb_hready    = 1'b1;
  logic [31:0]   ahb_hwdata    = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings, clocks and messages
  // ==========================================================================

  string  case_path   = "tests/cases/record_loss.txt";
  real    period_ns   = 7.69;
  int     cycle_limit = CYCLE_LIMIT;
  bit     finished    = 1'b0;
  int     errors      = 0;
  string  first_error = "";
  longint cycles      = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_MESSAGES)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    forever #(period_ns / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #3.7;
    forever #10.0 clk_ahb = ~clk_ahb;
  end

  // Both resets fall before the first clock edge, so that a two-state
  // simulator also sees the edge that the asynchronous resets act on.
  initial begin
    #0.5;
    rst_pix_n = 1'b0;
    rst_ahb_n = 1'b0;
  end

  // Watchdog
  always @(posedge clk_pix) begin
    cycles++;
    if (cycles == cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Case file
  // ==========================================================================

  int src_seed [int];
  int src_base [int];
  int src_mask [int];
  int pixel_override [int];

  int    frame_count = 0;
  int    fr_number    [int];
  int    fr_pulse     [int];
  int    fr_threshold [int];
  int    fr_source    [int];
  string fr_pattern   [int];
  int    fr_first     [int];
  int    fr_records   [int];
  int    fr_starts    [int];
  int    fr_trailers  [int];
  int    fr_received  [int];
  int    fr_unexpected [int];
  bit    fr_judged    [int];
  logic [31:0] exp_entry [int];
  logic [31:0] obs_entry [int];

  int rec_kind [$];
  int rec_row  [$];
  int rec_col  [$];
  int rec_len  [$];
  bit rec_delivered [$];
  int rec_index [int];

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

  // Text of a line after its first count words, without the line end
  function automatic string after_words(string line, int count);
    int i;
    int seen;
    i = 0;
    seen = 0;
    while (i < line.len() && seen < count) begin
      while (i < line.len() && line[i] != " ")
        i++;
      while (i < line.len() && line[i] == " ")
        i++;
      seen++;
    end
    line = line.substr(i, line.len() - 1);
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
      line = line.substr(0, line.len() - 2);
    return line;
  endfunction

  task automatic load_case(string path);
    int    fd;
    string line;
    string kind;
    int    a [14];
    int    frame;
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
        "", "#", "run": ;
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
                        frame, a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8], a[9], a[10], a[11]));
          if (a[0] != 0 || a[4] != ROWS || a[6] != 0 || a[7] != 0 || a[8] != 0 || a[9] != 0)
            fail($sformatf("case frame %0d is not a whole frame of one epoch without expected losses", frame));
          frame_count         = frame + 1;
          fr_number[frame]    = a[1];
          fr_pulse[frame]     = a[2];
          fr_threshold[frame] = a[3];
          fr_source[frame]    = a[11];
          fr_pattern[frame]   = $sformatf("frame %0d", a[1]);
          fr_first[frame]     = rec_kind.size();
          fr_records[frame]   = 0;
          fr_starts[frame]    = 0;
          fr_trailers[frame]  = 0;
          fr_received[frame]  = 0;
          fr_unexpected[frame] = 0;
          fr_judged[frame]    = 1'b0;
        end
        "pattern": begin
          void'($sscanf(line, "pattern %d", a[0]));
          fr_pattern[a[0]] = after_words(line, 2);
        end
        "record": begin
          void'($sscanf(line, "record %d %d %d %d", a[0], a[1], a[2], a[3]));
          rec_index[record_key(frame, a[1], a[2])] = rec_kind.size();
          rec_kind.push_back(a[0]);
          rec_row.push_back(a[1]);
          rec_col.push_back(a[2]);
          rec_len.push_back(a[3]);
          rec_delivered.push_back(1'b0);
          fr_records[frame]++;
        end
        "entries": begin
          void'($sscanf(line, "entries %d %h %h %h %h %h %h %h %h", a[0], e[0], e[1], e[2], e[3], e[4], e[5], e[6], e[7]));
          for (int k = 0; k < 8; k++)
            exp_entry[frame * 256 + a[0] + k] = e[k];
        end
        "do": commands.push_back(line);
        default: fail({"unknown case line ", line});
      endcase
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Lane monitor
  // ==========================================================================

  int          lane_frame    [LANES];
  int          lane_last_key [LANES];
  int          lane_position [LANES];
  int          lane_length   [LANES];
  logic [15:0] lane_words    [LANES][TRAILER_WORDS];
  int          idle_cycles = 0;

  function automatic void clear_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_frame[lane]    = -1;
      lane_last_key[lane] = -1;
      lane_position[lane] = 0;
      lane_length[lane]   = 0;
    end
  endfunction

  function automatic void frame_start(int lane);
    int frame;
    frame = -1;
    if (lane_words[lane][0] !== {2'b01, 12'h000, 2'(lane)})
      fail($sformatf("lane %0d: frame start word 0 is %h", lane, lane_words[lane][0]));
    for (int i = lane_frame[lane] + 1; i < frame_count; i++)
      if (frame < 0 && fr_number[i] == int'(lane_words[lane][3]))
        frame = i;
    lane_frame[lane]    = frame;
    lane_last_key[lane] = -1;
    if (frame < 0) begin
      fail($sformatf("lane %0d: frame start of frame %0d, which is not a later frame of the case",
                     lane, lane_words[lane][3]));
      return;
    end
    if (lane_words[lane][1] !== 16'(fr_pulse[frame]))
      fail($sformatf("lane %0d frame %0d: pulse ID %h, expected %h", lane, fr_number[frame],
                     lane_words[lane][1], 16'(fr_pulse[frame])));
    if (lane_words[lane][2] !== 16'(fr_threshold[frame]))
      fail($sformatf("lane %0d frame %0d: threshold %h, expected %h", lane, fr_number[frame],
                     lane_words[lane][2], 16'(fr_threshold[frame])));
    fr_starts[frame]++;
  endfunction

  function automatic void run_record(int lane);
    logic [31:0] header;
    int frame;
    int row;
    int col;
    int length;
    int index;
    header = {lane_words[lane][0], lane_words[lane][1]};
    frame  = lane_frame[lane];
    row    = header[29:22];
    col    = header[21:14];
    length = header[13:8];
    if (header[7:0] !== 8'(fr_number[frame]))
      fail($sformatf("lane %0d: record %h carries frame bits %h in frame %0d", lane, header, header[7:0],
                     fr_number[frame]));
    if (fr_trailers[frame] > 0)
      fail($sformatf("lane %0d: record %h after the trailer of frame %0d", lane, header, fr_number[frame]));
    if (row * 256 + col <= lane_last_key[lane])
      fail($sformatf("lane %0d: record %h out of row and column order", lane, header));
    lane_last_key[lane] = row * 256 + col;
    if (!rec_index.exists(record_key(frame, row, col))) begin
      fr_unexpected[frame]++;
      fail($sformatf("lane %0d frame %0d: unexpected record row %0d column %0d length %0d type %0d",
                     lane, fr_number[frame], row, col, length, header[31:30]));
      return;
    end
    index = rec_index[record_key(frame, row, col)];
    if (rec_delivered[index]) begin
      fail($sformatf("lane %0d frame %0d: record row %0d column %0d sent twice", lane, fr_number[frame], row, col));
      return;
    end
    rec_delivered[index] = 1'b1;
    fr_received[frame]++;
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
    fr_trailers[frame]++;
    for (int row = 0; row < ROWS; row++)
      obs_entry[frame * 256 + row] = {lane_words[lane][2 + 2 * row], lane_words[lane][3 + 2 * row]};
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
    if (lane_position[lane] == 2 && lane_words[lane][0][15:14] inside {2'b00, 2'b11}) begin
      lane_length[lane] = 2 + int'(word[13:8]);
      if (word[13:8] == 0 || word[13:8] > 32)
        fail($sformatf("lane %0d: record header %h%h with length %0d", lane, lane_words[lane][0], word, word[13:8]));
    end
    if (lane_position[lane] < lane_length[lane])
      return;
    lane_length[lane] = 0;
    if (lane_words[lane][0][15:14] == 2'b01)
      frame_start(lane);
    else if (lane_frame[lane] < 0)
      fail($sformatf("lane %0d: record %h%h before a frame start record", lane, lane_words[lane][0],
                     lane_words[lane][1]));
    else if (lane_words[lane][0][15:14] == 2'b10)
      trailer(lane);
    else
      run_record(lane);
  endfunction

  // The lanes are sampled in mid-cycle, where a word that is valid with its
  // lane ready is the one taken at the next rising edge.
  always @(negedge clk_pix) begin
    bit idle;
    #(SETTLE);
    if (!rst_pix_n) begin
      clear_lanes();
      idle_cycles = 0;
    end else begin
      idle = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(ln_valid[lane]))
          fail($sformatf("lane %0d: ln_valid unknown", lane));
        if (ln_valid[lane] === 1'b1 && ln_ready[lane])
          take_word(lane, ln_data[16 * lane +: 16]);
        if (ln_valid[lane] !== 1'b0 || lane_length[lane] != 0)
          idle = 1'b0;
      end
      idle_cycles = idle ? idle_cycles + 1 : 0;
    end
  end

  // ==========================================================================
  // Frame judgment
  // ==========================================================================

  string lost [$];
  int    dropped_last = 0;

  function automatic void judge_frame(int frame, int dropped);
    int          first;
    int          delivered;
    int          runs;
    int          words;
    int          missing;
    int          offset;
    int          row;
    int          index;
    logic [31:0] entry;

    fr_judged[frame] = 1'b1;
    first = fr_first[frame];
    $display("%s: records expected %0d, received %0d, dropped %0d", fr_pattern[frame], fr_records[frame],
             fr_received[frame], dropped);
    if (fr_starts[frame] != LANES)
      fail($sformatf("frame %0d: frame start records on %0d lanes", fr_number[frame], fr_starts[frame]));
    if (fr_trailers[frame] != 1)
      fail($sformatf("frame %0d: %0d trailers", fr_number[frame], fr_trailers[frame]));

    // lost records
    for (int i = first; i < first + fr_records[frame]; i++)
      if (!rec_delivered[i]) begin
        lost.push_back($sformatf("%s row %0d column %0d length %0d", fr_pattern[frame], rec_row[i], rec_col[i],
                                 rec_len[i]));
        $display("  lost record: row %0d column %0d length %0d type %0d", rec_row[i], rec_col[i], rec_len[i],
                 rec_kind[i]);
      end
    if (fr_trailers[frame] != 1)
      return;

    // The entries must describe what reached the lanes, and match the
    // case's entries when every record arrived.
    index  = first;
    offset = 0;
    for (row = 0; row < ROWS; row++) begin
      delivered = 0;
      runs      = 0;
      words     = 0;
      missing   = 0;
      while (index < first + fr_records[frame] && rec_row[index] == row) begin
        if (rec_delivered[index]) begin
          delivered++;
          runs  += rec_kind[index] == 0;
          words += 2 + rec_len[index];
        end else
          missing++;
        index++;
      end
      entry = {16'(offset), missing > 0, 7'(delivered), 1'b0, 7'(runs)};
      offset += words;
      if (obs_entry[frame * 256 + row] !== entry)
        fail($sformatf("frame %0d: entry of row %0d is %h, expected %h from the records received",
                       fr_number[frame], row, obs_entry[frame * 256 + row], entry));
      else if (missing == 0 && fr_received[frame] == fr_records[frame] && entry !== exp_entry[frame * 256 + row])
        fail($sformatf("frame %0d: entry of row %0d is %h, the case gives %h", fr_number[frame], row, entry,
                       exp_entry[frame * 256 + row]));
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive_word(bit sof, bit sor, logic [15:0] pulse, logic [127:0] data);
    px_valid    = 1'b1;
    px_sof      = sof;
    px_sor      = sor;
    px_pulse_id = pulse;
    px_data     = data;
    @(negedge clk_pix);
  endtask

  function automatic void stop_words();
    px_valid    = 1'b0;
    px_sof      = 1'b0;
    px_sor      = 1'b0;
    px_pulse_id = '0;
    px_data     = '0;
  endfunction

  task automatic send_rows(int source, int pulse, int first, int last);
    @(negedge clk_pix);
    for (int row = first; row < last; row++)
      for (int word = 0; word < WORDS; word++)
        drive_word(row == 0 && word == 0, word == 0, 16'(pulse), pixel_word(source, row, word));
    stop_words();
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    @(negedge clk_ahb);
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(negedge clk_ahb);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge clk_ahb);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    @(negedge clk_ahb);
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge clk_ahb);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    #(SETTLE);
    data = ahb_hrdata;
  endtask

  task automatic drain();
    int waited;
    @(negedge clk_pix);
    waited = 0;
    idle_cycles = 0;
    while (idle_cycles < DRAIN_CYCLES && waited < DRAIN_LIMIT) begin
      @(negedge clk_pix);
      waited++;
    end
    if (waited >= DRAIN_LIMIT)
      fail("lanes did not drain");
  endtask

  // The status of the last frame is polled through STAT_FRAMES, because its
  // exchange completes some fabric cycles after the lanes went idle.
  task automatic check_status(string command);
    int          frames;
    string       volume;
    int          volume_value;
    logic [15:0] threshold;
    int          framing;
    logic [15:0] pulse;
    logic [31:0] value;
    logic [31:0] dropped;
    int          polls;

    void'($sscanf(command, "do status frames %d volume %s threshold %h framing %d pulse %h",
                  frames, volume, threshold, framing, pulse));
    polls = 0;
    ahb_read(STAT_FRAMES, value);
    while (value !== 32'(frames) && polls < POLL_LIMIT) begin
      ahb_read(STAT_FRAMES, value);
      polls++;
    end
    if (value !== 32'(frames))
      fail($sformatf("STAT_FRAMES %0d, expected %0d", value, frames));
    ahb_read(STAT_VOLUME, value);
    if (volume != "-") begin
      void'($sscanf(volume, "%d", volume_value));
      if (value !== 32'(volume_value))
        fail($sformatf("STAT_VOLUME %0d, expected %0d", value, volume_value));
    end
    ahb_read(STAT_THRESHOLD, value);
    if (value !== {16'h0, threshold})
      fail($sformatf("STAT_THRESHOLD %h, expected %h", value, threshold));
    ahb_read(STAT_FRAMING, value);
    if (value !== 32'(framing))
      fail($sformatf("STAT_FRAMING %0d, expected %0d", value, framing));
    ahb_read(STAT_PULSE, value);
    if (value !== {16'h0, pulse})
      fail($sformatf("STAT_PULSE %h, expected %h", value, {16'h0, pulse}));
    ahb_read(STAT_ABANDONED, value);
    if (value !== 32'd0)
      fail($sformatf("STAT_ABANDONED %0d, expected 0", value));
    ahb_read(STAT_OMITTED, value);
    if (value !== 32'd0)
      fail($sformatf("STAT_OMITTED %0d, expected 0", value));
    ahb_read(STAT_DROPPED, dropped);
    if ($isunknown(dropped)) begin
      fail("STAT_DROPPED unknown");
      dropped = '0;
    end

    for (int frame = 0; frame < frame_count; frame++)
      if (!fr_judged[frame] && frame < frames)
        judge_frame(frame, int'(dropped) - dropped_last);
    dropped_last = int'(dropped);
  endtask

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  task automatic run_command(string command);
    string       op;
    int          a [6];
    logic [31:0] data;

    void'($sscanf(command, "do %s", op));
    case (op)
      "reset": begin
        @(negedge clk_pix);
        stop_words();
        rst_pix_n = 1'b0;
        rst_ahb_n = 1'b0;
        clear_lanes();
        repeat (10)
          @(negedge clk_pix);
        @(negedge clk_ahb);
        rst_ahb_n = 1'b1;
      end
      "release": begin
        @(negedge clk_pix);
        rst_pix_n = 1'b1;
      end
      "write": begin
        void'($sscanf(command, "do write %h %h", a[0], data));
        ahb_write(12'(a[0]), data);
      end
      "idle": begin
        void'($sscanf(command, "do idle %d", a[0]));
        @(negedge clk_pix);
        stop_words();
        repeat (a[0])
          @(negedge clk_pix);
      end
      "rows": begin
        void'($sscanf(command, "do rows %d %d %d %d %d %d", a[0], a[1], a[2], a[3], a[4], a[5]));
        if (a[4] != 0 || a[5] != 1)
          fail({"rows with gaps or without px_sor at the frame start: ", command});
        send_rows(a[0], a[1], a[2], a[3]);
      end
      "drain": drain();
      "status": check_status(command);
      "end": finish_run();
      default: fail({"unknown command ", command});
    endcase
  endtask

  task automatic finish_run();
    string names;
    string others;
    if (finished)
      return;
    finished = 1'b1;
    for (int frame = 0; frame < frame_count; frame++)
      if (!fr_judged[frame])
        fail($sformatf("frame %0d was never judged", fr_number[frame]));
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0 && lost.size() == 0 && dropped_last == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    if (lost.size() > 0 || dropped_last != 0) begin
      names = "none missing at the lanes";
      foreach (lost[i])
        names = i == 0 ? lost[i] : {names, ", ", lost[i]};
      if (dropped_last != lost.size())
        fail($sformatf("STAT_DROPPED %0d, records missing at the lanes %0d", dropped_last, lost.size()));
      others = errors == 0 ? "" : $sformatf(", %0d other errors, first: %s", errors, first_error);
      $error("records dropped");
      $display("BENCH FAIL records dropped: %s (STAT_DROPPED %0d%s)", names, dropped_last, others);
    end else begin
      $error("testbench failed");
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  initial begin
    clear_lanes();
    #1;
    load_case(case_path);
    foreach (commands[i])
      run_command(commands[i]);
    finish_run();
  end

endmodule
