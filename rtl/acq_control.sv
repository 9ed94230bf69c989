// Sequencer and survivor list
//
// The control of the core: the sequencer runs the dwells and passes and owns the
// capture buffers, the phase loader gives the front its code phases, and the survivor
// list keeps u_list_buf with the L5 candidate table beside it.
// verilator lint_off SYMRSVDWORD
module acq_control
  import karajo_pkg::*;
  #(parameter int LANES = 32)
  (
  input  logic              clk,
  input  logic              rst_n,

  // from the ring link: configuration at a start, start and abort pulses
  input  acq_cfg_t          cfg_in,
  input  logic              start,
  input  logic              abort,
  output logic              busy,
  output logic              end_done,
  output logic              end_aborted,
  output logic              end_l1_reset,
  output logic              start_dropped,
  output logic              abort_dropped,
  output core_status_t      status,
  output acq_cfg_t          cfg,

  // L1 capture link
  output logic              arm,
  output logic              arm_new,
  input  logic              l1_full,
  input  cap_info_t         l1_info,
  input  logic              l1_current,
  output logic              l1_release,
  input  logic              l1_lost,
  output logic              l1_in_use,

  // L5 capture link
  output logic              arm_l5,
  input  logic              l5_full,
  input  cap_info_t         l5_info,
  input  logic              l5_current,
  output logic              l5_release,
  input  logic              l5_lost,
  input  logic              l5_stopped,
  input  logic              l5_linked,
  output logic              l5_in_use,

  // front
  output logic              load_start,
  output logic              load_band,
  output logic              load_valid,
  input  logic              load_ready,
  output logic [14:0]       load_phase,
  input  logic              load_done,
  output logic              pass_start,
  output logic              pass_band,
  output logic [31:0]       pass_nco,
  output logic [2:0]        pass_shift,
  output logic              pass_half,
  output logic              epoch_load,
  input  logic              pass_busy,
  input  logic              pass_done,
  input  logic [10:0]       pass_words,
  input  logic [31:0]       pass_checksum,

  // back
  output logic [7:0]        dwell,
  output logic              clear_start,
  input  logic              clear_done,
  output logic              fft_start,
  output logic              fft_band,
  output logic              fft_half,
  output logic              fft_flagged,
  output logic [5:0]        fft_lanes,
  input  logic              fft_free,
  input  logic              test_done,
  input  logic              meta_req,
  input  logic [4:0]        meta_index,
  output logic              meta_ack,
  output logic [9:0]        meta_w,
  output logic [10:0]       meta_p,
  input  logic              lane_done_valid,
  input  logic [4:0]        lane_done_index,
  input  logic [15:0]       lane_done_mask,
  input  logic [7:0]        lane_done_score,
  input  logic              rpt_sent,
  input  logic              rpt_deferred,

  // survivor list buffer
  output logic              list_wr_en,
  output logic [8:0]        list_wr_addr,
  output logic [31:0]       list_wr_data,
  output logic              list_rd_en,
  output logic [8:0]        list_rd_addr,
  input  logic [31:0]       list_rd_data
  );

  localparam int GROUPS = LANES / 10;

  logic [3:0]  state_code;
  logic        taken_start;

  // sequencer to phase loader
  logic        load_go;
  logic        load_go_band;
  logic        load_go_list;
  logic [10:0] load_go_base;
  logic [10:0] load_go_total;
  logic        load_fed;
  logic        load_idle;
  logic        lookup_req;
  logic        lookup_rank;
  logic [8:0]  lookup_value;
  logic        lookup_grant;
  logic        lookup_done;
  logic [10:0] lookup_p;

  // sequencer to survivor list
  logic        test_band;
  logic        test_list;
  logic [9:0]  test_base;
  logic        list_clear;
  logic        build_clear;
  logic        build_commit;
  logic        compact_start;
  logic        compact_stop;
  logic        compact_done;
  logic [15:0] compact_cycles;
  logic        list_mode;
  logic [9:0]  list_len;
  logic        list_overflow;
  logic        list_idle;

  // candidate table
  logic        select_clear;
  logic [5:0]  select_limit;
  logic [5:0]  select_count;
  logic        offer_valid;
  logic [8:0]  offer_entry;
  logic [7:0]  offer_score;
  logic [5:0]  rank;
  logic [8:0]  rank_entry;

  // status events
  logic        l1_taken;
  logic        l5_taken;
  logic        l1_unread;
  logic        l5_unread;
  logic        l5_skipped;
  logic        pass_follows;
  logic        read_done;
  logic        read_band;

  // capture words and checksums reach the ring from the capture side
  // An L1 capture begins at its own boundary, so the dwell takes its epoch from
  // the origin, and the copy in the boundary field is left for synthesis to drop.
  logic unused_info;
  assign unused_info = ^{l1_info.gen, l1_info.words, l1_info.checksum, l1_info.boundary_high, l1_info.boundary_low,
                         l5_info.gen, l5_info.words, l5_info.checksum, l5_info.origin[23:16]};

  assign taken_start = start && !abort && !busy;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_in         (cfg_in),
    .start          (start),
    .abort_req      (abort),
    .busy           (busy),
    .end_done       (end_done),
    .end_aborted    (end_aborted),
    .end_l1_reset   (end_l1_reset),
    .start_dropped  (start_dropped),
    .abort_dropped  (abort_dropped),
    .cfg            (cfg),
    .state_code     (state_code),
    .dwell          (dwell),
    .arm_new        (arm_new),
    .l1_arm         (arm),
    .l5_arm         (arm_l5),
    .l1_full        (l1_full),
    .l1_current     (l1_current),
    .l1_flagged     (l1_info.flagged),
    .l1_boundary    (l1_info.origin),
    .l1_release     (l1_release),
    .l1_lost        (l1_lost),
    .l1_in_use      (l1_in_use),
    .l5_full        (l5_full),
    .l5_current     (l5_current),
    .l5_flagged     (l5_info.flagged),
    .l5_boundary    ({l5_info.boundary_high, l5_info.boundary_low}),
    .l5_release     (l5_release),
    .l5_lost        (l5_lost),
    .l5_stopped     (l5_stopped),
    .l5_linked      (l5_linked),
    .l5_in_use      (l5_in_use),
    .pass_start     (pass_start),
    .pass_band      (pass_band),
    .pass_nco       (pass_nco),
    .pass_shift     (pass_shift),
    .pass_half      (pass_half),
    .epoch_load     (epoch_load),
    .pass_busy      (pass_busy),
    .pass_done      (pass_done),
    .load_done      (load_done),
    .load_go        (load_go),
    .load_go_band   (load_go_band),
    .load_go_list   (load_go_list),
    .load_go_base   (load_go_base),
    .load_go_total  (load_go_total),
    .load_fed       (load_fed),
    .load_idle      (load_idle),
    .clear_start    (clear_start),
    .clear_done     (clear_done),
    .fft_start      (fft_start),
    .fft_band       (fft_band),
    .fft_half       (fft_half),
    .fft_flagged    (fft_flagged),
    .fft_lanes      (fft_lanes),
    .fft_free       (fft_free),
    .test_done      (test_done),
    .test_band      (test_band),
    .test_list      (test_list),
    .test_base      (test_base),
    .list_clear     (list_clear),
    .build_clear    (build_clear),
    .build_commit   (build_commit),
    .compact_start  (compact_start),
    .compact_stop   (compact_stop),
    .compact_done   (compact_done),
    .list_mode      (list_mode),
    .list_len       (list_len),
    .list_overflow  (list_overflow),
    .list_idle      (list_idle),
    .select_clear   (select_clear),
    .select_limit   (select_limit),
    .select_count   (select_count),
    .l1_taken       (l1_taken),
    .l5_taken       (l5_taken),
    .l1_unread      (l1_unread),
    .l5_unread      (l5_unread),
    .l5_skipped     (l5_skipped),
    .pass_follows   (pass_follows),
    .read_done      (read_done),
    .read_band      (read_band)
  );

  phase_loader #(
    .LANES (LANES)
  ) u_phase_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_start    (cfg.win_start),
    .l5_phase_adj (cfg.l5_phase_adj),
    .go           (load_go),
    .go_band      (load_go_band),
    .go_list      (load_go_list),
    .go_base      (load_go_base),
    .go_total     (load_go_total),
    .fed          (load_fed),
    .idle         (load_idle),
    .lookup_req   (lookup_req),
    .lookup_rank  (lookup_rank),
    .lookup_value (lookup_value),
    .lookup_grant (lookup_grant),
    .lookup_done  (lookup_done),
    .lookup_p     (lookup_p),
    .load_start   (load_start),
    .load_band    (load_band),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_phase   (load_phase)
  );

  survivor_list u_survivor_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .win_start       (cfg.win_start),
    .list_clear      (list_clear),
    .build_clear     (build_clear),
    .build_commit    (build_commit),
    .compact_start   (compact_start),
    .compact_stop    (compact_stop),
    .compact_done    (compact_done),
    .compact_cycles  (compact_cycles),
    .list_mode       (list_mode),
    .list_len        (list_len),
    .list_overflow   (list_overflow),
    .idle            (list_idle),
    .test_band       (test_band),
    .test_list       (test_list),
    .test_base       (test_base),
    .meta_req        (meta_req),
    .meta_index      (meta_index),
    .meta_ack        (meta_ack),
    .meta_w          (meta_w),
    .meta_p          (meta_p),
    .lane_done_valid (lane_done_valid),
    .lane_done_index (lane_done_index),
    .lane_done_mask  (lane_done_mask),
    .lane_done_score (lane_done_score),
    .lookup_req      (lookup_req),
    .lookup_rank     (lookup_rank),
    .lookup_value    (lookup_value),
    .lookup_grant    (lookup_grant),
    .lookup_done     (lookup_done),
    .lookup_p        (lookup_p),
    .offer_valid     (offer_valid),
    .offer_entry     (offer_entry),
    .offer_score     (offer_score),
    .rank            (rank),
    .rank_entry      (rank_entry),
    .list_wr_en      (list_wr_en),
    .list_wr_addr    (list_wr_addr),
    .list_wr_data    (list_wr_data),
    .list_rd_en      (list_rd_en),
    .list_rd_addr    (list_rd_addr),
    .list_rd_data    (list_rd_data)
  );

  l5_select #(
    .DEPTH (GROUPS * 11)
  ) u_l5_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (select_clear),
    .limit       (select_limit),
    .count       (select_count),
    .offer_valid (offer_valid),
    .offer_entry (offer_entry),
    .offer_score (offer_score),
    .rank        (rank),
    .rank_entry  (rank_entry)
  );

  core_status u_core_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (taken_start),
    .busy           (busy),
    .list_mode      (list_mode),
    .state_code     (state_code),
    .dwell          (dwell),
    .list_len       (list_len),
    .l1_taken       (l1_taken),
    .l1_flagged     (l1_info.flagged),
    .l1_origin      (l1_info.origin[15:0]),
    .l5_taken       (l5_taken),
    .l5_flagged     (l5_info.flagged),
    .l5_origin      (l5_info.origin[15:0]),
    .l1_unread      (l1_unread),
    .l5_unread      (l5_unread),
    .l5_skipped     (l5_skipped),
    .pass_start     (pass_start),
    .pass_band      (pass_band),
    .pass_follows   (pass_follows),
    .read_done      (read_done),
    .read_band      (read_band),
    .pass_words     (pass_words),
    .pass_checksum  (pass_checksum),
    .compact_done   (compact_done),
    .compact_cycles (compact_cycles),
    .rpt_sent       (rpt_sent),
    .rpt_deferred   (rpt_deferred),
    .status         (status)
  );

endmodule
