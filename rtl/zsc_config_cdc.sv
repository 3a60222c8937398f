// ============================================================================
// zsc_config_cdc.sv
// Configuration snapshot and status exchange between clocks
// ============================================================================

module zsc_config_cdc (
  input  logic         clk_ahb,
  input  logic         rst_ahb_n,
  input  logic         clk_pix,
  input  logic         rst_pix_n,
  input  logic         scan_en,

  input  logic         cfg_loop_en,
  input  logic [15:0]  cfg_thr_global,
  input  logic [15:0]  cfg_thr_step,
  input  logic [15:0]  cfg_thr_min,
  input  logic [15:0]  cfg_thr_max,
  input  logic [15:0]  cfg_link_budget,
  input  logic [15:0]  cfg_low_water,
  input  logic [383:0] cfg_region_offset,
  output logic         status_load,

  input  logic         frame_input_end,
  input  logic         frame_dealt,
  input  logic         frame_skipped,
  input  logic         frame_lost,
  input  logic [15:0]  stat_frames,
  input  logic [16:0]  stat_volume,
  input  logic [15:0]  stat_threshold,
  input  logic [15:0]  stat_dropped,
  input  logic [15:0]  stat_abandoned,
  input  logic [15:0]  stat_framing,
  input  logic [15:0]  stat_omitted,
  input  logic [31:0]  stat_pulse,
  input  logic [15:0]  stat_announced,

  output logic         pix_loop_en,
  output logic [15:0]  pix_thr_global,
  output logic [15:0]  pix_thr_step,
  output logic [15:0]  pix_thr_min,
  output logic [15:0]  pix_thr_max,
  output logic [15:0]  pix_link_budget,
  output logic [15:0]  pix_low_water,
  output logic [383:0] pix_region_offset,
  output logic [15:0]  bank_frames,
  output logic [16:0]  bank_volume,
  output logic [15:0]  bank_threshold,
  output logic [15:0]  bank_dropped,
  output logic [15:0]  bank_abandoned,
  output logic [15:0]  bank_framing,
  output logic [15:0]  bank_omitted,
  output logic [31:0]  bank_pulse,
  output logic [15:0]  bank_announced
);

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  // The request is a 2-bit code that steps one bit at a time through 01,
  // 11 and 10, and the acknowledge answers by copying it. Both reset to 00,
  // which is never a request, so a fabric reset cannot answer a request
  // that it did not serve.
  logic [1:0] request;
  logic [1:0] request_sync;
  logic [1:0] acknowledge;
  logic       serve;

  for (genvar b = 0; b < 2; b++) begin : g_request
    zsc_sync u_sync_request (
      .clk   (clk_ahb),
      .rst_n (rst_ahb_n),
      .d     (request[b]),
      .q     (request_sync[b])
    );
  end

  assign serve       = (request_sync != 2'b00) && (request_sync != acknowledge);
  assign status_load = serve;

  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      acknowledge <= 2'b00;
    end else if (serve) begin
      acknowledge <= request_sync;
    end
  end

  // Holding bank
  logic         hold_clk;
  logic         hold_loop_en;
  logic [15:0]  hold_thr_global;
  logic [15:0]  hold_thr_step;
  logic [15:0]  hold_thr_min;
  logic [15:0]  hold_thr_max;
  logic [15:0]  hold_link_budget;
  logic [15:0]  hold_low_water;
  logic [383:0] hold_region_offset;

  zsc_clock_gate u_gate_hold (
    .clk         (clk_ahb),
    .enable      (serve),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // No reset on the holding bank, so that a fabric reset can never change it
  // while the pixel side loads it.
  always_ff @(posedge hold_clk) begin
    hold_loop_en       <= cfg_loop_en;
    hold_thr_global    <= cfg_thr_global;
    hold_thr_step      <= cfg_thr_step;
    hold_thr_min       <= cfg_thr_min;
    hold_thr_max       <= cfg_thr_max;
    hold_link_budget   <= cfg_link_budget;
    hold_low_water     <= cfg_low_water;
    hold_region_offset <= cfg_region_offset;
  end

  // ==========================================================================
  // Pixel side
  // ==========================================================================

  logic [1:0] acknowledge_sync;
  logic [1:0] next_request;
  logic [1:0] settle;
  logic       settled;
  logic       pending;
  logic       waiting;
  logic       issue;
  logic       complete;

  for (genvar b = 0; b < 2; b++) begin : g_acknowledge
    zsc_sync u_sync_acknowledge (
      .clk   (clk_pix),
      .rst_n (rst_pix_n),
      .d     (acknowledge[b]),
      .q     (acknowledge_sync[b])
    );
  end

  // The synchronized acknowledge shows its reset value for two cycles after
  // a pixel reset. The first request waits until it is valid.
  assign settled  = (settle == 2'd3);
  assign issue    = pending && !waiting && settled;
  assign complete = waiting && (acknowledge_sync == request);

  // next code, one bit from the last request and unlike the acknowledge
  always_comb begin
    if (request == 2'b01 || request == 2'b10) begin
      next_request = 2'b11;
    end else begin
      next_request = (acknowledge_sync == 2'b01) ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // An acknowledge that was not waited for, such as the answer to an
  // exchange served after a reset of either side, is ignored.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      request <= 2'b00;
      waiting <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (issue) begin
        request <= next_request;
        waiting <= 1'b1;
      end else if (complete) begin
        waiting <= 1'b0;
      end
      if (frame_input_end || frame_left) begin
        pending <= 1'b1;
      end else if (issue) begin
        pending <= 1'b0;
      end
    end
  end

  // Frames whose input has ended and whose trailer has not yet been dealt.
  // A frame leaves when its trailer is dealt or omitted, when the run
  // builder skips it whole, or when it is lost before judging, so that its
  // drops and omissions are counted by then. The status is taken only once
  // no frame is left, so that the counters captured at the last input end
  // belong to the frame that STAT_FRAMES counts. The count holds 63, well
  // above the frames that a burst of aborts can keep in flight.
  logic [5:0] in_flight;
  logic [1:0] leaving;
  logic       frame_left;
  logic       status_due;
  logic       status_take;

  assign leaving     = 2'(frame_dealt) + 2'(frame_skipped) + 2'(frame_lost);
  assign frame_left  = leaving != 2'd0;
  assign status_take = issue && status_due && (in_flight == 6'd0);

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      in_flight  <= 6'd0;
      status_due <= 1'b0;
    end else begin
      in_flight <= in_flight + 6'(frame_input_end) - 6'(leaving);
      if (frame_left) begin
        status_due <= 1'b1;
      end else if (status_take) begin
        status_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix_n) begin
      assert (!(in_flight == 6'd63 && frame_input_end))
        else $error("zsc_config_cdc: frame count in flight overflows");
      assert (!(issue && next_request == acknowledge_sync))
        else $error("zsc_config_cdc: request code equals the acknowledge");
    end
  end

  // Input-end counters
  logic        capture_clk;
  logic [15:0] capture_framing;
  logic [15:0] capture_announced;
  logic [15:0] capture_last_id;

  zsc_clock_gate u_gate_capture (
    .clk         (clk_pix),
    .enable      (frame_input_end),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      capture_framing   <= 16'd0;
      capture_announced <= 16'd0;
      capture_last_id   <= 16'd0;
    end else begin
      capture_framing   <= stat_framing;
      capture_announced <= stat_announced;
      capture_last_id   <= stat_pulse[31:16];
    end
  end

  // Status bank
  logic status_clk;

  zsc_clock_gate u_gate_status (
    .clk         (clk_pix),
    .enable      (status_take),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      bank_frames    <= 16'd0;
      bank_volume    <= 17'd0;
      bank_threshold <= 16'd0;
      bank_dropped   <= 16'd0;
      bank_abandoned <= 16'd0;
      bank_framing   <= 16'd0;
      bank_omitted   <= 16'd0;
      bank_pulse     <= 32'd0;
      bank_announced <= 16'd0;
    end else begin
      bank_frames    <= stat_frames;
      bank_volume    <= stat_volume;
      bank_threshold <= stat_threshold;
      bank_dropped   <= stat_dropped;
      bank_abandoned <= stat_abandoned;
      bank_framing   <= capture_framing;
      bank_omitted   <= stat_omitted;
      bank_pulse     <= {capture_last_id, stat_pulse[15:0]};
      bank_announced <= capture_announced;
    end
  end

  // Loaded configuration
  logic load_clk;

  zsc_clock_gate u_gate_load (
    .clk         (clk_pix),
    .enable      (complete),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_loop_en       <= 1'b0;
      pix_thr_global    <= 16'h0200;
      pix_thr_step      <= 16'h0010;
      pix_thr_min       <= 16'h0040;
      pix_thr_max       <= 16'h4000;
      pix_link_budget   <= 16'h3E80;
      pix_low_water     <= 16'h1F40;
      pix_region_offset <= '0;
    end else begin
      pix_loop_en       <= hold_loop_en;
      pix_thr_global    <= hold_thr_global;
      pix_thr_step      <= hold_thr_step;
      pix_thr_min       <= hold_thr_min;
      pix_thr_max       <= hold_thr_max;
      pix_link_budget   <= hold_link_budget;
      pix_low_water     <= hold_low_water;
      pix_region_offset <= hold_region_offset;
    end
  end

endmodule
