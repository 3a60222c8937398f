// ============================================================================
// zsc_packer_tb.sv
// Lane throughput of the packer at one FIFO depth
// ============================================================================

module zsc_packer_tb #(
  parameter int LANE_FIFO_DEPTH = 16
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int    LANES        = 4;
  localparam int    FRAMES       = 2;
  localparam int    WINDOW_START = 2000;
  localparam int    WINDOW_END   = 9000;
  localparam real   MIN_RATE     = 0.99;
  localparam real   PIX_HALF     = 4.165;

  logic          clk_pix   = 1'b0;
  logic          rst_pix_n = 1'b1;
  logic          clk_ahb   = 1'b0;
  logic          rst_ahb_n = 1'b1;
  logic          px_valid  = 1'b0;
  logic          px_sof    = 1'b0;
  logic          px_sor    = 1'b0;
  logic [127:0]  px_data   = '0;
  logic [63:0]   ln_data;
  logic [3:0]    ln_valid;
  logic [95:0]   trim_out;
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
    .px_pulse_id   (16'h0001),
    .px_data       (px_data),
    .pt_valid      (1'b0),
    .pt_pulse_id   (16'h0000),
    .ln_data       (ln_data),
    .ln_valid      (ln_valid),
    .ln_ready      (4'hF),
    .trim_in       (96'h0),
    .trim_out      (trim_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'h0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // The block has no depth parameter of its own, so the unit's is set here.
  defparam dut.u_packer.LANE_FIFO_DEPTH = LANE_FIFO_DEPTH;

  always #(PIX_HALF) clk_pix = ~clk_pix;
  always #10.0 clk_ahb = ~clk_ahb;

  // ==========================================================================
  // Transfer counts
  // ==========================================================================

  int cycle = 0;
  int sent [LANES];
  bit counting = 1'b0;

  always @(negedge clk_pix) begin
    #0.1;
    cycle++;
    counting = cycle >= WINDOW_START && cycle < WINDOW_END;
    for (int lane = 0; lane < LANES; lane++)
      if (counting && ln_valid[lane] === 1'b1)
        sent[lane]++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // hits on every third row and column keep every pixel of the frame
  function automatic logic [127:0] row_word(int row, int word);
    logic [127:0] data;
    for (int k = 0; k < 8; k++)
      data[16 * k +: 16] = (row % 3 == 1 || row == 191) && (8 * word + k) % 3 == 1 ? 16'd3000 : 16'hFF00;
    return data;
  endfunction

  initial begin
    real rate;
    bit  pass;
    for (int lane = 0; lane < LANES; lane++)
      sent[lane] = 0;
    #0.5;
    rst_pix_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (10)
      @(negedge clk_pix);
    rst_ahb_n = 1'b1;
    rst_pix_n = 1'b1;
    cycle = 0;
    for (int frame = 0; frame < FRAMES; frame++)
      for (int row = 0; row < 192; row++)
        for (int word = 0; word < 24; word++) begin
          px_valid = 1'b1;
          px_sof   = row == 0 && word == 0;
          px_sor   = word == 0;
          px_data  = row_word(row, word);
          @(negedge clk_pix);
        end
    px_valid = 1'b0;
    wait (cycle >= WINDOW_END);

    pass = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      rate = real'(sent[lane]) / real'(WINDOW_END - WINDOW_START);
      $display("FIGURE words_per_cycle_lane%0d_depth%0d %.4f", lane, LANE_FIFO_DEPTH, rate);
      if (rate < MIN_RATE)
        pass = 1'b0;
    end
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: a lane sent fewer than 0.99 words per cycle");
    $finish;
  end

endmodule
