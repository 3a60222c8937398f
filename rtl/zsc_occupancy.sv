// ============================================================================
// zsc_occupancy.sv
// Frame threshold from the previous frame's volume
// ============================================================================

module zsc_occupancy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_loop_en,
  input  logic [15:0] cfg_thr_global,
  input  logic [15:0] cfg_thr_step,
  input  logic [15:0] cfg_thr_min,
  input  logic [15:0] cfg_thr_max,
  input  logic [15:0] cfg_link_budget,
  input  logic [15:0] cfg_low_water,

  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        frame_done_abort,
  input  logic [16:0] frame_volume,

  output logic [15:0] thr_frame
);

  localparam logic [15:0] THR_RESET = 16'h0200;

  // ==========================================================================
  // Settings of the frame in judgment
  // ==========================================================================

  logic        settings_clk;
  logic [15:0] step;
  logic [15:0] thr_min;
  logic [15:0] thr_max;
  logic [15:0] link_budget;
  logic [15:0] low_water;

  zsc_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= 16'h0010;
      thr_min     <= 16'h0040;
      thr_max     <= 16'h4000;
      link_budget <= 16'h3E80;
      low_water   <= 16'h1F40;
    end else begin
      step        <= cfg_thr_step;
      thr_min     <= cfg_thr_min;
      thr_max     <= cfg_thr_max;
      link_budget <= cfg_link_budget;
      low_water   <= cfg_low_water;
    end
  end

  // ==========================================================================
  // Step
  // ==========================================================================

  logic        rise;
  logic        fall;
  logic        step_valid;
  logic [15:0] step_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      rise       <= 1'b0;
      fall       <= 1'b0;
      step_thr   <= 16'd0;
    end else begin
      step_valid <= frame_done && !frame_done_abort;
      rise       <= frame_volume > {1'b0, link_budget};
      fall       <= frame_volume < {1'b0, low_water};
      step_thr   <= thr_frame;
    end
  end

  logic        sum_valid;
  logic [17:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum       <= 18'd0;
    end else begin
      sum_valid <= step_valid;
      if (rise) begin
        sum <= {{2{step_thr[15]}}, step_thr} + {2'd0, step};
      end else if (fall) begin
        sum <= {{2{step_thr[15]}}, step_thr} - {2'd0, step};
      end else begin
        sum <= {{2{step_thr[15]}}, step_thr};
      end
    end
  end

  // ==========================================================================
  // Clamp
  // ==========================================================================

  logic        clamp_valid;
  logic        above_max;
  logic        below_min;
  logic [15:0] clamp_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
      above_max   <= 1'b0;
      below_min   <= 1'b0;
      clamp_sum   <= 16'd0;
    end else begin
      clamp_valid <= sum_valid;
      above_max   <= $signed(sum) > $signed({{2{thr_max[15]}}, thr_max});
      below_min   <= $signed(sum) < $signed({{2{thr_min[15]}}, thr_min});
      clamp_sum   <= sum[15:0];
    end
  end

  // ==========================================================================
  // Threshold of the next frame
  // ==========================================================================

  // The candidate is the next frame's threshold while the loop runs. Each
  // frame start sets it to that frame's threshold, and only a completed
  // frame replaces it with the stepped value.
  logic        running;
  logic [15:0] candidate;

  // With the limits crossed, a result raised to THR_MIN is then lowered to
  // THR_MAX, so THR_MAX is taken for a result below THR_MIN as well.
  logic        limits_crossed;
  logic        take_max;

  assign limits_crossed = $signed(thr_min) > $signed(thr_max);
  assign take_max       = above_max || (below_min && limits_crossed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      thr_frame <= THR_RESET;
      candidate <= THR_RESET;
    end else if (frame_start) begin
      running   <= cfg_loop_en;
      thr_frame <= (cfg_loop_en && running) ? candidate : cfg_thr_global;
      candidate <= (cfg_loop_en && running) ? candidate : cfg_thr_global;
    end else if (clamp_valid) begin
      candidate <= take_max ? thr_max : (below_min ? thr_min : clamp_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && (step_valid || sum_valid || clamp_valid)));
    end
  end

endmodule
