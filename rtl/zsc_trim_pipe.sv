// ============================================================================
// zsc_trim_pipe.sv
// Two register stages of the trim bus
// ============================================================================

module zsc_trim_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] trim_in,
  output logic [95:0] trim_out
);

  // The floorplan places stage_south by the south pins and stage_north by
  // the north pins. Keep them as two separate registers.
  logic [95:0] stage_south;
  logic [95:0] stage_north;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_south <= '0;
      stage_north <= '0;
    end else begin
      stage_south <= trim_in;
      stage_north <= stage_south;
    end
  end

  assign trim_out = stage_north;

endmodule
