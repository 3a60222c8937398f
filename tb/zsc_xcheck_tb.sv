// ============================================================================
// zsc_xcheck_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

module zsc_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PIX_HALF      = 4.165;
  localparam real AHB_HALF      = 10.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  PIX_CYCLES    = 800;
  localparam int  WORDS         = 24;
  localparam int  FIRST_ROWS    = 12;
  localparam int  SECOND_ROWS   = 4;
  localparam int  MAX_MESSAGES  = 10;

  // ==========================================================================
  // Ports and block
  // ==========================================================================

  logic          clk_pix       = 1'b0;
  logic          rst_pix_n;
  logic          clk_ahb       = 1'b0;
  logic          rst_ahb_n;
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

  zsc dut (.*);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial forever #PIX_HALF clk_pix = ~clk_pix;
  initial forever #AHB_HALF clk_ahb = ~clk_ahb;

  // Both resets fall at time 0 from x, which gives the asynchronous reset
  // its edge before the first clock. They are released just after a rising
  // edge of their own clock, as the chip's reset controller does.
  initial begin
    rst_pix_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_pix);
    #0.5 rst_pix_n = 1'b1;
  end

  initial begin
    rst_ahb_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_ahb);
    #0.5 rst_ahb_n = 1'b1;
  end

  // ==========================================================================
  // Pixel, pulse, lane and trim stimulus
  // ==========================================================================

  int pix_cycle = 0;

  always @(posedge clk_pix) if (rst_pix_n) pix_cycle <= pix_cycle + 1;

  function automatic logic [127:0] pixel_word(int row, int word);
    logic [127:0] data;
    for (int k = 0; k < 8; k++)
      data[16*k +: 16] = ((row + word + k) % 7 == 0) ? 16'h0800 : 16'h0010;
    return data;
  endfunction

  task automatic send_rows(int rows, logic [15:0] pulse);
    for (int row = 0; row < rows; row++)
      for (int word = 0; word < WORDS; word++) begin
        @(negedge clk_pix);
        px_valid    = 1'b1;
        px_sof      = row == 0 && word == 0;
        px_sor      = word == 0;
        px_pulse_id = pulse;
        px_data     = pixel_word(row, word);
      end
  endtask

  // The second frame aborts the first one, so a trailer is dealt too.
  initial begin
    wait (rst_pix_n);
    send_rows(FIRST_ROWS, 16'h1234);
    send_rows(SECOND_ROWS, 16'h1235);
    @(negedge clk_pix);
    px_valid = 1'b0;
    px_sof   = 1'b0;
    px_sor   = 1'b0;
  end

  always @(negedge clk_pix) begin
    for (int lane = 0; lane < 4; lane++)
      ln_ready[lane] <= (pix_cycle % 11) != lane * 2;
    pt_valid    <= (pix_cycle % 97) == 5;
    pt_pulse_id <= 16'(pix_cycle);
    trim_in     <= {3{32'(pix_cycle) ^ 32'hA5C3_0F96}};
  end

  // ==========================================================================
  // AHB traffic
  // ==========================================================================

  typedef struct {
    logic        active;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  // ID, CTRL, THR_GLOBAL written and read back, a status register, an
  // unmapped address and an idle cycle
  transfer_t transfers [8] = '{
    '{1'b1, 1'b0, 12'h000, 32'h0},
    '{1'b1, 1'b0, 12'h004, 32'h0},
    '{1'b1, 1'b1, 12'h008, 32'h0000_0180},
    '{1'b1, 1'b0, 12'h008, 32'h0},
    '{1'b0, 1'b0, 12'h000, 32'h0},
    '{1'b1, 1'b0, 12'h100, 32'h0},
    '{1'b1, 1'b0, 12'h030, 32'h0},
    '{1'b1, 1'b0, 12'h114, 32'h0}
  };

  transfer_t data_phase = '{1'b0, 1'b0, 12'h000, 32'h0};
  bit        read_done  = 1'b0;

  initial begin
    wait (rst_ahb_n);
    forever
      foreach (transfers[i]) begin
        @(negedge clk_ahb);
        ahb_hwdata = data_phase.data;
        ahb_hsel   = transfers[i].active;
        ahb_htrans = transfers[i].active ? 2'b10 : 2'b00;
        ahb_hwrite = transfers[i].write;
        ahb_haddr  = transfers[i].address;
        @(posedge clk_ahb);
        data_phase = transfers[i];
        if (transfers[i].active && !transfers[i].write) read_done = 1'b1;
      end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge, half a cycle after the block's
  // registers have moved, which keeps the check clear of the gated clocks'
  // extra delta cycles in the netlist.
  int errors       = 0;
  int pix_checked  = 0;
  int ahb_checked  = 0;
  int lane_words   = 0;

  always @(posedge clk_pix) lane_words += $countones(ln_valid & ln_ready);

  function automatic void report_unknown(string name, string value, int cycle);
    errors++;
    if (errors <= MAX_MESSAGES)
      $error("%s is unknown (%s) in cycle %0d after reset", name, value, cycle);
  endfunction

  always @(negedge clk_pix) if (rst_pix_n) begin
    pix_checked++;
    if ($isunknown(ln_valid)) report_unknown("ln_valid", $sformatf("%b", ln_valid), pix_cycle);
    if (pix_cycle >= 2 && $isunknown(trim_out)) report_unknown("trim_out", $sformatf("%h", trim_out), pix_cycle);
  end

  int ahb_cycle = 0;

  always @(negedge clk_ahb) if (rst_ahb_n) begin
    ahb_cycle++;
    ahb_checked++;
    if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), ahb_cycle);
    if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp), ahb_cycle);
    if (read_done && $isunknown(ahb_hrdata)) report_unknown("ahb_hrdata", $sformatf("%h", ahb_hrdata), ahb_cycle);
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (rst_pix_n);
    repeat (PIX_CYCLES) @(posedge clk_pix);
    $display("checked %0d pixel cycles and %0d fabric cycles, %0d lane words, %0d unknown values",
             pix_checked, ahb_checked, lane_words, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
