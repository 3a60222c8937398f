// ============================================================================
// zsc_packer_lane_fifo.sv
// Lane FIFO, alignment crossbar and lane output register
// ============================================================================

module zsc_packer_lane_fifo #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [3:0]   wr_count,
  input  logic [127:0] wr_line,
  output logic [2:0]   write_slot,
  output logic [2:0]   next_slot,

  output logic [4:0]   count,
  output logic         popped,
  output logic         sent,

  output logic [15:0]  ln_data,
  output logic         ln_valid,
  input  logic         ln_ready
);

  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_wrapped;
  logic [15:0]   entry_data [DEPTH];
  logic [15:0]   mem [DEPTH];

  // ==========================================================================
  // Entry writes
  // ==========================================================================

  // The first new word arrives at slot write_ptr mod 8 of the line. The
  // slot of the next cycle lets the crossbar shift be registered.
  assign write_slot = 3'(write_ptr);
  assign next_slot  = 3'(wr_valid ? advance(write_ptr, wr_count) : write_ptr);

  // A write that runs past the last entry continues at entry 0, where its words sit
  // DEPTH mod 8 slots further on in the line.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic [PW:0] distance;
      distance = (j >= int'(write_ptr)) ? (PW+1)'(j - int'(write_ptr))
                                        : (PW+1)'(j + DEPTH - int'(write_ptr));
      entry_write[j]   = wr_valid && distance < (PW+1)'(wr_count);
      entry_wrapped[j] = j < int'(write_ptr);
      entry_data[j]    = entry_wrapped[j] ? wr_line[16*((j + DEPTH) % 8) +: 16] : wr_line[16*(j % 8) +: 16];
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic entry_gclk;

    zsc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[j]),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    logic [15:0] word;

    always_ff @(posedge entry_gclk) begin
      word <= entry_data[j];
    end

    assign mem[j] = word;
  end

  // ==========================================================================
  // Pointers and output register
  // ==========================================================================

  logic       load;
  logic       pop;
  logic [4:0] filled;

  // ln_ready comes late, so it only picks between two counts
  assign filled = count + (wr_valid ? 5'(wr_count) : 5'd0);

  assign load = ln_ready || !ln_valid;
  assign pop  = load && count != 5'd0;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer, input logic [3:0] step);
    logic [PW+1:0] sum;
    sum = (PW+2)'(pointer) + (PW+2)'(step);
    if (sum >= (PW+2)'(DEPTH)) sum = sum - (PW+2)'(DEPTH);
    advance = PW'(sum);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= 5'd0;
      ln_valid  <= 1'b0;
      ln_data   <= 16'h0000;
      sent      <= 1'b0;
      popped    <= 1'b0;
    end else begin
      if (wr_valid) write_ptr <= advance(write_ptr, wr_count);
      if (pop) read_ptr <= advance(read_ptr, 4'd1);
      count <= pop ? filled - 5'd1 : filled;
      sent   <= ln_valid && ln_ready;
      popped <= pop;
      if (load) begin
        ln_valid <= count != 5'd0;
        if (count != 5'd0) ln_data <= mem[read_ptr];
      end
    end
  end

  always_ff @(posedge clk) begin
    begin
      assert (!(wr_valid && 6'(count) + 6'(wr_count) > 6'(DEPTH)))
        else $error("zsc_packer_lane_fifo: overflow");
    end
  end

endmodule
