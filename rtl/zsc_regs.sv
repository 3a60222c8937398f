// ============================================================================
// zsc_regs.sv
// AHB-Lite slave and register bank
// ============================================================================

module zsc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         cfg_loop_en,
  output logic [15:0]  cfg_thr_global,
  output logic [15:0]  cfg_thr_step,
  output logic [15:0]  cfg_thr_min,
  output logic [15:0]  cfg_thr_max,
  output logic [15:0]  cfg_link_budget,
  output logic [15:0]  cfg_low_water,
  output logic [383:0] cfg_region_offset,

  input  logic         status_load,
  input  logic [15:0]  bank_frames,
  input  logic [16:0]  bank_volume,
  input  logic [15:0]  bank_threshold,
  input  logic [15:0]  bank_dropped,
  input  logic [15:0]  bank_abandoned,
  input  logic [15:0]  bank_framing,
  input  logic [15:0]  bank_omitted,
  input  logic [31:0]  bank_pulse,
  input  logic [15:0]  bank_announced
);

  localparam logic [31:0] BLOCK_ID = 32'h5A5C_0001;

  // Word addresses, byte address divided by 4
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_THR_GLOBAL  = 10'h002;
  localparam logic [9:0] ADDR_THR_STEP    = 10'h003;
  localparam logic [9:0] ADDR_THR_MIN     = 10'h004;
  localparam logic [9:0] ADDR_THR_MAX     = 10'h005;
  localparam logic [9:0] ADDR_LINK_BUDGET = 10'h006;
  localparam logic [9:0] ADDR_LOW_WATER   = 10'h007;
  localparam logic [9:0] ADDR_OFFSET      = 10'h010;
  localparam logic [9:0] ADDR_FRAMES      = 10'h040;
  localparam logic [9:0] ADDR_VOLUME      = 10'h041;
  localparam logic [9:0] ADDR_THRESHOLD   = 10'h042;
  localparam logic [9:0] ADDR_DROPPED     = 10'h043;
  localparam logic [9:0] ADDR_ABANDONED   = 10'h044;
  localparam logic [9:0] ADDR_FRAMING     = 10'h045;
  localparam logic [9:0] ADDR_OMITTED     = 10'h046;
  localparam logic [9:0] ADDR_PULSE       = 10'h047;
  localparam logic [9:0] ADDR_ANNOUNCED   = 10'h048;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       transfer;
  logic       read_transfer;
  logic       write_pending;
  logic [9:0] write_addr;
  logic [9:0] read_addr;

  assign transfer      = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign read_transfer = transfer && !ahb_hwrite;
  assign read_addr     = ahb_haddr[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_addr    <= 10'd0;
    end else begin
      write_pending <= transfer && ahb_hwrite && (ahb_hsize == 3'd2);
      write_addr    <= ahb_haddr[11:2];
    end
  end

  // hreadyout and hresp are constant registers because the port budget
  // assumes a register behind every output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        we_ctrl;
  logic        we_thr_global;
  logic        we_thr_step;
  logic        we_thr_min;
  logic        we_thr_max;
  logic        we_link_budget;
  logic        we_low_water;
  logic [23:0] we_offset;

  assign we_ctrl        = write_pending && (write_addr == ADDR_CTRL);
  assign we_thr_global  = write_pending && (write_addr == ADDR_THR_GLOBAL);
  assign we_thr_step    = write_pending && (write_addr == ADDR_THR_STEP);
  assign we_thr_min     = write_pending && (write_addr == ADDR_THR_MIN);
  assign we_thr_max     = write_pending && (write_addr == ADDR_THR_MAX);
  assign we_link_budget = write_pending && (write_addr == ADDR_LINK_BUDGET);
  assign we_low_water   = write_pending && (write_addr == ADDR_LOW_WATER);

  for (genvar k = 0; k < 24; k++) begin : g_offset
    logic        offset_clk;
    logic [15:0] offset;

    assign we_offset[k] = write_pending && (write_addr == ADDR_OFFSET + 10'(k));

    zsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (we_offset[k]),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= 16'd0;
      end else begin
        offset <= ahb_hwdata[15:0];
      end
    end

    assign cfg_region_offset[16*k +: 16] = offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loop_en <= 1'b0;
    end else if (we_ctrl) begin
      cfg_loop_en <= ahb_hwdata[0];
    end
  end

  logic thr_global_clk;
  logic thr_step_clk;
  logic thr_min_clk;
  logic thr_max_clk;
  logic link_budget_clk;
  logic low_water_clk;

  zsc_clock_gate u_gate_thr_global (
    .clk         (clk),
    .enable      (we_thr_global),
    .test_enable (scan_en),
    .gclk        (thr_global_clk)
  );

  zsc_clock_gate u_gate_thr_step (
    .clk         (clk),
    .enable      (we_thr_step),
    .test_enable (scan_en),
    .gclk        (thr_step_clk)
  );

  zsc_clock_gate u_gate_thr_min (
    .clk         (clk),
    .enable      (we_thr_min),
    .test_enable (scan_en),
    .gclk        (thr_min_clk)
  );

  zsc_clock_gate u_gate_thr_max (
    .clk         (clk),
    .enable      (we_thr_max),
    .test_enable (scan_en),
    .gclk        (thr_max_clk)
  );

  zsc_clock_gate u_gate_link_budget (
    .clk         (clk),
    .enable      (we_link_budget),
    .test_enable (scan_en),
    .gclk        (link_budget_clk)
  );

  zsc_clock_gate u_gate_low_water (
    .clk         (clk),
    .enable      (we_low_water),
    .test_enable (scan_en),
    .gclk        (low_water_clk)
  );

  always_ff @(posedge thr_global_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thr_global <= 16'h0200;
    end else begin
      cfg_thr_global <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge thr_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thr_step <= 16'h0010;
    end else begin
      cfg_thr_step <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge thr_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thr_min <= 16'h0040;
    end else begin
      cfg_thr_min <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge thr_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thr_max <= 16'h4000;
    end else begin
      cfg_thr_max <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge link_budget_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_budget <= 16'h3E80;
    end else begin
      cfg_link_budget <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge low_water_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_low_water <= 16'h1F40;
    end else begin
      cfg_low_water <= ahb_hwdata[15:0];
    end
  end

  // ==========================================================================
  // Status registers
  // ==========================================================================

  logic        status_clk;
  logic [15:0] stat_frames;
  logic [16:0] stat_volume;
  logic [15:0] stat_threshold;
  logic [15:0] stat_dropped;
  logic [15:0] stat_abandoned;
  logic [15:0] stat_framing;
  logic [15:0] stat_omitted;
  logic [31:0] stat_pulse;
  logic [15:0] stat_announced;

  zsc_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_frames    <= 16'd0;
      stat_volume    <= 17'd0;
      stat_threshold <= 16'd0;
      stat_dropped   <= 16'd0;
      stat_abandoned <= 16'd0;
      stat_framing   <= 16'd0;
      stat_omitted   <= 16'd0;
      stat_pulse     <= 32'd0;
      stat_announced <= 16'd0;
    end else begin
      stat_frames    <= bank_frames;
      stat_volume    <= bank_volume;
      stat_threshold <= bank_threshold;
      stat_dropped   <= bank_dropped;
      stat_abandoned <= bank_abandoned;
      stat_framing   <= bank_framing;
      stat_omitted   <= bank_omitted;
      stat_pulse     <= bank_pulse;
      stat_announced <= bank_announced;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A read in the data phase of a write to the same register returns the
  // value being written. The mux takes it from the write data.
  logic        forward;
  logic [31:0] read_value;
  logic [31:0] offset_value;
  logic [4:0]  offset_index;

  assign forward      = write_pending && (write_addr == read_addr);
  assign offset_index = 5'(read_addr - ADDR_OFFSET);
  assign offset_value = {16'd0, forward ? ahb_hwdata[15:0] : cfg_region_offset[16*offset_index +: 16]};

  always_comb begin
    read_value = 32'd0;
    if (read_addr == ADDR_ID) begin
      read_value = BLOCK_ID;
    end else if (read_addr == ADDR_CTRL) begin
      read_value = {31'd0, forward ? ahb_hwdata[0] : cfg_loop_en};
    end else if (read_addr == ADDR_THR_GLOBAL) begin
      read_value = {16'd0, forward ? ahb_hwdata[15:0] : cfg_thr_global};
    end else if (read_addr == ADDR_THR_STEP) begin
      read_value = {16'd0, forward ? ahb_hwdata[15:0] : cfg_thr_step};
    end else if (read_addr == ADDR_THR_MIN) begin
      read_value = {16'd0, forward ? ahb_hwdata[15:0] : cfg_thr_min};
    end else if (read_addr == ADDR_THR_MAX) begin
      read_value = {16'd0, forward ? ahb_hwdata[15:0] : cfg_thr_max};
    end else if (read_addr == ADDR_LINK_BUDGET) begin
      read_value = {16'd0, forward ? ahb_hwdata[15:0] : cfg_link_budget};
    end else if (read_addr == ADDR_LOW_WATER) begin
      read_value = {16'd0, forward ? ahb_hwdata[15:0] : cfg_low_water};
    end else if ((read_addr >= ADDR_OFFSET) && (read_addr < ADDR_OFFSET + 10'd24)) begin
      read_value = offset_value;
    end else if (read_addr == ADDR_FRAMES) begin
      read_value = {16'd0, stat_frames};
    end else if (read_addr == ADDR_VOLUME) begin
      read_value = {15'd0, stat_volume};
    end else if (read_addr == ADDR_THRESHOLD) begin
      read_value = {16'd0, stat_threshold};
    end else if (read_addr == ADDR_DROPPED) begin
      read_value = {16'd0, stat_dropped};
    end else if (read_addr == ADDR_ABANDONED) begin
      read_value = {16'd0, stat_abandoned};
    end else if (read_addr == ADDR_FRAMING) begin
      read_value = {16'd0, stat_framing};
    end else if (read_addr == ADDR_OMITTED) begin
      read_value = {16'd0, stat_omitted};
    end else if (read_addr == ADDR_PULSE) begin
      read_value = stat_pulse;
    end else if (read_addr == ADDR_ANNOUNCED) begin
      read_value = {16'd0, stat_announced};
    end
  end

  logic read_clk;

  zsc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_transfer),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
