// ============================================================================
// zsc_index_builder.sv
// Per-row index entries and the two index tables
// ============================================================================

module zsc_index_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // dealer results
  input  logic        ix_start,
  input  logic [15:0] ix_frame,
  input  logic        ix_record,
  input  logic        ix_accepted,
  input  logic [5:0]  ix_words,
  input  logic        ix_continuation,
  input  logic        ix_eor,
  input  logic [7:0]  ix_row,
  input  logic        ix_row_drop,

  // trailer entry reads, lane k in bit k
  input  logic [3:0]  tr_request,
  input  logic [3:0]  tr_table,
  input  logic [31:0] tr_entry,
  output logic [3:0]  tr_grant,
  output logic [3:0]  tr_abandon,
  input  logic [3:0]  tr_dead,
  output logic [63:0] tr_data,

  output logic [15:0] cnt_abandoned
);

  // ==========================================================================
  // Entry accumulation
  // ==========================================================================

  logic        current_table;
  logic [15:0] offset;
  logic [15:0] row_words;
  logic [6:0]  row_records;
  logic [6:0]  row_runs;
  logic        row_dropped;
  logic [7:0]  written [2];

  logic        wr_en [2];
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_table <= 1'b0;
      offset        <= 16'd0;
      row_words     <= 16'd0;
      row_records   <= 7'd0;
      row_runs      <= 7'd0;
      row_dropped   <= 1'b0;
      written[0]    <= 8'd0;
      written[1]    <= 8'd0;
      wr_en[0]      <= 1'b0;
      wr_en[1]      <= 1'b0;
    end else begin
      wr_en[0] <= 1'b0;
      wr_en[1] <= 1'b0;

      if (ix_start) begin
        current_table         <= ix_frame[0];
        written[ix_frame[0]]  <= 8'd0;
        offset                <= 16'd0;
        row_words             <= 16'd0;
        row_records           <= 7'd0;
        row_runs              <= 7'd0;
        row_dropped           <= 1'b0;
      end

      if (ix_record) begin
        if (ix_accepted) begin
          row_words   <= row_words + 16'(ix_words);
          row_records <= row_records + 7'd1;
          row_runs    <= row_runs + 7'(!ix_continuation);
        end else begin
          row_dropped <= 1'b1;
        end
      end

      if (ix_eor) begin
        wr_en[current_table]   <= 1'b1;
        written[current_table] <= written[current_table] + 8'd1;
        offset                 <= offset + row_words;
        row_words              <= 16'd0;
        row_records            <= 7'd0;
        row_runs               <= 7'd0;
        row_dropped            <= 1'b0;
      end
    end
  end

  logic write_gclk;

  zsc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ix_eor),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    wr_addr <= ix_row;
    wr_data <= {offset, row_dropped || ix_row_drop, row_records, 1'b0, row_runs};
  end

  // ==========================================================================
  // Trailer reads
  // ==========================================================================

  logic       rd_en [2];
  logic [7:0] rd_addr [2];
  logic       capture_pending [2];
  logic       grant_table [2];
  logic [1:0] grant_lane [2];
  logic [2:0] abandon_count;

  // An entry that a later frame writes in the read's own cycle counts as
  // written first, so the trailer gives it up instead of reading it.
  always_comb begin
    abandon_count = 3'd0;
    for (int t = 0; t < 2; t++) begin
      grant_table[t] = 1'b0;
      grant_lane[t]  = 2'd0;
    end
    for (int k = 0; k < 4; k++) begin
      logic [7:0]  entry;
      logic        table_index;
      logic        ahead;
      entry       = tr_entry[8*k +: 8];
      table_index = tr_table[k];
      ahead       = written[table_index] == entry && ix_eor && current_table == table_index;
      tr_abandon[k] = tr_request[k] && (tr_dead[k] || ahead);
      tr_grant[k]   = 1'b0;
      if (tr_abandon[k]) abandon_count = abandon_count + 3'd1;
      if (tr_request[k] && !tr_abandon[k] && !grant_table[table_index]) begin
        grant_table[table_index] = 1'b1;
        grant_lane[table_index]  = 2'(k);
        tr_grant[k]              = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        rd_en[t]           <= 1'b0;
        capture_pending[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < 2; t++) begin
        rd_en[t]           <= grant_table[t];
        capture_pending[t] <= rd_en[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (grant_table[t]) rd_addr[t] <= tr_entry[8*grant_lane[t] +: 8];
    end
  end

  // ==========================================================================
  // Index tables
  // ==========================================================================

  logic [31:0] rd_data [2];
  logic [31:0] captured [2];

  zsc_sram_2p_256x32 u_idx_0 (
    .clk     (clk),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (rd_data[0])
  );

  zsc_sram_2p_256x32 u_idx_1 (
    .clk     (clk),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (32'hFFFF_FFFF),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (rd_data[1])
  );

  // capture at the macro outputs
  logic capture_gclk [2];

  for (genvar t = 0; t < 2; t++) begin : g_capture
    zsc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_pending[t]),
      .test_enable (scan_en),
      .gclk        (capture_gclk[t])
    );

    logic [31:0] value;

    always_ff @(posedge capture_gclk[t]) begin
      value <= rd_data[t];
    end

    assign captured[t] = value;
  end

  assign tr_data = {captured[1], captured[0]};

  // ==========================================================================
  // Abandoned-trailer counter
  // ==========================================================================

  // Abandons are counted one cycle late, to keep the counter off the grant.
  logic [2:0] abandon_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_events <= 3'd0;
      cnt_abandoned  <= 16'd0;
    end else begin
      abandon_events <= abandon_count;
      if (abandon_events != 3'd0) begin
        if (17'(cnt_abandoned) + 17'(abandon_events) > 17'hFFFF) cnt_abandoned <= 16'hFFFF;
        else cnt_abandoned <= cnt_abandoned + 16'(abandon_events);
      end
    end
  end

endmodule
