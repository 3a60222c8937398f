// ============================================================================
// zsc_packer.sv
// Dealer, run buffer, lane readers and lane ports
// ============================================================================

module zsc_packer #(
  parameter int LANE_FIFO_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // record queue
  input  logic         rq_valid,
  input  logic [1:0]   rq_kind,
  input  logic [15:0]  rq_data,
  output logic         rq_pop,

  // word ring
  input  logic [127:0] ring_window,
  output logic [5:0]   ring_consume,

  // frame start data
  input  logic [15:0]  fs_pulse_id,
  input  logic [15:0]  fs_threshold,
  output logic         fs_pop,

  // run builder events
  input  logic [2:0]   rb_dropped,
  input  logic [3:0]   rb_omitted,

  // dealer results to the index builder
  output logic         ix_start,
  output logic [15:0]  ix_frame,
  output logic         ix_record,
  output logic         ix_accepted,
  output logic [5:0]   ix_words,
  output logic         ix_continuation,
  output logic         ix_eor,
  output logic [7:0]   ix_row,
  output logic         ix_row_drop,

  // trailer entry reads
  output logic [3:0]   tr_request,
  output logic [3:0]   tr_table,
  output logic [31:0]  tr_entry,
  input  logic [3:0]   tr_grant,
  input  logic [3:0]   tr_abandon,
  output logic [3:0]   tr_dead,
  input  logic [63:0]  tr_data,

  // lanes
  output logic [63:0]  ln_data,
  output logic [3:0]   ln_valid,
  input  logic [3:0]   ln_ready,

  output logic [15:0]  cnt_dropped,
  output logic [15:0]  cnt_omitted,
  output logic         frame_dealt
);

  localparam logic [1:0] KIND_RUN     = 2'd0;
  localparam logic [1:0] KIND_EOR     = 2'd1;
  localparam logic [1:0] KIND_START   = 2'd2;
  localparam logic [1:0] KIND_TRAILER = 2'd3;

  localparam logic [1:0] COPY_RUN     = 2'd0;
  localparam logic [1:0] COPY_SKIP    = 2'd1;
  localparam logic [1:0] COPY_START   = 2'd2;
  localparam logic [1:0] COPY_TRAILER = 2'd3;

  localparam int RESERVE        = 8;
  localparam int TRAILER_WORDS  = 386;
  localparam int DEALT_DEPTH    = 4;

  // region and lane state shared by the sections below
  logic [10:0] deal_ptr   [4];
  logic [10:0] read_ptr   [4];
  logic [10:0] visible    [4];
  logic [10:0] backlog    [4];
  logic [3:0]  resync;
  logic [1:0]  trailer_count [4];
  logic [3:0]  trailer_done;
  logic [3:0]  sent;
  logic [4:0]  fifo_count [4];

  // ==========================================================================
  // Dealer
  // ==========================================================================

  // Room in each region and trailer queue is judged one cycle ahead, in two
  // versions, so that the deal cycle only selects a flag after the argmin.
  logic        pre_valid;
  logic [1:0]  pre_kind;
  logic [15:0] pre_data;
  logic        deal_valid;
  logic [1:0]  deal_kind;
  logic [15:0] deal_data;
  logic [3:0]  deal_fits_plain;
  logic [3:0]  deal_fits_after;
  logic [3:0]  previous_hit;

  logic [2:0]  dealt_count;
  logic        dealt_full;
  logic        deal_stall;
  logic        deal_go;
  logic        deal_load;
  logic        pre_load;

  assign dealt_full = dealt_count >= 3'(DEALT_DEPTH - 1);
  assign deal_stall = deal_valid && deal_kind != KIND_EOR && dealt_full;
  assign deal_go    = deal_valid && !deal_stall;
  assign deal_load  = !deal_valid || !deal_stall;
  assign pre_load   = !pre_valid || deal_load;
  assign rq_pop     = rq_valid && pre_load;

  function automatic logic [10:0] region_words(input logic [1:0] kind, input logic [5:0] length);
    case (kind)
      KIND_RUN:     region_words = 11'(length);
      KIND_START:   region_words = 11'd4;
      KIND_TRAILER: region_words = 11'd2;
      default:      region_words = 11'd0;
    endcase
  endfunction

  logic [10:0] pre_words;
  logic [10:0] deal_words;
  logic [3:0]  fits_plain;
  logic [3:0]  fits_after;

  always_comb begin
    logic [10:0] need;
    pre_words  = region_words(pre_kind, pre_data[5:0]);
    deal_words = region_words(deal_kind, deal_data[5:0]);
    need       = pre_words + ((pre_kind == KIND_RUN) ? 11'(RESERVE) : 11'd0);
    for (int k = 0; k < 4; k++) begin
      logic [10:0] used;
      logic [11:0] free;
      logic [11:0] free_after;
      logic        queue_room;
      logic        queue_room_after;
      used             = deal_ptr[k] - read_ptr[k];
      free             = 12'd1024 - 12'(used);
      free_after       = free - 12'(deal_words);
      queue_room       = trailer_count[k] < 2'd2;
      queue_room_after = trailer_count[k] == 2'd0 || deal_kind != KIND_TRAILER;
      fits_plain[k] = free >= 12'(need) && (pre_kind != KIND_TRAILER || queue_room);
      fits_after[k] = !free_after[11] && free_after >= 12'(need)
                      && (pre_kind != KIND_TRAILER || (queue_room && queue_room_after));
    end
  end

  // argmin of the backlogs, lowest index on a tie, resynchronizing lanes
  // excluded, as a one-hot choice from the six pairwise compares
  logic [1:0] chosen;
  logic [3:0] chosen_hot;
  logic       any_lane;
  logic [3:0] fits;

  always_comb begin
    logic [11:0] key [4];
    for (int k = 0; k < 4; k++) key[k] = {resync[k], backlog[k]};
    for (int k = 0; k < 4; k++) begin
      chosen_hot[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k) chosen_hot[k] = chosen_hot[k] && key[k] < key[j];
        if (j > k) chosen_hot[k] = chosen_hot[k] && key[k] <= key[j];
      end
    end
    chosen   = {chosen_hot[3] || chosen_hot[2], chosen_hot[3] || chosen_hot[1]};
    any_lane = resync != 4'hF;
    for (int k = 0; k < 4; k++) begin
      fits[k] = previous_hit[k] ? deal_fits_after[k] : deal_fits_plain[k];
    end
  end

  logic       deal_accept;
  logic [3:0] deal_hit;
  logic [3:0] start_accept;
  logic [2:0] start_omitted;

  always_comb begin
    logic single;
    single        = deal_kind == KIND_RUN || deal_kind == KIND_TRAILER;
    deal_accept   = deal_go && single && any_lane && (chosen_hot & fits) != 4'h0;
    start_accept  = (deal_go && deal_kind == KIND_START) ? fits : 4'h0;
    start_omitted = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (deal_go && deal_kind == KIND_START && !fits[k]) start_omitted = start_omitted + 3'd1;
    end
    deal_hit = start_accept | (deal_accept ? chosen_hot : 4'h0);
  end

  // backlog: add the full length to the chosen lane, drain from registered transfers
  logic [8:0] backlog_add;

  always_comb begin
    case (deal_kind)
      KIND_TRAILER: backlog_add = 9'(TRAILER_WORDS);
      KIND_START:   backlog_add = 9'd4;
      default:      backlog_add = 9'(deal_data[5:0]);
    endcase
  end

  // Both sums are formed from registers, and only the choice waits for the
  // argmin, which keeps the dealer loop in one cycle.
  logic [10:0] backlog_drained [4];
  logic [10:0] backlog_loaded  [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      backlog_drained[k] = backlog[k] - 11'(sent[k]);
      backlog_loaded[k]  = backlog[k] + 11'(backlog_add) - 11'(sent[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) backlog[k] <= 11'd0;
    end else begin
      for (int k = 0; k < 4; k++) backlog[k] <= deal_hit[k] ? backlog_loaded[k] : backlog_drained[k];
    end
  end

  // pipeline registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid       <= 1'b0;
      deal_valid      <= 1'b0;
      previous_hit    <= 4'h0;
      pre_kind        <= 2'd0;
      pre_data        <= 16'd0;
      deal_kind       <= 2'd0;
      deal_data       <= 16'd0;
      deal_fits_plain <= 4'h0;
      deal_fits_after <= 4'h0;
    end else begin
      if (pre_load) begin
        pre_valid <= rq_valid;
        pre_kind  <= rq_kind;
        pre_data  <= rq_data;
      end
      if (deal_load) begin
        deal_valid      <= pre_valid;
        deal_kind       <= pre_kind;
        deal_data       <= pre_data;
        deal_fits_plain <= fits_plain;
        deal_fits_after <= fits_after;
        previous_hit    <= deal_hit;
      end
    end
  end

  // region pointers, resynchronization and rows of the frame
  logic [7:0] rows_dealt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) deal_ptr[k] <= 11'd0;
      resync     <= 4'hF;
      rows_dealt <= 8'd0;
    end else if (deal_go) begin
      for (int k = 0; k < 4; k++) begin
        if (deal_hit[k]) deal_ptr[k] <= deal_ptr[k] + deal_words;
      end
      case (deal_kind)
        KIND_START: begin
          resync     <= ~fits;
          rows_dealt <= 8'd0;
        end
        KIND_TRAILER: begin
          if (!deal_accept && any_lane) resync[chosen] <= 1'b1;
        end
        KIND_EOR: begin
          rows_dealt <= rows_dealt + 8'd1;
        end
        default: ;
      endcase
    end
  end

  // results to the index builder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ix_start        <= 1'b0;
      ix_record       <= 1'b0;
      ix_eor          <= 1'b0;
      ix_accepted     <= 1'b0;
      ix_frame        <= 16'd0;
      ix_words        <= 6'd0;
      ix_continuation <= 1'b0;
      ix_row          <= 8'd0;
      ix_row_drop     <= 1'b0;
    end else begin
      ix_start        <= deal_go && deal_kind == KIND_START;
      ix_record       <= deal_go && deal_kind == KIND_RUN;
      ix_eor          <= deal_go && deal_kind == KIND_EOR;
      ix_accepted     <= deal_accept;
      ix_frame        <= deal_data;
      ix_words        <= deal_data[5:0];
      ix_continuation <= deal_data[6];
      ix_row          <= deal_data[7:0];
      ix_row_drop     <= deal_data[8];
    end
  end

  // ==========================================================================
  // Trailer queues, two entries per lane
  // ==========================================================================

  // The head entry is always entry 0, so the lane readers need no pointer.
  // A finished trailer leaves the queue one cycle after its last entry,
  // because that entry's grant arrives late in the cycle.
  logic [10:0] trailer_pos   [4][2];
  logic [15:0] trailer_frame [4][2];
  logic [7:0]  trailer_rows  [4][2];
  logic [3:0]  trailer_push;
  logic [3:0]  trailer_finished;

  always_comb begin
    for (int k = 0; k < 4; k++) trailer_push[k] = deal_accept && deal_kind == KIND_TRAILER && deal_hit[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_finished <= 4'h0;
      for (int k = 0; k < 4; k++) trailer_count[k] <= 2'd0;
    end else begin
      trailer_finished <= trailer_done;
      for (int k = 0; k < 4; k++) begin
        trailer_count[k] <= trailer_count[k] + 2'(trailer_push[k]) - 2'(trailer_finished[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic slot;
      slot = trailer_count[k] == 2'd2 || (trailer_count[k] == 2'd1 && !trailer_finished[k]);
      if (trailer_finished[k]) begin
        trailer_pos[k][0]   <= trailer_pos[k][1];
        trailer_frame[k][0] <= trailer_frame[k][1];
        trailer_rows[k][0]  <= trailer_rows[k][1];
      end
      if (trailer_push[k]) begin
        trailer_pos[k][slot]   <= deal_ptr[k] + 11'd2;
        trailer_frame[k][slot] <= deal_data;
        trailer_rows[k][slot]  <= rows_dealt;
      end
    end
  end

  // ==========================================================================
  // Dealt items to the copy engine
  // ==========================================================================

  logic [29:0] dealt [DEALT_DEPTH];
  logic [1:0]  dealt_write;
  logic [1:0]  dealt_read;
  logic        dealt_push;
  logic [29:0] dealt_item;
  logic        dealt_pop;

  always_comb begin
    dealt_push = 1'b0;
    dealt_item = '0;
    if (deal_go) begin
      case (deal_kind)
        KIND_RUN: begin
          dealt_push = 1'b1;
          dealt_item = {deal_accept ? COPY_RUN : COPY_SKIP, chosen, 4'h0, 6'(deal_data[5:0]), 16'd0};
        end
        KIND_START: begin
          dealt_push = 1'b1;
          dealt_item = {COPY_START, 2'd0, start_accept, 6'd4, deal_data};
        end
        KIND_TRAILER: begin
          dealt_push = deal_accept;
          dealt_item = {COPY_TRAILER, chosen, 4'h0, 6'd2, deal_data};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (dealt_push) dealt[dealt_write] <= dealt_item;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dealt_write <= 2'd0;
      dealt_read  <= 2'd0;
      dealt_count <= 3'd0;
    end else begin
      dealt_write <= dealt_write + 2'(dealt_push);
      dealt_read  <= dealt_read + 2'(dealt_pop);
      dealt_count <= dealt_count + 3'(dealt_push) - 3'(dealt_pop);
    end
  end

  // ==========================================================================
  // Copy engine, ring words and frame words to the write assemblers
  // ==========================================================================

  logic [1:0]  copy_kind;
  logic [1:0]  copy_lane;
  logic [3:0]  copy_mask;
  logic [5:0]  copy_words;
  logic [15:0] copy_frame;
  logic [5:0]  copy_progress;
  logic [1:0]  start_lane;

  logic         copy_feed_valid;
  logic [1:0]   copy_feed_lane;
  logic [3:0]   copy_feed_count;
  logic [127:0] copy_feed_source;
  logic [2:0]   copy_feed_rotate;

  // The ring window comes in ring slots. The low bits of the ring read
  // pointer are followed here, and the write assembler rotates once for both.
  logic [2:0]   ring_phase;

  assign {copy_kind, copy_lane, copy_mask, copy_words, copy_frame} = dealt[dealt_read];

  always_comb begin
    logic       copy_valid;
    logic [5:0] remaining;
    copy_valid       = dealt_count != 3'd0;
    remaining        = copy_words - copy_progress;
    copy_feed_valid  = 1'b0;
    copy_feed_lane   = copy_lane;
    copy_feed_count  = 4'd0;
    copy_feed_source = ring_window;
    copy_feed_rotate = ring_phase;
    ring_consume     = 6'd0;
    dealt_pop        = 1'b0;
    fs_pop           = 1'b0;
    if (copy_valid) begin
      case (copy_kind)
        COPY_RUN: begin
          copy_feed_valid = 1'b1;
          copy_feed_count = (remaining > 6'd8) ? 4'd8 : 4'(remaining);
          ring_consume    = 6'(copy_feed_count);
          dealt_pop       = remaining <= 6'd8;
        end
        COPY_SKIP: begin
          ring_consume = copy_words;
          dealt_pop    = 1'b1;
        end
        COPY_START: begin
          copy_feed_valid  = copy_mask[start_lane];
          copy_feed_lane   = start_lane;
          copy_feed_count  = 4'd4;
          copy_feed_source = {64'd0, copy_frame, fs_threshold, fs_pulse_id, 14'h1000, start_lane};
          copy_feed_rotate = 3'd0;
          dealt_pop        = start_lane == 2'd3;
          fs_pop           = start_lane == 2'd3;
        end
        default: begin
          copy_feed_valid  = 1'b1;
          copy_feed_count  = 4'd2;
          copy_feed_source = {96'd0, copy_frame, 16'h8000};
          copy_feed_rotate = 3'd0;
          dealt_pop        = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_progress <= 6'd0;
      start_lane    <= 2'd0;
      ring_phase    <= 3'd0;
    end else begin
      ring_phase <= ring_phase + 3'(ring_consume);
      if (dealt_pop) copy_progress <= 6'd0;
      else if (dealt_count != 3'd0 && copy_kind == COPY_RUN) copy_progress <= copy_progress + 6'(copy_feed_count);
      if (dealt_count != 3'd0 && copy_kind == COPY_START) start_lane <= start_lane + 2'd1;
    end
  end

  // feed register, with the line position and masks of the write assembler
  logic         feed_valid;
  logic [1:0]   feed_lane;
  logic [3:0]   feed_count;
  logic [127:0] feed_source;
  logic [2:0]   feed_position;
  logic [2:0]   feed_shift;
  logic         feed_completes;
  logic [7:0]   feed_first_mask;
  logic [7:0]   feed_spill_mask;
  logic         feed_gclk;

  logic [2:0]   copy_position;
  logic         copy_completes;
  logic [7:0]   copy_first_mask;
  logic [7:0]   copy_spill_mask;

  always_comb begin
    logic [4:0] end_slot;
    if (feed_valid && feed_lane == copy_feed_lane) copy_position = feed_position + 3'(feed_count);
    else copy_position = assemble_ptr[copy_feed_lane][2:0];
    end_slot       = 5'(copy_position) + 5'(copy_feed_count);
    copy_completes = copy_feed_valid && end_slot >= 5'd8;
    for (int s = 0; s < 8; s++) begin
      copy_first_mask[s] = copy_feed_valid && 5'(s) >= 5'(copy_position) && 5'(s) < end_slot;
      copy_spill_mask[s] = copy_feed_valid && 5'(s) + 5'd8 < end_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid      <= 1'b0;
      feed_completes  <= 1'b0;
      feed_first_mask <= 8'h00;
      feed_spill_mask <= 8'h00;
    end else begin
      feed_valid      <= copy_feed_valid;
      feed_completes  <= copy_completes;
      feed_first_mask <= copy_first_mask;
      feed_spill_mask <= copy_spill_mask;
    end
  end

  zsc_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (copy_feed_valid),
    .test_enable (scan_en),
    .gclk        (feed_gclk)
  );

  always_ff @(posedge feed_gclk) begin
    feed_lane     <= copy_feed_lane;
    feed_count    <= copy_feed_count;
    feed_source   <= copy_feed_source;
    feed_position <= copy_position;
    feed_shift    <= copy_feed_rotate - copy_position;
  end

  // ==========================================================================
  // Write assemblers and port A
  // ==========================================================================

  logic [10:0]  assemble_ptr [4];
  logic [127:0] assemble_line [4];
  logic [7:0]   assemble_new [4];
  logic [1:0]   partial_turn;

  logic [15:0]  aligned [8];
  logic [7:0]   first_mask;
  logic [7:0]   spill_mask;
  logic         completes;
  logic [127:0] merged;

  assign completes  = feed_completes;
  assign first_mask = feed_first_mask;
  assign spill_mask = feed_spill_mask;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] source_slot;
      source_slot = 3'(s) + feed_shift;
      aligned[s]  = feed_source[16*source_slot +: 16];
      merged[16*s +: 16] = first_mask[s] ? aligned[s] : assemble_line[feed_lane][16*s +: 16];
    end
  end

  logic         write_next;
  logic [1:0]   write_lane;
  logic         write_full;
  logic [127:0] write_line;
  logic [7:0]   write_mask;

  always_comb begin
    logic [3:0] pending;
    logic       found;
    for (int k = 0; k < 4; k++) begin
      pending[k] = assemble_new[k] != 8'h00 || (feed_valid && feed_lane == 2'(k));
    end
    write_full = completes;
    write_lane = feed_lane;
    found      = completes;
    for (int i = 0; i < 4; i++) begin
      if (!found && pending[2'(partial_turn + 2'(i))]) begin
        found      = 1'b1;
        write_lane = 2'(partial_turn + 2'(i));
      end
    end
    write_next = found;
    if (feed_valid && write_lane == feed_lane) begin
      write_line = merged;
      write_mask = assemble_new[feed_lane] | first_mask;
    end else begin
      write_line = assemble_line[write_lane];
      write_mask = assemble_new[write_lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_turn <= 2'd0;
      for (int k = 0; k < 4; k++) begin
        assemble_ptr[k] <= 11'd0;
        assemble_new[k] <= 8'h00;
        visible[k]      <= 11'd0;
      end
    end else begin
      if (write_next && !write_full) partial_turn <= write_lane + 2'd1;
      for (int k = 0; k < 4; k++) begin
        logic fed;
        logic written;
        fed     = feed_valid && feed_lane == 2'(k);
        written = write_next && write_lane == 2'(k);
        if (fed) assemble_ptr[k] <= assemble_ptr[k] + 11'(feed_count);
        if (fed && completes) begin
          assemble_new[k] <= spill_mask;
          visible[k]      <= {assemble_ptr[k][10:3] + 8'd1, 3'd0};
        end else if (written) begin
          assemble_new[k] <= 8'h00;
          visible[k]      <= fed ? assemble_ptr[k] + 11'(feed_count) : assemble_ptr[k];
        end else if (fed) begin
          assemble_new[k] <= assemble_new[k] | first_mask;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) assemble_line[feed_lane] <= completes ? {aligned[7], aligned[6], aligned[5], aligned[4],
                                                             aligned[3], aligned[2], aligned[1], aligned[0]}
                                                          : merged;
  end

  // port A registers
  logic         wa_en;
  logic [8:0]   wa_addr;
  logic [127:0] wa_data;
  logic [127:0] wa_mask;
  logic [8:0]   write_addr_next;
  logic         wa_gclk;

  assign write_addr_next = {write_lane, assemble_ptr[write_lane][9:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) wa_en <= 1'b0;
    else wa_en <= write_next;
  end

  zsc_clock_gate u_wa_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gclk        (wa_gclk)
  );

  always_ff @(posedge wa_gclk) begin
    wa_addr <= write_addr_next;
    wa_data <= write_line;
    for (int s = 0; s < 8; s++) wa_mask[16*s +: 16] <= {16{write_mask[s]}};
  end

  // ==========================================================================
  // Lane readers and port B
  // ==========================================================================

  localparam int D = LANE_FIFO_DEPTH;

  logic [3:0]  trailer_mode;
  logic [7:0]  entry_index [4];
  logic [3:0]  abandoned;
  logic [5:0]  in_flight [4];
  logic [1:0]  read_turn;
  logic [3:0]  reach_trailer;
  logic [3:0]  popped;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      reach_trailer[k] = !trailer_mode[k] && !trailer_finished[k] && trailer_count[k] != 2'd0
                         && trailer_pos[k][0] == read_ptr[k];
    end
  end

  // Port B is shared in fixed slots, one lane per cycle in turn. The fetch of
  // a slot is planned over the two cycles before it. The region pointers are
  // gathered first and the distances taken in the next cycle, from the lane's
  // FIFO state then. Only that cycle's FIFO pop is added in the slot, so the
  // free count stays exact. Words that turn visible meanwhile, or a trailer
  // dealt meanwhile, wait for the next slot. A trailer dealt later always
  // lies beyond the visible words.
  logic [3:0]  gather_select;
  logic [3:0]  plan_select;
  logic [10:0] plan_pointer;
  logic [10:0] plan_visible;
  logic [10:0] plan_head;
  logic        plan_bounded;
  logic        plan_ready;
  logic        plan_room;
  logic [3:0]  plan_count;
  logic [3:0]  plan_count_popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_select <= 4'b0100;
      plan_select   <= 4'b0010;
    end else begin
      gather_select <= {gather_select[2:0], gather_select[3]};
      plan_select   <= {plan_select[2:0], plan_select[3]};
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] pointer;
    logic [10:0] limit;
    logic [10:0] head;
    logic        bounded;
    pointer = '0;
    limit   = '0;
    head    = '0;
    bounded = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (gather_select[k]) begin
        pointer = pointer | read_ptr[k];
        limit   = limit | visible[k];
        head    = head | trailer_pos[k][0];
        bounded = bounded | (trailer_count[k] != 2'd0);
      end
    end
    plan_pointer <= pointer;
    plan_visible <= limit;
    plan_head    <= head;
    plan_bounded <= bounded;
  end

  // Distances are clipped to 8 words before the minimum is taken.
  function automatic logic [3:0] clip(input logic [10:0] distance);
    clip = (distance[10:3] != 8'd0) ? 4'd8 : 4'(distance[2:0]);
  endfunction

  always_comb begin
    logic       waiting;
    logic [4:0] filled;
    logic [5:0] in_transit;
    logic [5:0] free;
    logic [3:0] n;
    logic [3:0] to_visible;
    logic [3:0] to_trailer;
    waiting    = 1'b0;
    filled     = '0;
    in_transit = '0;
    for (int k = 0; k < 4; k++) begin
      if (plan_select[k]) begin
        waiting    = waiting | trailer_mode[k];
        filled     = filled | fifo_count[k];
        in_transit = in_transit | in_flight[k];
      end
    end
    to_visible = clip(plan_visible - plan_pointer);
    to_trailer = plan_bounded ? clip(plan_head - plan_pointer) : 4'd8;
    free       = 6'(D) - 6'(filled) - in_transit;
    n          = plan_pointer[0] ? 4'd7 : 4'd8;
    if (to_visible < n) n = to_visible;
    if (to_trailer < n) n = to_trailer;
    plan_count        = (free < 6'(n)) ? 4'(free) : n;
    plan_count_popped = (free + 6'd1 < 6'(n)) ? 4'(free + 6'd1) : n;
    plan_ready        = !waiting && n != 4'd0;
    plan_room         = free != 6'd0;
  end

  logic        fetch_ready;
  logic        fetch_room;
  logic [3:0]  fetch_plain;
  logic [3:0]  fetch_popped;
  logic [2:0]  fetch_offset;
  logic [6:0]  fetch_line;
  logic [6:0]  fetch_line_next;
  logic [3:0]  fetch_count;
  logic        port_a_clash;
  logic        read_grant_valid;
  logic [1:0]  read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ready <= 1'b0;
      fetch_room  <= 1'b0;
    end else begin
      fetch_ready <= plan_ready;
      fetch_room  <= plan_room;
    end
  end

  always_ff @(posedge clk) begin
    fetch_plain     <= plan_count;
    fetch_popped    <= plan_count_popped;
    fetch_offset    <= plan_pointer[2:0];
    fetch_line      <= plan_pointer[9:3];
    fetch_line_next <= plan_pointer[9:3] + 7'd1;
  end

  // port B never reads a line that port A writes in the same cycle
  always_comb begin
    logic [6:0] write_line_index;
    write_line_index = assemble_ptr[read_turn][9:3];
    port_a_clash     = write_next && write_lane == read_turn
                       && (write_line_index == fetch_line || write_line_index == fetch_line_next);
    fetch_count      = popped[read_turn] ? fetch_popped : fetch_plain;
    read_grant       = read_turn;
    read_grant_valid = fetch_ready && (fetch_room || popped[read_turn]) && !port_a_clash;
  end

  // trailer entries
  logic [3:0] entry_push;
  logic [3:0] entry_invalid;

  logic [3:0] entry_ready;
  logic [3:0] entry_beyond;
  logic [3:0] entry_room;
  logic [3:0] entry_pushed;
  logic [7:0] entry_following [4];

  // An entry is two words and a lane sends at most one word per cycle, so a
  // lane asks for an entry at most every other cycle. The request is then
  // formed from registers judged in the cycle before, which the push of an
  // entry would have changed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_room   <= 4'h0;
      entry_beyond <= 4'h0;
      entry_pushed <= 4'h0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [5:0] free;
        free            = 6'(D) - 6'(fifo_count[k]) - in_flight[k];
        entry_room[k]   <= trailer_mode[k] && free >= 6'd2;
        entry_beyond[k] <= entry_index[k] >= trailer_rows[k][0] || abandoned[k];
      end
      entry_pushed <= entry_push;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_following[k]   = entry_index[k] + 8'd1;
      entry_ready[k]       = entry_room[k] && !entry_pushed[k];
      tr_request[k]        = entry_ready[k] && !entry_beyond[k];
      tr_table[k]          = trailer_frame[k][0][0];
      tr_entry[8*k +: 8]   = entry_index[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_invalid[k] = entry_beyond[k] || tr_abandon[k];
      entry_push[k]    = entry_ready[k] && (entry_beyond[k] || tr_abandon[k] || tr_grant[k]);
      trailer_done[k]  = entry_push[k] && entry_index[k] == 8'd191;
    end
  end

  // port B registers and the tag pipeline
  logic        rb_en;
  logic [8:0]  rb_addr [4];
  logic        tag_valid [3];
  logic [1:0]  tag_lane [3];
  logic [2:0]  tag_offset [3];
  logic [3:0]  tag_count [3];
  logic [3:0]  entry_tag_valid [3];
  logic [3:0]  entry_tag_invalid [3];
  logic [3:0]  entry_tag_table [3];
  logic [3:0]  written_count [4];
  logic [3:0]  fifo_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_en     <= 1'b0;
      read_turn <= 2'd0;
      for (int p = 0; p < 3; p++) begin
        tag_valid[p]       <= 1'b0;
        entry_tag_valid[p] <= 4'h0;
      end
    end else begin
      rb_en <= read_grant_valid;
      read_turn <= read_turn + 2'd1;
      tag_valid[0]       <= read_grant_valid;
      entry_tag_valid[0] <= entry_push;
      for (int p = 1; p < 3; p++) begin
        tag_valid[p]       <= tag_valid[p-1];
        entry_tag_valid[p] <= entry_tag_valid[p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    // A fetch runs past the end of its line. Macro m reads the next line when
    // both of its words lie before the read offset.
    if (read_grant_valid) begin
      for (int m = 0; m < 4; m++) begin
        if (3'(2 * m + 1) < fetch_offset) rb_addr[m] <= {read_grant, fetch_line_next};
        else rb_addr[m] <= {read_grant, fetch_line};
      end
      tag_lane[0]   <= read_grant;
      tag_offset[0] <= fetch_offset;
      tag_count[0]  <= fetch_count;
    end
    entry_tag_invalid[0] <= entry_invalid;
    entry_tag_table[0]   <= tr_table;
    for (int p = 1; p < 3; p++) begin
      tag_lane[p]          <= tag_lane[p-1];
      tag_offset[p]        <= tag_offset[p-1];
      tag_count[p]         <= tag_count[p-1];
      entry_tag_invalid[p] <= entry_tag_invalid[p-1];
      entry_tag_table[p]   <= entry_tag_table[p-1];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      written_count[k] = 4'd0;
      fifo_write[k]    = 1'b0;
      if (tag_valid[2] && tag_lane[2] == 2'(k)) begin
        written_count[k] = tag_count[2];
        fifo_write[k]    = 1'b1;
      end
      if (entry_tag_valid[2][k]) begin
        written_count[k] = 4'd2;
        fifo_write[k]    = 1'b1;
      end
    end
  end

  // reader state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_mode <= 4'h0;
      abandoned    <= 4'h0;
      for (int k = 0; k < 4; k++) begin
        read_ptr[k]    <= 11'd0;
        entry_index[k] <= 8'd0;
        in_flight[k]   <= 6'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [5:0] landed;
        landed = in_flight[k] - 6'(written_count[k]);
        if (read_grant_valid && read_grant == 2'(k)) begin
          read_ptr[k]  <= read_ptr[k] + 11'(fetch_count);
          in_flight[k] <= landed + 6'(fetch_count);
        end else if (entry_push[k]) begin
          in_flight[k] <= landed + 6'd2;
        end else begin
          in_flight[k] <= landed;
        end

        if (reach_trailer[k]) begin
          trailer_mode[k] <= 1'b1;
          entry_index[k]  <= 8'd0;
          abandoned[k]    <= 1'b0;
        end else if (entry_push[k]) begin
          entry_index[k] <= entry_following[k];
          if (tr_abandon[k]) abandoned[k] <= 1'b1;
          if (trailer_done[k]) trailer_mode[k] <= 1'b0;
        end
      end
    end
  end

  // A table write by a later frame kills every waiting trailer of that table
  // whose next entry it reaches, and the flag stays set until the trailer
  // leaves its queue. Only a write abandons a trailer, never a frame that
  // takes the table and is aborted before its first row.
  logic       ix_table;
  logic [1:0] trailer_dead [4];
  logic [1:0] trailer_hit  [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ix_table <= 1'b0;
    else if (deal_go && deal_kind == KIND_START) ix_table <= deal_data[0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      trailer_hit[k][0] = ix_eor && trailer_frame[k][0][0] == ix_table
                          && (!trailer_mode[k] || entry_index[k] <= ix_row);
      trailer_hit[k][1] = ix_eor && trailer_frame[k][1][0] == ix_table;
      tr_dead[k]        = trailer_dead[k][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) trailer_dead[k] <= 2'b00;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] dead;
        logic       slot;
        dead = trailer_dead[k] | trailer_hit[k];
        slot = trailer_count[k] == 2'd2 || (trailer_count[k] == 2'd1 && !trailer_finished[k]);
        if (trailer_finished[k]) dead = {1'b0, dead[1]};
        if (trailer_push[k]) dead[slot] = 1'b0;
        trailer_dead[k] <= dead;
      end
    end
  end

  // ==========================================================================
  // Run buffer macros
  // ==========================================================================

  logic [127:0] rb_data;
  logic [127:0] captured;
  logic         capture_gclk;

  zsc_sram_2p_512x32 u_rb_0 (
    .clk     (clk),
    .wr_en   (wa_en),
    .wr_addr (wa_addr),
    .wr_data (wa_data[31:0]),
    .wr_mask (wa_mask[31:0]),
    .rd_en   (rb_en),
    .rd_addr (rb_addr[0]),
    .rd_data (rb_data[31:0])
  );

  zsc_sram_2p_512x32 u_rb_1 (
    .clk     (clk),
    .wr_en   (wa_en),
    .wr_addr (wa_addr),
    .wr_data (wa_data[63:32]),
    .wr_mask (wa_mask[63:32]),
    .rd_en   (rb_en),
    .rd_addr (rb_addr[1]),
    .rd_data (rb_data[63:32])
  );

  zsc_sram_2p_512x32 u_rb_2 (
    .clk     (clk),
    .wr_en   (wa_en),
    .wr_addr (wa_addr),
    .wr_data (wa_data[95:64]),
    .wr_mask (wa_mask[95:64]),
    .rd_en   (rb_en),
    .rd_addr (rb_addr[2]),
    .rd_data (rb_data[95:64])
  );

  zsc_sram_2p_512x32 u_rb_3 (
    .clk     (clk),
    .wr_en   (wa_en),
    .wr_addr (wa_addr),
    .wr_data (wa_data[127:96]),
    .wr_mask (wa_mask[127:96]),
    .rd_en   (rb_en),
    .rd_addr (rb_addr[3]),
    .rd_data (rb_data[127:96])
  );

  // capture registers at the macro outputs, no logic in front
  zsc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tag_valid[1]),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    captured <= rb_data;
  end

  // ==========================================================================
  // Lane FIFOs and lane ports
  // ==========================================================================

  // Alignment crossbar, one for all lanes because only one lane takes a
  // fetched line in a cycle. Trailer entries are placed per lane.
  logic [2:0]  write_slot [4];
  logic [2:0]  next_slot [4];
  logic [2:0]  fetch_shift;
  logic [15:0] fetched [8];

  // the shift is formed a cycle early, from the FIFO's next write slot
  always_ff @(posedge clk) begin
    fetch_shift <= next_slot[tag_lane[1]] - tag_offset[1];
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] source_slot;
      source_slot = 3'(s) - fetch_shift;
      fetched[s]  = captured[16*source_slot +: 16];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [127:0] line;
    logic [31:0]  entry;

    always_comb begin
      entry = entry_tag_invalid[2][k] ? 32'hFFFF_FFFF : tr_data[32*entry_tag_table[2][k] +: 32];
      for (int s = 0; s < 8; s++) begin
        if (!entry_tag_valid[2][k]) line[16*s +: 16] = fetched[s];
        else if (3'(s) == write_slot[k]) line[16*s +: 16] = entry[31:16];
        else line[16*s +: 16] = entry[15:0];
      end
    end

    zsc_packer_lane_fifo #(
      .DEPTH (LANE_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .wr_valid   (fifo_write[k]),
      .wr_count   (written_count[k]),
      .wr_line    (line),
      .write_slot (write_slot[k]),
      .next_slot  (next_slot[k]),
      .count      (fifo_count[k]),
      .popped     (popped[k]),
      .sent       (sent[k]),
      .ln_data    (ln_data[16*k +: 16]),
      .ln_valid   (ln_valid[k]),
      .ln_ready   (ln_ready[k])
    );
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Events are counted one cycle late, to keep the counters off the dealer.
  logic [3:0] dropped_now;
  logic [3:0] omitted_now;

  // A frame's counts are final once its trailer is dealt or omitted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_now <= 4'd0;
      omitted_now <= 4'd0;
      frame_dealt <= 1'b0;
    end else begin
      frame_dealt <= deal_go && deal_kind == KIND_TRAILER;
      dropped_now <= 4'(rb_dropped) + 4'(deal_go && deal_kind == KIND_RUN && !deal_accept);
      omitted_now <= rb_omitted + 4'(start_omitted) + 4'(deal_go && deal_kind == KIND_TRAILER && !deal_accept);
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [3:0] step);
    logic [16:0] sum;
    sum = 17'(value) + 17'(step);
    saturate = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_dropped <= 16'd0;
      cnt_omitted <= 16'd0;
    end else begin
      cnt_dropped <= saturate(cnt_dropped, dropped_now);
      cnt_omitted <= saturate(cnt_omitted, omitted_now);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A fetched line's first word must reach ln_data within 7 cycles when the lane
  // is ready and its FIFO empty.
  logic [3:0] latency_armed;
  logic [2:0] latency_age [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_armed <= 4'h0;
      for (int k = 0; k < 4; k++) latency_age[k] <= 3'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (read_grant_valid && read_grant == 2'(k) && fifo_count[k] == 5'd0 && in_flight[k] == 6'd0
            && !ln_valid[k] && !latency_armed[k]) begin
          latency_armed[k] <= 1'b1;
          latency_age[k]   <= 3'd0;
        end else if (latency_armed[k]) begin
          if (ln_valid[k]) latency_armed[k] <= 1'b0;
          latency_age[k] <= latency_age[k] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    begin
      for (int k = 0; k < 4; k++) begin
        assert (!(latency_armed[k] && !ln_valid[k] && latency_age[k] == 3'd6))
          else $error("zsc_packer: lane %0d fetch took more than 7 cycles to reach ln_data", k);
      end
      assert (!(dealt_push && dealt_count == 3'(DEALT_DEPTH)))
        else $error("zsc_packer: dealt queue overflow");
    end
  end

endmodule
