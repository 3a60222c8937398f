// ============================================================================
// review_harness.svh
// Drivers, monitor and frame model for fault testbenches
// ============================================================================

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  localparam realtime PIX_HALF = 4.165ns;
  localparam realtime AHB_HALF = 10ns;

  logic         clk_pix = 1'b0;
  logic         clk_ahb = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         rst_ahb_n = 1'b1;

  logic         px_valid = 1'b0;
  logic         px_sof = 1'b0;
  logic         px_sor = 1'b0;
  logic [15:0]  px_pulse_id = 16'd0;
  logic [127:0] px_data = '0;
  logic         pt_valid = 1'b0;
  logic [15:0]  pt_pulse_id = 16'd0;

  wire  [63:0]  ln_data;
  wire  [3:0]   ln_valid;
  logic [3:0]   ln_ready = 4'hF;

  logic [95:0]  trim_in = '0;
  wire  [95:0]  trim_out;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  // The fabric clock starts 3.1 ns late, so the two clocks never share an edge.
  initial #3.1ns forever #AHB_HALF clk_ahb = ~clk_ahb;
  always #PIX_HALF clk_pix = ~clk_pix;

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
  // Cycle counter and failure report
  // ==========================================================================

  int unsigned pix_cycle = 0;

  always @(posedge clk_pix) pix_cycle <= pix_cycle + 1;

  task automatic fail(input string what);
    $display("FAIL: %s (pixel cycle %0d, time %0t)", what, pix_cycle, $time);
    $fatal(1, "testbench failed");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The fabric reset is released first, so registers can be written while
  // the pixel domain is still in reset.
  task automatic reset_both();
    #1ns;
    rst_pix_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (4) @(posedge clk_ahb);
    #1ns rst_ahb_n = 1'b1;
  endtask

  task automatic release_pix();
    @(posedge clk_pix);
    #1ns rst_pix_n = 1'b1;
  endtask

  // ==========================================================================
  // AHB-Lite master, single transfers
  // ==========================================================================

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge clk_ahb);
    data = ahb_hrdata;
  endtask

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  // Each testbench supplies pixel_value(frame, row, column).

  task automatic idle_pixel();
    px_valid = 1'b0;
    px_sof   = 1'b0;
    px_sor   = 1'b0;
  endtask

  task automatic send_word(input int frame, input int row, input int word, input logic [15:0] pulse_id);
    @(posedge clk_pix);
    #1ns;
    px_valid    = 1'b1;
    px_sof      = (row == 0) && (word == 0);
    px_sor      = (word == 0);
    px_pulse_id = pulse_id;
    for (int k = 0; k < 8; k++) px_data[16*k +: 16] = pixel_value(frame, row, 8 * word + k);
  endtask

  // Rows back to back
  task automatic send_rows(input int frame, input int first_row, input int last_row, input logic [15:0] pulse_id);
    for (int r = first_row; r <= last_row; r++) begin
      for (int w = 0; w < 24; w++) send_word(frame, r, w, pulse_id);
    end
  endtask

  task automatic send_frame(input int frame, input logic [15:0] pulse_id);
    send_rows(frame, 0, 191, pulse_id);
  endtask

  // ==========================================================================
  // Lane monitor
  // ==========================================================================

  // Words and pixel cycles per lane
  int unsigned lane_words [4][$];
  int unsigned lane_cycles [4][$];

  always @(posedge clk_pix) begin
    if (rst_pix_n) begin
      for (int k = 0; k < 4; k++) begin
        if (ln_valid[k] && ln_ready[k]) begin
          lane_words[k].push_back(ln_data[16*k +: 16]);
          lane_cycles[k].push_back(pix_cycle);
        end
      end
    end
  end

  // Record length
  function automatic int record_words(input logic [15:0] first, input logic [15:0] second);
    case (first[15:14])
      2'b01:   return 4;
      2'b10:   return 386;
      default: return 2 + int'(second[13:8]);
    endcase
  endfunction

  // Frame start record index, or -1
  function automatic int find_frame_start(input int lane, input logic [15:0] frame);
    int i;
    i = 0;
    while (i + 1 < lane_words[lane].size()) begin
      int length;
      length = record_words(lane_words[lane][i], lane_words[lane][i+1]);
      if (lane_words[lane][i][15:14] == 2'b01 && i + 3 < lane_words[lane].size()
          && lane_words[lane][i+3] == frame) return i;
      i = i + length;
    end
    return -1;
  endfunction

  // Frame start threshold, or -1
  function automatic int start_threshold(input int lane, input logic [15:0] frame);
    int i;
    i = find_frame_start(lane, frame);
    return (i < 0) ? -1 : int'(lane_words[lane][i+2]);
  endfunction

  task automatic idle_cycles(input int count);
    @(posedge clk_pix);
    #1ns idle_pixel();
    repeat (count - 1) @(posedge clk_pix);
  endtask

  // ==========================================================================
  // Reference model of one frame's records and trailer
  // ==========================================================================

  // A rows_valid below 192 marks an aborted frame. Its entries from row
  // rows_valid-1 on are invalid, but the records of that row stay listed,
  // because a leading part of them can still be sent.
  typedef logic [15:0] word_list_t [$];

  word_list_t  model_records [$];
  logic [31:0] model_entries [192];

  task automatic build_model(input int frame, input logic [15:0] threshold,
                             input logic [15:0] offsets [24], input int rows_valid);
    bit hit [192][192];
    bit keep [192][192];
    int offset;
    offset = 0;
    model_records.delete();
    for (int r = 0; r < 192; r++) begin
      for (int c = 0; c < 192; c++) begin
        logic [15:0] value;
        value     = pixel_value(frame, r, c);
        hit[r][c] = $signed({{2{value[15]}}, value})
                    > $signed({{2{threshold[15]}}, threshold}) + $signed({{2{offsets[c / 8][15]}}, offsets[c / 8]});
      end
    end
    for (int r = 0; r < 192; r++) begin
      for (int c = 0; c < 192; c++) begin
        keep[r][c] = 1'b0;
        for (int dr = -1; dr <= 1; dr++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            if (r + dr >= 0 && r + dr < 192 && c + dc >= 0 && c + dc < 192 && hit[r + dr][c + dc]) keep[r][c] = 1'b1;
          end
        end
      end
    end
    for (int r = 0; r < 192; r++) begin
      int records;
      int runs;
      int words;
      int c;
      records = 0;
      runs    = 0;
      words   = 0;
      c       = 0;
      while (c < 192) begin
        if (!keep[r][c]) begin
          c++;
        end else begin
          int start;
          int length;
          start = c;
          while (c < 192 && keep[r][c]) c++;
          length = c - start;
          for (int first = start; first < start + length; first += 32) begin
            word_list_t  record;
            int          values;
            logic [31:0] header;
            values = (start + length - first > 32) ? 32 : start + length - first;
            header = {(first == start) ? 2'b00 : 2'b11, 8'(r), 8'(first), 6'(values), 8'(frame)};
            record.push_back(header[31:16]);
            record.push_back(header[15:0]);
            for (int v = 0; v < values; v++) record.push_back(pixel_value(frame, r, first + v));
            if (r < rows_valid || rows_valid == 192) model_records.push_back(record);
            records++;
            if (first == start) runs++;
            words += 2 + values;
          end
        end
      end
      model_entries[r] = (r < rows_valid - 1 || rows_valid == 192)
                         ? {16'(offset), 1'b0, 7'(records), 1'b0, 7'(runs)} : 32'hFFFF_FFFF;
      offset += words;
    end
  endtask

  // ==========================================================================
  // Lane record parser
  // ==========================================================================

  typedef struct {
    int          lane;
    int          kind;
    logic [15:0] frame;
    int          first_index;
    int          cycle;
    word_list_t  words;
  } record_t;

  localparam int KIND_RUN     = 0;
  localparam int KIND_START   = 1;
  localparam int KIND_TRAILER = 2;

  record_t lane_records [4][$];

  // Returns 0 when a lane ends inside a record.
  function automatic bit parse_lanes();
    for (int k = 0; k < 4; k++) begin
      int i;
      lane_records[k].delete();
      i = 0;
      while (i < lane_words[k].size()) begin
        record_t rec;
        int      length;
        if (i + 1 >= lane_words[k].size()) return 1'b0;
        length = record_words(lane_words[k][i], lane_words[k][i+1]);
        if (i + length > lane_words[k].size()) return 1'b0;
        rec.lane        = k;
        rec.first_index = i;
        rec.cycle       = lane_cycles[k][i];
        rec.words.delete();
        for (int j = 0; j < length; j++) rec.words.push_back(lane_words[k][i+j]);
        case (lane_words[k][i][15:14])
          2'b01: begin
            rec.kind  = KIND_START;
            rec.frame = lane_words[k][i+3];
          end
          2'b10: begin
            rec.kind  = KIND_TRAILER;
            rec.frame = lane_words[k][i+1];
          end
          default: begin
            rec.kind  = KIND_RUN;
            rec.frame = {8'h00, lane_words[k][i+1][7:0]};
          end
        endcase
        lane_records[k].push_back(rec);
        i += length;
      end
    end
    return 1'b1;
  endfunction

  function automatic string words_text(input word_list_t words, input int count);
    string text;
    text = "";
    for (int j = 0; j < words.size() && j < count; j++) text = {text, $sformatf(" %04h", words[j])};
    return text;
  endfunction

  // ==========================================================================
  // Frame check against the model
  // ==========================================================================

  function automatic int record_key(input record_t rec);
    return {rec.words[0][13:6], rec.words[0][5:0], rec.words[1][15:14]};
  endfunction

  // Frame start on every lane, runs in order, one trailer last
  task automatic check_frame(input int frame, input logic [15:0] threshold,
                             input logic [15:0] offsets [24], input int rows_valid);
    record_t runs [$];
    record_t trailers [$];
    build_model(frame, threshold, offsets, rows_valid);
    if (!parse_lanes()) fail("a lane ends inside a record");
    for (int k = 0; k < 4; k++) begin
      int  start;
      int  last_key;
      bit  seen_trailer;
      start = -1;
      for (int i = 0; i < lane_records[k].size(); i++) begin
        if (lane_records[k][i].kind == KIND_START && lane_records[k][i].frame == 16'(frame)) start = i;
      end
      if (start < 0) fail($sformatf("lane %0d has no frame start record of frame %0d", k, frame));
      if (lane_records[k][start].words[2] != threshold) begin
        fail($sformatf("lane %0d frame %0d start record threshold: expected 0x%04h, observed 0x%04h",
                       k, frame, threshold, lane_records[k][start].words[2]));
      end
      last_key     = -1;
      seen_trailer = 1'b0;
      for (int i = start + 1; i < lane_records[k].size() && lane_records[k][i].kind != KIND_START; i++) begin
        record_t rec;
        rec = lane_records[k][i];
        if (seen_trailer) fail($sformatf("lane %0d carries a record after the trailer of frame %0d", k, frame));
        if (rec.kind == KIND_TRAILER) begin
          if (rec.frame != 16'(frame)) fail($sformatf("lane %0d trailer of frame %0d inside frame %0d", k, rec.frame, frame));
          trailers.push_back(rec);
          seen_trailer = 1'b1;
        end else begin
          if (rec.frame[7:0] != 8'(frame)) fail($sformatf("lane %0d run record of frame %0d inside frame %0d", k, rec.frame, frame));
          if (record_key(rec) <= last_key) fail($sformatf("lane %0d frame %0d runs out of row and column order", k, frame));
          last_key = record_key(rec);
          runs.push_back(rec);
        end
      end
    end
    runs.sort() with (record_key(item));
    if (runs.size() != model_records.size()) begin
      fail($sformatf("frame %0d: expected %0d run records, observed %0d", frame, model_records.size(), runs.size()));
    end
    foreach (runs[i]) begin
      if (runs[i].words != model_records[i]) begin
        fail($sformatf("frame %0d run record %0d: expected%s, observed%s", frame, i,
                       words_text(model_records[i], 6), words_text(runs[i].words, 6)));
      end
    end
    if (trailers.size() != 1) fail($sformatf("frame %0d: expected one trailer, observed %0d", frame, trailers.size()));
    for (int r = 0; r < 192; r++) begin
      logic [31:0] entry;
      entry = {trailers[0].words[2 + 2*r], trailers[0].words[3 + 2*r]};
      if (entry != model_entries[r]) begin
        fail($sformatf("frame %0d trailer entry %0d (lane %0d): expected 0x%08h, observed 0x%08h",
                       frame, r, trailers[0].lane, model_entries[r], entry));
      end
    end
    $display("frame %0d checked: %0d run records, trailer on lane %0d", frame, runs.size(), trailers[0].lane);
  endtask
