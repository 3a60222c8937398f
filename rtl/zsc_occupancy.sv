// ============================================================================
// zsc_occupancy.sv
// Frame threshold from the previous frame's volume
// ============================================================================

module zsc_occupancy (
  input  logic        clk,
  input  logic        rst_n,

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
  // Step and clamp
  // ==========================================================================

  // The step, compare and clamp of frame F are formed in the cycle of F's
  // start from the settings loaded for F, so that a write takes effect on
  // the frame that it is in force for. The path is timed as one cycle.
  logic        rise;
  logic        fall;
  logic [17:0] base;
  logic [17:0] stepped;
  logic [17:0] lower;
  logic [17:0] upper;
  logic        above_max;
  logic        below_min;
  logic        limits_crossed;
  logic        take_max;
  logic [15:0] clamped;

  assign rise    = frame_volume > {1'b0, cfg_link_budget};
  assign fall    = frame_volume < {1'b0, cfg_low_water};
  assign base    = {{2{thr_frame[15]}}, thr_frame};
  assign stepped = rise ? base + {2'd0, cfg_thr_step} : (fall ? base - {2'd0, cfg_thr_step} : base);
  assign lower   = {{2{cfg_thr_min[15]}}, cfg_thr_min};
  assign upper   = {{2{cfg_thr_max[15]}}, cfg_thr_max};

  assign above_max = $signed(stepped) > $signed(upper);
  assign below_min = $signed(stepped) < $signed(lower);

  // With the limits crossed, a result raised to THR_MIN is then lowered to
  // THR_MAX, so THR_MAX is taken for a result below THR_MIN as well.
  assign limits_crossed = $signed(cfg_thr_min) > $signed(cfg_thr_max);
  assign take_max       = above_max || (below_min && limits_crossed);
  assign clamped        = take_max ? cfg_thr_max : (below_min ? cfg_thr_min : stepped[15:0]);

  // ==========================================================================
  // Threshold of the frame
  // ==========================================================================

  // A frame that ends complete sets completed before the next frame starts,
  // because its volume is final before the next frame's first judged row.
  // Only then is the threshold stepped. After an abort it is kept.
  logic running;
  logic completed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      completed <= 1'b0;
      thr_frame <= THR_RESET;
    end else if (frame_start) begin
      running   <= cfg_loop_en;
      completed <= 1'b0;
      if (!(cfg_loop_en && running)) begin
        thr_frame <= cfg_thr_global;
      end else if (completed) begin
        thr_frame <= clamped;
      end
    end else if (frame_done && !frame_done_abort) begin
      completed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && frame_done && !frame_done_abort))
        else $error("zsc_occupancy: frame start in the cycle of a complete frame's end");
    end
  end

endmodule
