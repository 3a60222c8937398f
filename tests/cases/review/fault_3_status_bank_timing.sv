// ============================================================================
// fault_3_status_bank_timing.sv
// Status bank of a frame at its last word
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "review_harness.svh"

  function automatic logic [15:0] pixel_value(input int frame, input int row, input int column);
    return 16'd0;
  endfunction

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("FAIL: %s (pixel cycle %0d, time %0t)", what, pix_cycle, $time);
      errors++;
    end
  endtask

  // STAT_ANNOUNCED and STAT_FRAMES are read alternately, one transfer per
  // fabric cycle. The STAT_FRAMES value returned is the read that follows
  // the first nonzero STAT_ANNOUNCED.
  task automatic poll_exchange(output logic [31:0] frames_after, output int unsigned seen_cycle);
    logic [11:0] address_phase;
    logic [11:0] data_phase;
    bit          found;
    address_phase = 12'h120;
    data_phase    = 12'hFFF;
    found         = 1'b0;
    while (1) begin
      @(posedge clk_ahb);
      if (data_phase == 12'h120 && ahb_hrdata != 32'd0 && !found) begin
        found      = 1'b1;
        seen_cycle = pix_cycle;
      end else if (data_phase == 12'h100 && found) begin
        frames_after = ahb_hrdata;
        #1ns;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
      data_phase = (ahb_hsel && ahb_htrans[1]) ? ahb_haddr : 12'hFFF;
      #1ns;
      ahb_hsel      = 1'b1;
      ahb_htrans    = 2'b10;
      ahb_hwrite    = 1'b0;
      ahb_haddr     = address_phase;
      address_phase = (address_phase == 12'h120) ? 12'h100 : 12'h120;
    end
  endtask

  // Announcement with px_sof
  always @(posedge clk_pix) begin
    if (pt_valid && pt_pulse_id == 16'hAAAA && !(px_valid && px_sof)) fail("announcement 0xAAAA is not in the px_sof cycle");
  end

  // Announcement 0x1111 in row 100 of frame 0, and 0xAAAA with frame 1's
  // px_sof right after frame 0's last word, which belongs to frame 1.
  initial begin
    logic [31:0] frames_after;
    int unsigned seen_cycle;
    logic [31:0] announced;
    logic [31:0] pulse;
    logic [31:0] frames;

    reset_both();
    release_pix();

    fork
      begin
        send_frame(0, 16'h1111);
        send_frame(1, 16'h2222);
      end
      begin
        repeat (100 * 24 + 10) @(posedge clk_pix);
        #1ns;
        pt_valid    = 1'b1;
        pt_pulse_id = 16'h1111;
        @(posedge clk_pix);
        #1ns pt_valid = 1'b0;

        // Second announcement
        wait (px_valid && px_sof && px_pulse_id == 16'h2222);
        #0.5ns;
        pt_valid    = 1'b1;
        pt_pulse_id = 16'hAAAA;
        @(posedge clk_pix);
        #1ns pt_valid = 1'b0;
      end
      begin
        repeat (4500) @(posedge clk_pix);
        poll_exchange(frames_after, seen_cycle);
        $display("STAT_ANNOUNCED left 0 at pixel cycle %0d, STAT_FRAMES read next: %0d", seen_cycle, frames_after);
        check(frames_after == 32'd1,
              $sformatf("STAT_FRAMES read one cycle after STAT_ANNOUNCED showed frame 0's exchange: expected 1, observed %0d", frames_after));

        // Status during frame 1
        repeat (1500) @(posedge clk_pix);
        ahb_read(12'h100, frames);
        ahb_read(12'h120, announced);
        ahb_read(12'h11C, pulse);
        $display("during frame 1: STAT_FRAMES %0d, STAT_ANNOUNCED %0d, STAT_PULSE 0x%08h (pixel cycle %0d)",
                 frames, announced, pulse, pix_cycle);
        check(frames == 32'd1, $sformatf("STAT_FRAMES: expected 1, observed %0d", frames));
        check(announced == 32'd1, $sformatf("STAT_ANNOUNCED of frame 0: expected 1, observed %0d", announced));
        check(pulse == 32'h1111_1111, $sformatf("STAT_PULSE of frame 0: expected 0x11111111, observed 0x%08h", pulse));
      end
    join

    if (errors != 0) $fatal(1, "testbench failed with %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
