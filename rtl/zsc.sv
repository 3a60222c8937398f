// ============================================================================
// zsc.sv
// Sparse event compressor and link packer
// ============================================================================

module zsc #(
  parameter int LANE_FIFO_DEPTH = 8
) (
  input  logic         clk_pix,
  input  logic         rst_pix_n,
  input  logic         clk_ahb,
  input  logic         rst_ahb_n,

  input  logic         px_valid,
  input  logic         px_sof,
  input  logic         px_sor,
  input  logic [15:0]  px_pulse_id,
  input  logic [127:0] px_data,
  input  logic         pt_valid,
  input  logic [15:0]  pt_pulse_id,

  output logic [63:0]  ln_data,
  output logic [3:0]   ln_valid,
  input  logic [3:0]   ln_ready,

  input  logic [95:0]  trim_in,
  output logic [95:0]  trim_out,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic         word_valid;
  logic         word_sof;
  logic         word_last;
  logic [7:0]   word_row;
  logic [4:0]   word_index;
  logic [127:0] word_data;
  logic [15:0]  frame_number;
  logic [15:0]  frame_pulse_id;
  logic         frame_abort;
  logic         frame_abort_judged;
  logic [15:0]  framing_errors;
  logic [15:0]  pt_last_id;
  logic [15:0]  pt_announced;

  zsc_input u_input (
    .clk                (clk_pix),
    .rst_n              (rst_pix_n),
    .scan_en            (scan_en),
    .px_valid           (px_valid),
    .px_sof             (px_sof),
    .px_sor             (px_sor),
    .px_pulse_id        (px_pulse_id),
    .px_data            (px_data),
    .pt_valid           (pt_valid),
    .pt_pulse_id        (pt_pulse_id),
    .word_valid         (word_valid),
    .word_sof           (word_sof),
    .word_last          (word_last),
    .word_row           (word_row),
    .word_index         (word_index),
    .word_data          (word_data),
    .frame_number       (frame_number),
    .frame_pulse_id     (frame_pulse_id),
    .frame_abort        (frame_abort),
    .frame_abort_judged (frame_abort_judged),
    .framing_errors     (framing_errors),
    .pt_last_id         (pt_last_id),
    .pt_announced       (pt_announced)
  );

  // ==========================================================================
  // Threshold and neighborhood
  // ==========================================================================

  logic         frame_start;
  logic [15:0]  thr_frame;
  logic         frame_done;
  logic         frame_done_abort;
  logic         frame_lost;
  logic [15:0]  stat_frames;
  logic [16:0]  stat_volume;
  logic [15:0]  stat_threshold;
  logic [15:0]  stat_pulse_id;

  logic         pix_loop_en;
  logic [15:0]  pix_thr_global;
  logic [15:0]  pix_thr_step;
  logic [15:0]  pix_thr_min;
  logic [15:0]  pix_thr_max;
  logic [15:0]  pix_link_budget;
  logic [15:0]  pix_low_water;
  logic [383:0] pix_region_offset;

  // Judged stream
  logic         jd_valid;
  logic         jd_sof;
  logic [15:0]  jd_frame;
  logic [15:0]  jd_pulse_id;
  logic [15:0]  jd_threshold;
  logic         jd_word_valid;
  logic [7:0]   jd_row;
  logic [4:0]   jd_word;
  logic [7:0]   jd_keep;
  logic [127:0] jd_data;
  logic         jd_eof;
  logic         jd_abort;

  zsc_threshold u_threshold (
    .clk                (clk_pix),
    .rst_n              (rst_pix_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_sof           (word_sof),
    .word_last          (word_last),
    .word_row           (word_row),
    .word_index         (word_index),
    .word_data          (word_data),
    .frame_number       (frame_number),
    .frame_pulse_id     (frame_pulse_id),
    .frame_abort        (frame_abort),
    .frame_abort_judged (frame_abort_judged),
    .cfg_region_offset  (pix_region_offset),
    .thr_frame          (thr_frame),
    .frame_start        (frame_start),
    .jd_valid           (jd_valid),
    .jd_sof             (jd_sof),
    .jd_frame           (jd_frame),
    .jd_pulse_id        (jd_pulse_id),
    .jd_threshold       (jd_threshold),
    .jd_word_valid      (jd_word_valid),
    .jd_row             (jd_row),
    .jd_word            (jd_word),
    .jd_keep            (jd_keep),
    .jd_data            (jd_data),
    .jd_eof             (jd_eof),
    .jd_abort           (jd_abort),
    .frame_done         (frame_done),
    .frame_done_abort   (frame_done_abort),
    .frame_lost         (frame_lost),
    .stat_frames        (stat_frames),
    .stat_volume        (stat_volume),
    .stat_threshold     (stat_threshold),
    .stat_pulse_id      (stat_pulse_id)
  );

  // ==========================================================================
  // Occupancy loop
  // ==========================================================================

  zsc_occupancy u_occupancy (
    .clk              (clk_pix),
    .rst_n            (rst_pix_n),
    .cfg_loop_en      (pix_loop_en),
    .cfg_thr_global   (pix_thr_global),
    .cfg_thr_step     (pix_thr_step),
    .cfg_thr_min      (pix_thr_min),
    .cfg_thr_max      (pix_thr_max),
    .cfg_link_budget  (pix_link_budget),
    .cfg_low_water    (pix_low_water),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .frame_done_abort (frame_done_abort),
    .frame_volume     (stat_volume),
    .thr_frame        (thr_frame)
  );

  // ==========================================================================
  // Run builder, index builder and lane packer
  // ==========================================================================

  logic         rq_valid;
  logic [1:0]   rq_kind;
  logic [15:0]  rq_data;
  logic         rq_pop;
  logic [127:0] ring_window;
  logic [5:0]   ring_consume;
  logic [15:0]  fs_pulse_id;
  logic [15:0]  fs_threshold;
  logic         fs_pop;
  logic [2:0]   rb_dropped;
  logic [3:0]   rb_omitted;

  logic         ix_start;
  logic [15:0]  ix_frame;
  logic         ix_record;
  logic         ix_accepted;
  logic [5:0]   ix_words;
  logic         ix_continuation;
  logic         ix_eor;
  logic [7:0]   ix_row;
  logic         ix_row_drop;
  logic [3:0]   tr_request;
  logic [3:0]   tr_table;
  logic [31:0]  tr_entry;
  logic [3:0]   tr_dead;
  logic [3:0]   tr_grant;
  logic [3:0]   tr_abandon;
  logic [63:0]  tr_data;

  logic [15:0]  cnt_dropped;
  logic [15:0]  cnt_omitted;
  logic         frame_dealt;
  logic         frame_skipped;
  logic [15:0]  cnt_abandoned;

  zsc_run_builder u_run_builder (
    .clk           (clk_pix),
    .rst_n         (rst_pix_n),
    .scan_en       (scan_en),
    .jd_valid      (jd_valid),
    .jd_sof        (jd_sof),
    .jd_frame      (jd_frame),
    .jd_pulse_id   (jd_pulse_id),
    .jd_threshold  (jd_threshold),
    .jd_word_valid (jd_word_valid),
    .jd_row        (jd_row),
    .jd_word       (jd_word),
    .jd_keep       (jd_keep),
    .jd_data       (jd_data),
    .jd_eof        (jd_eof),
    .jd_abort      (jd_abort),
    .rq_valid      (rq_valid),
    .rq_kind       (rq_kind),
    .rq_data       (rq_data),
    .rq_pop        (rq_pop),
    .ring_window   (ring_window),
    .ring_consume  (ring_consume),
    .fs_pulse_id   (fs_pulse_id),
    .fs_threshold  (fs_threshold),
    .fs_pop        (fs_pop),
    .frame_lost    (frame_lost),
    .rb_dropped    (rb_dropped),
    .rb_omitted    (rb_omitted),
    .frame_skipped (frame_skipped)
  );

  zsc_packer #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_packer (
    .clk             (clk_pix),
    .rst_n           (rst_pix_n),
    .scan_en         (scan_en),
    .rq_valid        (rq_valid),
    .rq_kind         (rq_kind),
    .rq_data         (rq_data),
    .rq_pop          (rq_pop),
    .ring_window     (ring_window),
    .ring_consume    (ring_consume),
    .fs_pulse_id     (fs_pulse_id),
    .fs_threshold    (fs_threshold),
    .fs_pop          (fs_pop),
    .rb_dropped      (rb_dropped),
    .rb_omitted      (rb_omitted),
    .ix_start        (ix_start),
    .ix_frame        (ix_frame),
    .ix_record       (ix_record),
    .ix_accepted     (ix_accepted),
    .ix_words        (ix_words),
    .ix_continuation (ix_continuation),
    .ix_eor          (ix_eor),
    .ix_row          (ix_row),
    .ix_row_drop     (ix_row_drop),
    .tr_request      (tr_request),
    .tr_table        (tr_table),
    .tr_entry        (tr_entry),
    .tr_grant        (tr_grant),
    .tr_abandon      (tr_abandon),
    .tr_dead         (tr_dead),
    .tr_data         (tr_data),
    .ln_data         (ln_data),
    .ln_valid        (ln_valid),
    .ln_ready        (ln_ready),
    .cnt_dropped     (cnt_dropped),
    .cnt_omitted     (cnt_omitted),
    .frame_dealt     (frame_dealt)
  );

  zsc_index_builder u_index_builder (
    .clk             (clk_pix),
    .rst_n           (rst_pix_n),
    .scan_en         (scan_en),
    .ix_start        (ix_start),
    .ix_frame        (ix_frame),
    .ix_record       (ix_record),
    .ix_accepted     (ix_accepted),
    .ix_words        (ix_words),
    .ix_continuation (ix_continuation),
    .ix_eor          (ix_eor),
    .ix_row          (ix_row),
    .ix_row_drop     (ix_row_drop),
    .tr_request      (tr_request),
    .tr_table        (tr_table),
    .tr_entry        (tr_entry),
    .tr_grant        (tr_grant),
    .tr_abandon      (tr_abandon),
    .tr_dead         (tr_dead),
    .tr_data         (tr_data),
    .cnt_abandoned   (cnt_abandoned)
  );

  // ==========================================================================
  // Registers and configuration crossing
  // ==========================================================================

  logic         cfg_loop_en;
  logic [15:0]  cfg_thr_global;
  logic [15:0]  cfg_thr_step;
  logic [15:0]  cfg_thr_min;
  logic [15:0]  cfg_thr_max;
  logic [15:0]  cfg_link_budget;
  logic [15:0]  cfg_low_water;
  logic [383:0] cfg_region_offset;
  logic         status_load;
  logic [15:0]  bank_frames;
  logic [16:0]  bank_volume;
  logic [15:0]  bank_threshold;
  logic [15:0]  bank_dropped;
  logic [15:0]  bank_abandoned;
  logic [15:0]  bank_framing;
  logic [15:0]  bank_omitted;
  logic [31:0]  bank_pulse;
  logic [15:0]  bank_announced;
  logic         frame_input_end;

  assign frame_input_end = (word_valid && word_last) || frame_abort;

  zsc_regs u_regs (
    .clk               (clk_ahb),
    .rst_n             (rst_ahb_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .cfg_loop_en       (cfg_loop_en),
    .cfg_thr_global    (cfg_thr_global),
    .cfg_thr_step      (cfg_thr_step),
    .cfg_thr_min       (cfg_thr_min),
    .cfg_thr_max       (cfg_thr_max),
    .cfg_link_budget   (cfg_link_budget),
    .cfg_low_water     (cfg_low_water),
    .cfg_region_offset (cfg_region_offset),
    .status_load       (status_load),
    .bank_frames       (bank_frames),
    .bank_volume       (bank_volume),
    .bank_threshold    (bank_threshold),
    .bank_dropped      (bank_dropped),
    .bank_abandoned    (bank_abandoned),
    .bank_framing      (bank_framing),
    .bank_omitted      (bank_omitted),
    .bank_pulse        (bank_pulse),
    .bank_announced    (bank_announced)
  );

  zsc_config_cdc u_config_cdc (
    .clk_ahb           (clk_ahb),
    .rst_ahb_n         (rst_ahb_n),
    .clk_pix           (clk_pix),
    .rst_pix_n         (rst_pix_n),
    .scan_en           (scan_en),
    .cfg_loop_en       (cfg_loop_en),
    .cfg_thr_global    (cfg_thr_global),
    .cfg_thr_step      (cfg_thr_step),
    .cfg_thr_min       (cfg_thr_min),
    .cfg_thr_max       (cfg_thr_max),
    .cfg_link_budget   (cfg_link_budget),
    .cfg_low_water     (cfg_low_water),
    .cfg_region_offset (cfg_region_offset),
    .status_load       (status_load),
    .frame_input_end   (frame_input_end),
    .frame_dealt       (frame_dealt),
    .frame_skipped     (frame_skipped),
    .frame_lost        (frame_lost),
    .stat_frames       (stat_frames),
    .stat_volume       (stat_volume),
    .stat_threshold    (stat_threshold),
    .stat_dropped      (cnt_dropped),
    .stat_abandoned    (cnt_abandoned),
    .stat_framing      (framing_errors),
    .stat_omitted      (cnt_omitted),
    .stat_pulse        ({pt_last_id, stat_pulse_id}),
    .stat_announced    (pt_announced),
    .pix_loop_en       (pix_loop_en),
    .pix_thr_global    (pix_thr_global),
    .pix_thr_step      (pix_thr_step),
    .pix_thr_min       (pix_thr_min),
    .pix_thr_max       (pix_thr_max),
    .pix_link_budget   (pix_link_budget),
    .pix_low_water     (pix_low_water),
    .pix_region_offset (pix_region_offset),
    .bank_frames       (bank_frames),
    .bank_volume       (bank_volume),
    .bank_threshold    (bank_threshold),
    .bank_dropped      (bank_dropped),
    .bank_abandoned    (bank_abandoned),
    .bank_framing      (bank_framing),
    .bank_omitted      (bank_omitted),
    .bank_pulse        (bank_pulse),
    .bank_announced    (bank_announced)
  );

  // ==========================================================================
  // Trim bus
  // ==========================================================================

  zsc_trim_pipe u_trim_pipe (
    .clk      (clk_pix),
    .rst_n    (rst_pix_n),
    .trim_in  (trim_in),
    .trim_out (trim_out)
  );

  assign scan_out = 8'd0;

endmodule
