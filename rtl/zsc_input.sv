// ============================================================================
// zsc_input.sv
// Pixel and pulse port registers, framing check
// ============================================================================

module zsc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         px_valid,
  input  logic         px_sof,
  input  logic         px_sor,
  input  logic [15:0]  px_pulse_id,
  input  logic [127:0] px_data,
  input  logic         pt_valid,
  input  logic [15:0]  pt_pulse_id,

  output logic         word_valid,
  output logic         word_sof,
  output logic         word_last,
  output logic [7:0]   word_row,
  output logic [4:0]   word_index,
  output logic [127:0] word_data,
  output logic [15:0]  frame_number,
  output logic [15:0]  frame_pulse_id,
  output logic         frame_abort,
  output logic         frame_abort_judged,

  output logic [15:0]  framing_errors,
  output logic [15:0]  pt_last_id,
  output logic [15:0]  pt_announced
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         port_valid;
  logic         port_sof;
  logic         port_sor;
  logic [15:0]  port_pulse_id;
  logic [127:0] port_data;
  logic         port_pt_valid;
  logic [15:0]  port_pt_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      port_sof      <= 1'b0;
      port_sor      <= 1'b0;
      port_pt_valid <= 1'b0;
    end else begin
      port_valid    <= px_valid;
      port_sof      <= px_sof;
      port_sor      <= px_sor;
      port_pt_valid <= pt_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_pulse_id <= px_pulse_id;
    port_data     <= px_data;
    port_pt_id    <= pt_pulse_id;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       in_frame;
  logic [7:0] row;
  logic [4:0] count;
  logic [15:0] next_frame;

  logic row_full;
  logic last_row;
  logic take_sof;
  logic take_row;
  logic take_word;
  logic break_frame;
  logic ignored_sor;
  logic abort;
  logic accept;
  logic complete;

  assign row_full    = (count == 5'd24);
  assign last_row    = (row == 8'd191);
  assign take_sof    = port_valid && port_sof;
  assign take_row    = port_valid && !port_sof && port_sor && in_frame && row_full && !last_row;
  assign take_word   = port_valid && !port_sof && !port_sor && in_frame && !row_full;
  assign break_frame = port_valid && !port_sof && in_frame && (port_sor ? !row_full : row_full);
  assign ignored_sor = port_valid && !port_sof && !in_frame && port_sor;
  assign abort       = (take_sof && in_frame) || break_frame;
  assign accept      = take_sof || take_row || take_word;
  assign complete    = take_word && last_row && (count == 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      row        <= 8'd0;
      count      <= 5'd0;
      next_frame <= 16'd0;
    end else begin
      if (take_sof) begin
        in_frame   <= 1'b1;
        row        <= 8'd0;
        count      <= 5'd1;
        next_frame <= next_frame + 16'd1;
      end else if (take_row) begin
        row   <= row + 8'd1;
        count <= 5'd1;
      end else if (take_word) begin
        count <= count + 5'd1;
        if (complete) begin
          in_frame <= 1'b0;
        end
      end else if (break_frame) begin
        in_frame <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Accepted word and frame events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid         <= 1'b0;
      word_sof           <= 1'b0;
      word_last          <= 1'b0;
      word_row           <= 8'd0;
      word_index         <= 5'd0;
      frame_abort        <= 1'b0;
      frame_abort_judged <= 1'b0;
    end else begin
      word_valid         <= accept;
      word_sof           <= take_sof;
      word_last          <= complete;
      frame_abort        <= abort;
      frame_abort_judged <= abort && (row != 8'd0);
      if (take_sof) begin
        word_row   <= 8'd0;
        word_index <= 5'd0;
      end else if (take_row) begin
        word_row   <= row + 8'd1;
        word_index <= 5'd0;
      end else if (take_word) begin
        word_row   <= row;
        word_index <= count;
      end
    end
  end

  logic data_clk;

  zsc_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data <= port_data;
  end

  logic frame_clk;

  zsc_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (take_sof),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number   <= 16'd0;
      frame_pulse_id <= 16'd0;
    end else begin
      frame_number   <= next_frame;
      frame_pulse_id <= port_pulse_id;
    end
  end

  // ==========================================================================
  // Framing error counter
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_errors <= 16'd0;
    end else if ((abort || ignored_sor) && (framing_errors != 16'hFFFF)) begin
      framing_errors <= framing_errors + 16'd1;
    end
  end

  // ==========================================================================
  // Pulse timing record
  // ==========================================================================

  logic pulse_clk;

  zsc_clock_gate u_gate_pulse (
    .clk         (clk),
    .enable      (port_pt_valid),
    .test_enable (scan_en),
    .gclk        (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_last_id   <= 16'd0;
      pt_announced <= 16'd0;
    end else begin
      pt_last_id   <= port_pt_id;
      pt_announced <= pt_announced + 16'd1;
    end
  end

endmodule
