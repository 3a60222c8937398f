// ============================================================================
// zsc_config_cdc_tb.sv
// Fabric reset against a waiting configuration request
// ============================================================================

module zsc_config_cdc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PIX_PERIOD = 8.33;
  localparam real AHB_PERIOD = 20.0;
  localparam real EARLY      = 0.2;
  localparam real LATE       = 0.1;
  localparam int  WAIT_LIMIT = 100;
  localparam int  CASES      = 6;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic         clk_ahb         = 1'b0;
  logic         rst_ahb_n       = 1'b0;
  logic         clk_pix         = 1'b0;
  logic         rst_pix_n       = 1'b0;
  logic         frame_input_end = 1'b0;
  logic         status_load;

  logic         cfg_loop_en;
  logic [15:0]  cfg_thr_global;
  logic [15:0]  cfg_thr_step;
  logic [15:0]  cfg_thr_min;
  logic [15:0]  cfg_thr_max;
  logic [15:0]  cfg_link_budget;
  logic [15:0]  cfg_low_water;
  logic [383:0] cfg_region_offset;

  logic         pix_loop_en;
  logic [15:0]  pix_thr_global;
  logic [15:0]  pix_thr_step;
  logic [15:0]  pix_thr_min;
  logic [15:0]  pix_thr_max;
  logic [15:0]  pix_link_budget;
  logic [15:0]  pix_low_water;
  logic [383:0] pix_region_offset;

  zsc_config_cdc dut (
    .clk_ahb           (clk_ahb),
    .rst_ahb_n         (rst_ahb_n),
    .clk_pix           (clk_pix),
    .rst_pix_n         (rst_pix_n),
    .scan_en           (1'b0),
    .cfg_loop_en       (cfg_loop_en),
    .cfg_thr_global    (cfg_thr_global),
    .cfg_thr_step      (cfg_thr_step),
    .cfg_thr_min       (cfg_thr_min),
    .cfg_thr_max       (cfg_thr_max),
    .cfg_link_budget   (cfg_link_budget),
    .cfg_low_water     (cfg_low_water),
    .cfg_region_offset (cfg_region_offset),
    .status_load       (status_load),
    .frame_input_end   (frame_input_end),
    .frame_dealt       (1'b0),
    .frame_skipped     (1'b0),
    .frame_lost        (1'b0),
    .stat_frames       (16'd0),
    .stat_volume       (17'd0),
    .stat_threshold    (16'd0),
    .stat_dropped      (16'd0),
    .stat_abandoned    (16'd0),
    .stat_framing      (16'd0),
    .stat_omitted      (16'd0),
    .stat_pulse        (32'd0),
    .stat_announced    (16'd0),
    .pix_loop_en       (pix_loop_en),
    .pix_thr_global    (pix_thr_global),
    .pix_thr_step      (pix_thr_step),
    .pix_thr_min       (pix_thr_min),
    .pix_thr_max       (pix_thr_max),
    .pix_link_budget   (pix_link_budget),
    .pix_low_water     (pix_low_water),
    .pix_region_offset (pix_region_offset),
    .bank_frames       (),
    .bank_volume       (),
    .bank_threshold    (),
    .bank_dropped      (),
    .bank_abandoned    (),
    .bank_framing      (),
    .bank_omitted      (),
    .bank_pulse        (),
    .bank_announced    ()
  );

  // ==========================================================================
  // Clocks, registers and messages
  // ==========================================================================

  initial forever #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;

  initial begin
    #3.7;
    forever #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;
  end

  // Register bank reset values
  task automatic clear_config();
    cfg_loop_en       = 1'b0;
    cfg_thr_global    = 16'h0200;
    cfg_thr_step      = 16'h0010;
    cfg_thr_min       = 16'h0040;
    cfg_thr_max       = 16'h4000;
    cfg_link_budget   = 16'h3E80;
    cfg_low_water     = 16'h1F40;
    cfg_region_offset = '0;
  endtask

  function automatic bit config_is_reset();
    return pix_loop_en === 1'b0 && pix_thr_global === 16'h0200 && pix_thr_step === 16'h0010 &&
           pix_thr_min === 16'h0040 && pix_thr_max === 16'h4000 && pix_link_budget === 16'h3E80 &&
           pix_low_water === 16'h1F40 && pix_region_offset === '0;
  endfunction

  string case_name = "";
  int    errors    = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s (%0.2f ns)", case_name, message, $realtime);
  endfunction

  // Watchdog
  initial begin
    #50us;
    fail("watchdog: the cases did not end");
    $fatal(1);
  end

  // ==========================================================================
  // Serve and load monitor
  // ==========================================================================

  // A load is right only if a serve of the waited-for code has copied the
  // holding bank since the request was made.
  logic [1:0] served_code = 2'b00;
  logic [3:0] reset_codes = '0;
  int         loads       = 0;

  always @(posedge clk_ahb) begin
    if (status_load)
      served_code = dut.request_sync;
  end

  always @(posedge clk_pix) begin
    if (!rst_ahb_n)
      reset_codes[dut.acknowledge_sync] = 1'b1;

    if (rst_pix_n && dut.issue)
      served_code = 2'b00;

    if (rst_pix_n && dut.complete) begin
      loads++;
      if (served_code !== dut.request)
        fail($sformatf("request %b loaded a holding bank that no serve of it copied", dut.request));
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic pix_edge();
    @(posedge clk_pix);
    #LATE;
  endtask

  task automatic start();
    rst_ahb_n       = 1'b0;
    rst_pix_n       = 1'b0;
    frame_input_end = 1'b0;
    clear_config();
    repeat (3) @(posedge clk_ahb);
    #LATE rst_ahb_n = 1'b1;
    pix_edge();
    rst_pix_n = 1'b1;
  endtask

  task automatic input_end();
    pix_edge();
    frame_input_end = 1'b1;
    pix_edge();
    frame_input_end = 1'b0;
  endtask

  task automatic wait_loads(int target, output bit reached);
    for (int cycle = 0; cycle < WAIT_LIMIT && loads < target; cycle++)
      pix_edge();
    reached = loads >= target;
  endtask

  task automatic wait_request(logic [1:0] code, output bit reached);
    reached = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !reached; cycle++) begin
      pix_edge();
      reached = dut.waiting && dut.request == code;
    end
  endtask

  task automatic wait_fabric_taken(output bit reached);
    reached = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !reached; cycle++) begin
      @(posedge clk_ahb);
      #LATE;
      reached = dut.g_request[1].u_sync_request.meta === 1'b1;
    end
  endtask

  task automatic wait_stale(logic [1:0] code, output bit reached);
    reached = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !reached; cycle++) begin
      pix_edge();
      reached = dut.waiting && dut.request == code && dut.acknowledge == 2'b11;
    end
  endtask

  // Starts just after a pixel edge. The synchronizer input of early_bit is
  // forced low EARLY before the next pixel edge, and the reset clears the
  // other bit LATE after it. An early_bit of -1 clears both together.
  task automatic fabric_reset(int early_bit);
    #(PIX_PERIOD - LATE - EARLY);
    reset_codes = '0;
    if (dut.acknowledge !== 2'b11)
      fail($sformatf("setup: acknowledge is %b when the reset arrives, not 11", dut.acknowledge));
    case (early_bit)
      0:       force dut.g_acknowledge[0].u_sync_acknowledge.d = 1'b0;
      1:       force dut.g_acknowledge[1].u_sync_acknowledge.d = 1'b0;
      default: ;
    endcase

    #(EARLY + LATE);
    rst_ahb_n = 1'b0;
    clear_config();
    #LATE;
    release dut.g_acknowledge[0].u_sync_acknowledge.d;
    release dut.g_acknowledge[1].u_sync_acknowledge.d;

    repeat (3) @(posedge clk_ahb);
    #LATE rst_ahb_n = 1'b1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic run_case(string name, logic [1:0] code, int early_bit);
    bit      reached;
    int      previous;
    realtime released;

    case_name = name;

    // Exchange at reset exit
    start();
    wait_loads(loads + 1, reached);
    if (!reached) begin
      fail("setup: no snapshot after reset exit");
      return;
    end

    // Request 11 served with 0x0123
    @(posedge clk_ahb);
    #LATE cfg_thr_global = 16'h0123;
    input_end();
    wait_request(2'b11, reached);
    if (!reached) begin
      fail("setup: request 11 not made");
      return;
    end

    // Request 01 against acknowledge 11
    if (code == 2'b01) begin
      previous = loads;
      wait_loads(previous + 1, reached);
      if (!reached || pix_thr_global !== 16'h0123) begin
        fail($sformatf("setup: snapshot of request 11 holds THR_GLOBAL %h, not 0123", pix_thr_global));
        return;
      end
      input_end();
      wait_request(2'b01, reached);
    end

    // Request 10 against acknowledge 11. The pixel reset falls once the
    // fabric's first request stage holds 11, so the lapsed request is still
    // served, and the request at reset exit sees acknowledge 01 and is 10.
    if (code == 2'b10) begin
      wait_fabric_taken(reached);
      if (!reached) begin
        fail("setup: the fabric did not take request 11");
        return;
      end
      rst_pix_n = 1'b0;
      pix_edge();
      rst_pix_n = 1'b1;
      wait_stale(2'b10, reached);
    end

    if (!reached || dut.request != code || dut.acknowledge != 2'b11) begin
      fail($sformatf("setup: request %b with acknowledge %b, not %b with 11", dut.request, dut.acknowledge, code));
      return;
    end

    // Skewed fabric reset
    previous = loads;
    fabric_reset(early_bit);
    released = $realtime;
    if (early_bit >= 0 && !reset_codes[early_bit == 1 ? 2'b01 : 2'b10])
      fail("setup: the half-cleared acknowledge did not pass the synchronizers");
    if (early_bit < 0 && (reset_codes[2'b01] || reset_codes[2'b10]))
      fail("setup: a half-cleared acknowledge passed the synchronizers");
    if (loads != previous)
      fail($sformatf("request %b completed during the fabric reset", code));

    // Completion after the reset
    previous = loads;
    wait_loads(previous + 1, reached);
    if (!reached)
      fail($sformatf("request %b did not complete after the fabric reset", code));
    if (!config_is_reset())
      fail($sformatf("configuration in use holds THR_GLOBAL %h, not the reset values (0200)", pix_thr_global));
    if (reached && config_is_reset())
      $display("case %s: request %b loaded the reset values %0.2f ns after the fabric reset ended",
               name, code, $realtime - LATE - released);

    // No second load
    repeat (20) @(posedge clk_ahb);
    if (loads > previous + 1)
      fail($sformatf("%0d loads after the fabric reset, expected 1", loads - previous));
  endtask

  initial begin
    run_case("request 01, bit 1 first", 2'b01, 1);
    run_case("request 01, bit 0 first", 2'b01, 0);
    run_case("request 01, together",    2'b01, -1);
    run_case("request 10, bit 0 first", 2'b10, 0);
    run_case("request 10, bit 1 first", 2'b10, 1);
    run_case("request 10, together",    2'b10, -1);

    case_name = "summary";
    if (errors != 0) begin
      fail($sformatf("%0d checks failed over %0d cases", errors, CASES));
      $fatal(1);
    end
    $display("PASS: %0d cases, no snapshot loaded without its serve", CASES);
    $finish;
  end

endmodule
