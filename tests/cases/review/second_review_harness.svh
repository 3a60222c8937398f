// ============================================================================
// second_review_harness.svh
// Clocks, port drivers, AHB master and lane monitor
// ============================================================================

// ============================================================================
// Register map
// ============================================================================

localparam logic [11:0] A_CTRL        = 12'h004;
localparam logic [11:0] A_THR_GLOBAL  = 12'h008;
localparam logic [11:0] A_THR_STEP    = 12'h00C;
localparam logic [11:0] A_THR_MIN     = 12'h010;
localparam logic [11:0] A_THR_MAX     = 12'h014;
localparam logic [11:0] A_LINK_BUDGET = 12'h018;
localparam logic [11:0] A_LOW_WATER   = 12'h01C;
localparam logic [11:0] A_OFFSET      = 12'h040;
localparam logic [11:0] A_FRAMES      = 12'h100;
localparam logic [11:0] A_VOLUME      = 12'h104;
localparam logic [11:0] A_THRESHOLD   = 12'h108;
localparam logic [11:0] A_DROPPED     = 12'h10C;
localparam logic [11:0] A_ABANDONED   = 12'h110;
localparam logic [11:0] A_FRAMING     = 12'h114;
localparam logic [11:0] A_OMITTED     = 12'h118;
localparam logic [11:0] A_PULSE       = 12'h11C;
localparam logic [11:0] A_ANNOUNCED   = 12'h120;

// ============================================================================
// Ports
// ============================================================================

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
logic [63:0]  ln_data;
logic [3:0]   ln_valid;
logic [3:0]   ln_ready = 4'hF;
logic [95:0]  trim_in = '0;
logic [95:0]  trim_out;
logic         ahb_hsel = 1'b0;
logic [11:0]  ahb_haddr = '0;
logic [1:0]   ahb_htrans = 2'd0;
logic         ahb_hwrite = 1'b0;
logic [2:0]   ahb_hsize = 3'd2;
logic         ahb_hready = 1'b1;
logic [31:0]  ahb_hwdata = '0;
logic [31:0]  ahb_hrdata;
logic         ahb_hreadyout;
logic         ahb_hresp;
logic [7:0]   scan_out;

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

// ============================================================================
// Clocks
// ============================================================================

// Pixel rising edges fall on even picoseconds and every fabric edge on an
// odd one, so the two clocks never share an edge.
initial begin
  #2ns;
  forever begin
    clk_pix = 1'b1;
    #4.167ns;
    clk_pix = 1'b0;
    #4.167ns;
  end
end

initial begin
  #0.001ns;
  forever begin
    #10ns clk_ahb = ~clk_ahb;
  end
end

// ============================================================================
// Failure report
// ============================================================================

task automatic fail(input string message);
  $display("FAIL: %s", message);
  $fatal(1);
endtask

// ============================================================================
// Pixel stream
// ============================================================================

longint pix_cycle = 0;
int     px_row_now = -1;
logic [15:0] px_fill = 16'h0000;

always @(posedge clk_pix) pix_cycle <= pix_cycle + 1;

task automatic pix_wait(input int cycles);
  repeat (cycles) @(posedge clk_pix);
endtask

