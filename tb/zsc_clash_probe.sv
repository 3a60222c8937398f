// ============================================================================
// zsc_clash_probe.sv
// Port A and port B line clashes in the packer
// ============================================================================

// The top-level testbench reaches no signal inside the block, so this probe
// is bound into the packer and compiled with the testbench only to show that
// a run reaches the clash. It prints one line for each read slot that lets
// port B pass because port A writes the line of the fetch.
module zsc_clash_probe (
  input  logic         clk,
  input  logic         fetch_ready,
  input  logic         fetch_room,
  input  logic [3:0]   popped,
  input  logic [1:0]   read_turn,
  input  logic         port_a_clash,
  input  logic         write_full,
  input  logic [7:0]   write_mask,
  input  logic [127:0] write_line,
  input  logic [6:0]   fetch_line,
  input  logic [4:0]   fifo_count [4],
  input  logic [5:0]   in_flight [4],
  input  logic [3:0]   ln_valid
);

  int cycle = 0;
  int held_off = 0;
  int idle_frame_end = 0;

  always @(posedge clk) begin
    logic  idle;
    logic  frame_end;
    string kind;
    string line;
    string state;

    cycle++;
    if (fetch_ready && (fetch_room || popped[read_turn]) && port_a_clash) begin
      idle      = fifo_count[read_turn] == 5'd0 && in_flight[read_turn] == 6'd0 && !ln_valid[read_turn];
      frame_end = 1'b0;
      kind      = "record words";
      for (int s = 0; s < 8; s++) begin
        if (write_mask[s] && write_line[16*s +: 16] == 16'h8000) begin
          frame_end = 1'b1;
          kind      = "trailer header";
        end
        if (write_mask[s] && write_line[16*s +: 16] == {2'b01, 12'h000, read_turn}) begin
          frame_end = 1'b1;
          kind      = "frame start record";
        end
      end
      line  = "partial";
      state = "busy";
      if (write_full)
        line = "full";
      if (idle)
        state = "idle";
      held_off++;
      if (idle && frame_end && !write_full)
        idle_frame_end++;
      $display("clash probe: cycle %0d lane %0d line %0d, port A writes a %s line under mask %b with %s, lane %s; %0d held off, %0d partial at an idle lane's frame end",
               cycle, read_turn, fetch_line, line, write_mask, kind, state, held_off, idle_frame_end);
    end
  end

endmodule

bind zsc_packer zsc_clash_probe u_clash_probe (.*);