task automatic px_word(input logic sof, input logic sor, input logic [15:0] pulse,
                       input logic [127:0] data = '0);
  @(posedge clk_pix);
  #1ns;
  px_valid    = 1'b1;
  px_sof      = sof;
  px_sor      = sor;
  px_pulse_id = pulse;
  px_data     = data;
endtask

task automatic px_idle(input int cycles = 1);
  repeat (cycles) begin
    @(posedge clk_pix);
    #1ns;
    px_valid = 1'b0;
    px_sof   = 1'b0;
    px_sor   = 1'b0;
    px_data  = '0;
  end
endtask

// Rows 0 to rows-1 in full, then words more words of the next row. A frame
// of 192 rows and 0 words is complete. Every pixel of rows hit_first to
// hit_last is a hit. Other pixels take px_fill.
task automatic px_frame(input logic [15:0] pulse, input int rows = 192, input int words = 0,
                        input int hit_first = 999, input int hit_last = -1);
  for (int r = 0; r < rows; r++) begin
    px_row_now = r;
    for (int w = 0; w < 24; w++) begin
      px_word(r == 0 && w == 0, w == 0, pulse, (r >= hit_first && r <= hit_last) ? {8{16'h1000}} : {8{px_fill}});
    end
  end
  for (int w = 0; w < words; w++) begin
    px_word(rows == 0 && w == 0, w == 0, pulse);
  end
endtask

// ============================================================================
// AHB-Lite master
// ============================================================================

// Address phase in one cycle, data phase in the next, zero wait states.
task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
  @(posedge clk_ahb);
  #2ns;
  ahb_hsel   = 1'b1;
  ahb_haddr  = addr;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b1;
  ahb_hsize  = 3'd2;
  @(posedge clk_ahb);
  #2ns;
  ahb_hsel   = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
  ahb_hwdata = data;
  @(posedge clk_ahb);
  #2ns;
endtask

task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
  @(posedge clk_ahb);
  #2ns;
  ahb_hsel   = 1'b1;
  ahb_haddr  = addr;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b0;
  @(posedge clk_ahb);
  #2ns;
  ahb_hsel   = 1'b0;
  ahb_htrans = 2'b00;
  data       = ahb_hrdata;
endtask

task automatic ahb_idle(input int cycles);
  repeat (cycles) @(posedge clk_ahb);
  #2ns;
endtask

// ============================================================================
// Lane monitor
// ============================================================================

typedef struct {
  int          lane;
  logic [15:0] pulse;
  logic [15:0] threshold;
  logic [15:0] frame;
  longint      cycle;
} start_record_t;

start_record_t starts[$];
logic [15:0]   trailers[$];
int            trailer_valid_rows[$];
int            records_seen = 0;

for (genvar k = 0; k < 4; k++) begin : g_monitor
  int          remaining = 0;
  int          position  = 0;
  logic [1:0]  kind;
  logic [15:0] words [4];
  logic [15:0] entry_high;
  int          valid_rows;

  always @(posedge clk_pix) begin
    if (rst_pix_n && ln_valid[k] && ln_ready[k]) begin
      logic [15:0] word;
      word = ln_data[16*k +: 16];
      if (remaining == 0) begin
        kind     = word[15:14];
        position = 0;
        case (word[15:14])
          2'b01:   remaining = 4;
          2'b10:   remaining = 386;
          default: remaining = 2;
        endcase
      end
      if (position < 4) words[position] = word;
      if (kind == 2'b10 && position >= 2) begin
        if (position % 2 == 0) entry_high = word;
        else if ({entry_high, word} != 32'hFFFF_FFFF) valid_rows++;
      end
      if (position == 0) valid_rows = 0;
      if ((kind == 2'b00 || kind == 2'b11) && position == 1) begin
        remaining = 2 + int'(word[13:8]);
      end
      position = position + 1;
      if (position == remaining) begin
        if (kind == 2'b01) begin
          start_record_t s;
          s.lane      = k;
          s.pulse     = words[1];
          s.threshold = words[2];
          s.frame     = words[3];
          s.cycle     = pix_cycle;
          if (words[0] != {2'b01, 12'h000, 2'(k)}) begin
            $display("FAIL: lane %0d frame start word 0 is %h", k, words[0]);
            $fatal(1);
          end
          starts.push_back(s);
        end else if (kind == 2'b10) begin
          trailers.push_back(words[1]);
          trailer_valid_rows.push_back(valid_rows);
        end else begin
          records_seen++;
        end
        remaining = 0;
        position  = 0;
      end
    end
    if (!rst_pix_n) begin
      remaining = 0;
      position  = 0;
    end
  end
end

// Threshold sent in the frame start records of a frame, -1 when none
function automatic int threshold_of(input logic [15:0] frame);
  int result;
  result = -1;
  foreach (starts[i]) begin
    if (starts[i].frame == frame) begin
      if (result != -1 && result != int'(starts[i].threshold)) begin
        $display("FAIL: frame %0d has two thresholds %h and %h", frame, result, starts[i].threshold);
        $fatal(1);
      end
      result = int'(starts[i].threshold);
    end
  end
  return result;
endfunction

function automatic int start_count(input logic [15:0] frame);
  int result;
  result = 0;
  foreach (starts[i]) if (starts[i].frame == frame) result++;
  return result;
endfunction

// Valid entries in the trailer of a frame, -1 when none was sent
function automatic int valid_rows_of(input logic [15:0] frame);
  int result;
  result = -1;
  foreach (trailers[i]) if (trailers[i] == frame) result = trailer_valid_rows[i];
  return result;
endfunction

function automatic int trailer_count(input logic [15:0] frame);
  int result;
  result = 0;
  foreach (trailers[i]) if (trailers[i] == frame) result++;
  return result;
endfunction

// ============================================================================
// Reset
// ============================================================================

task automatic reset_both();
  rst_pix_n = 1'b0;
  rst_ahb_n = 1'b0;
  repeat (4) @(posedge clk_ahb);
  @(posedge clk_ahb);
  #1ns;
  rst_ahb_n = 1'b1;
  @(posedge clk_pix);
  #1ns;
  rst_pix_n = 1'b1;
endtask
