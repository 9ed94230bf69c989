// Karajo-ACQ dual-band acquisition engine
module karajo_acq
  import karajo_pkg::*;
#(
  parameter int LANES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        l1_clk,
  input  logic        l1_rst_n,
  input  logic [1:0]  l1_i,
  input  logic [1:0]  l1_q,

  input  logic        l5_clk,
  input  logic        l5_rst_n,
  input  logic [1:0]  l5_i,
  input  logic [1:0]  l5_q,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  output logic [31:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic        stop_core_req,
  output logic        stop_core_ack,
  input  logic        stop_l1_req,
  output logic        stop_l1_ack,
  input  logic        stop_l5_req,
  output logic        stop_l5_ack,
  input  logic        stop_ring_req,
  output logic        stop_ring_ack,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // clock roots and resets
  logic core_root_clk;
  logic l1_root_clk;
  logic l5_root_clk;
  logic ring_root_clk;
  logic core_capture_rst_n;
  logic core_corner_rst_n;
  logic core_back_rst_n;
  logic l1_domain_rst_n;
  logic l5_domain_rst_n;
  logic ring_domain_rst_n;
  logic l1_safe;
  logic l5_safe;

  // L1 capture crossing
  logic [1:0]  l1_side_state;
  logic [1:0]  l1_link_state;
  logic        l1_capture_pointer;
  logic        l1_release_pointer;
  cap_info_t   l1_capture_info;
  logic        l1_arm_level;
  logic [1:0]  l1_arm_gen_level;
  logic [1:0]  l1_arm_gen_taken;
  logic [9:0]  l1_arm_config;
  logic        l1_buf_wr_en;
  logic [8:0]  l1_buf_wr_addr;
  logic [31:0] l1_buf_wr_data;
  logic [23:0] l1_ms_count;
  logic [99:0] l1_status;
  logic [99:0] l1_status_ring;

  // L5 capture crossing
  logic [1:0]  l5_side_state;
  logic [1:0]  l5_link_state;
  logic        l5_capture_pointer;
  logic        l5_release_pointer;
  cap_info_t   l5_capture_info;
  logic        l5_arm_level;
  logic [1:0]  l5_arm_gen_level;
  logic [1:0]  l5_arm_gen_taken;
  logic [17:0] l5_arm_config;
  logic [2:0]  l5_buf_wr_en;
  logic [8:0]  l5_buf_wr_addr;
  logic [31:0] l5_buf_wr_data;
  logic [100:0] l5_status;
  logic [100:0] l5_status_ring;
  logic        l5_stopped_ring;

  // ring crossing
  logic [1:0]   ring_side_state;
  logic [1:0]   ring_link_state;
  logic         start_toggle;
  logic         abort_toggle;
  logic         busy_level;
  logic         done_toggle;
  logic         aborted_toggle;
  logic         l1_reset_toggle;
  logic         start_dropped_toggle;
  logic         abort_dropped_toggle;
  acq_cfg_t     ring_cfg;
  core_status_t core_status_ring;
  logic         core_status_update;

  // sequencer; the configuration fields are read inside the core groups
  // verilator lint_off UNUSEDSIGNAL
  acq_cfg_t     cfg;
  // verilator lint_on UNUSEDSIGNAL
  core_status_t status;
  logic         start;
  logic         abort;
  logic         busy;
  logic         end_done;
  logic         end_aborted;
  logic         end_l1_reset;
  logic         start_dropped;
  logic         abort_dropped;
  logic         arm;
  logic         arm_new;
  logic         arm_l5;
  logic         l1_full;
  cap_info_t    l1_info;
  logic         l1_current;
  logic         l1_release;
  logic         l1_lost;
  logic         l1_in_use;
  logic         l5_full;
  cap_info_t    l5_info;
  logic         l5_current;
  logic         l5_release;
  logic         l5_lost;
  logic         l5_stopped;
  logic         l5_linked;
  logic         l5_in_use;

  // front, back and buffers
  logic                   load_start;
  logic                   load_band;
  logic                   load_valid;
  logic                   load_ready;
  logic [14:0]            load_phase;
  logic                   load_done;
  logic                   pass_start;
  logic                   pass_band;
  logic [31:0]            pass_nco;
  logic [2:0]             pass_shift;
  logic                   pass_half;
  logic                   epoch_load;
  logic                   pass_busy;
  logic                   pass_done;
  logic [10:0]            pass_words;
  logic [31:0]            pass_checksum;
  logic [LANES*4-1:0]     lane_epoch;
  logic [7:0]             dwell;
  logic                   clear_start;
  logic                   clear_done;
  logic                   fft_start;
  logic                   fft_band;
  logic                   fft_half;
  logic                   fft_flagged;
  logic [5:0]             fft_lanes;
  logic                   fft_free;
  logic                   test_done;
  logic                   meta_req;
  logic [4:0]             meta_index;
  logic                   meta_ack;
  logic [9:0]             meta_w;
  logic [10:0]            meta_p;
  logic                   lane_done_valid;
  logic [4:0]             lane_done_index;
  logic [15:0]            lane_done_mask;
  logic [7:0]             lane_done_score;
  logic                   rpt_sent;
  logic                   rpt_deferred;
  logic                   l1_rd_en;
  logic [8:0]             l1_rd_addr;
  logic [31:0]            l1_rd_data;
  logic [2:0]             l5_rd_en;
  logic [8:0]             l5_rd_addr;
  logic [95:0]            l5_rd_data;
  logic                   psum_wr_en;
  logic [8:0]             psum_wr_addr;
  logic [31:0]            psum_wr_data;
  logic                   psum_rd_en;
  logic [8:0]             psum_rd_addr;
  logic [31:0]            psum_rd_data;
  logic                   list_wr_en;
  logic [8:0]             list_wr_addr;
  logic [31:0]            list_wr_data;
  logic                   list_rd_en;
  logic [8:0]             list_rd_addr;
  logic [31:0]            list_rd_data;
  logic [3:0]             bank_en;
  logic [3:0]             bank_wr;
  logic [3:0][8:0]        bank_addr;
  logic [3:0][63:0]       bank_wr_data;
  logic [3:0][63:0]       bank_rd_data;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .l1_clk             (l1_clk),
    .l5_clk             (l5_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .core_rst_n         (core_rst_n),
    .l1_rst_n           (l1_rst_n),
    .l5_rst_n           (l5_rst_n),
    .ring_rst_n         (ring_rst_n),
    .stop_core_req      (stop_core_req),
    .stop_l1_req        (stop_l1_req),
    .stop_l5_req        (stop_l5_req),
    .stop_ring_req      (stop_ring_req),
    .l1_safe            (l1_safe),
    .l5_safe            (l5_safe),
    .stop_core_ack      (stop_core_ack),
    .stop_l1_ack        (stop_l1_ack),
    .stop_l5_ack        (stop_l5_ack),
    .stop_ring_ack      (stop_ring_ack),
    .core_root_clk      (core_root_clk),
    .l1_root_clk        (l1_root_clk),
    .l5_root_clk        (l5_root_clk),
    .ring_root_clk      (ring_root_clk),
    .core_capture_rst_n (core_capture_rst_n),
    .core_corner_rst_n  (core_corner_rst_n),
    .core_back_rst_n    (core_back_rst_n),
    .l1_domain_rst_n    (l1_domain_rst_n),
    .l5_domain_rst_n    (l5_domain_rst_n),
    .ring_domain_rst_n  (ring_domain_rst_n)
  );

  // capture domains
  l1_capture u_l1_capture (
    .clk             (l1_root_clk),
    .rst_n           (l1_domain_rst_n),
    .scan_mode       (scan_mode),
    .hold            (stop_l1_ack),
    .l1_i            (l1_i),
    .l1_q            (l1_q),
    .safe            (l1_safe),
    .ms_count        (l1_ms_count),
    .wr_en           (l1_buf_wr_en),
    .wr_addr         (l1_buf_wr_addr),
    .wr_data         (l1_buf_wr_data),
    .core_rst_n      (core_rst_n),
    .core_state      (l1_link_state),
    .link_state      (l1_side_state),
    .release_pointer (l1_release_pointer),
    .capture_pointer (l1_capture_pointer),
    .info            (l1_capture_info),
    .arm_level       (l1_arm_level),
    .arm_gen_level   (l1_arm_gen_level),
    .arm_config      (l1_arm_config),
    .arm_gen_taken   (l1_arm_gen_taken),
    .status          (l1_status)
  );

  l5_capture u_l5_capture (
    .clk             (l5_root_clk),
    .rst_n           (l5_domain_rst_n),
    .scan_mode       (scan_mode),
    .hold            (stop_l5_ack),
    .l5_i            (l5_i),
    .l5_q            (l5_q),
    .safe            (l5_safe),
    .l1_rst_n        (l1_rst_n),
    .ms_count        (l1_ms_count),
    .wr_en           (l5_buf_wr_en),
    .wr_addr         (l5_buf_wr_addr),
    .wr_data         (l5_buf_wr_data),
    .core_rst_n      (core_rst_n),
    .core_state      (l5_link_state),
    .link_state      (l5_side_state),
    .release_pointer (l5_release_pointer),
    .capture_pointer (l5_capture_pointer),
    .info            (l5_capture_info),
    .arm_level       (l5_arm_level),
    .arm_gen_level   (l5_arm_gen_level),
    .arm_config      (l5_arm_config),
    .arm_gen_taken   (l5_arm_gen_taken),
    .status          (l5_status)
  );

  // core sides of the crossings
  capture_link #(
    .CONFIG_BITS (10)
  ) u_l1_link (
    .clk             (core_root_clk),
    .rst_n           (core_capture_rst_n),
    .scan_mode       (scan_mode),
    .capture_rst_n   (l1_rst_n),
    .capture_state   (l1_side_state),
    .link_state      (l1_link_state),
    .capture_pointer (l1_capture_pointer),
    .capture_info    (l1_capture_info),
    .arm_gen_taken   (l1_arm_gen_taken),
    .release_pointer (l1_release_pointer),
    .arm_level       (l1_arm_level),
    .arm_gen_level   (l1_arm_gen_level),
    .arm_config      (l1_arm_config),
    .arm             (arm),
    .arm_new         (arm_new),
    .config_in       (cfg.cap_words),
    .full            (l1_full),
    .info            (l1_info),
    .current         (l1_current),
    .release_buffer  (l1_release),
    .lost            (l1_lost),
    .in_use          (l1_in_use),
    // verilator lint_off PINCONNECTEMPTY
    .linked          ()
    // verilator lint_on PINCONNECTEMPTY
  );

  capture_link #(
    .CONFIG_BITS (18)
  ) u_l5_link (
    .clk             (core_root_clk),
    .rst_n           (core_capture_rst_n),
    .scan_mode       (scan_mode),
    .capture_rst_n   (l5_rst_n),
    .capture_state   (l5_side_state),
    .link_state      (l5_link_state),
    .capture_pointer (l5_capture_pointer),
    .capture_info    (l5_capture_info),
    .arm_gen_taken   (l5_arm_gen_taken),
    .release_pointer (l5_release_pointer),
    .arm_level       (l5_arm_level),
    .arm_gen_level   (l5_arm_gen_level),
    .arm_config      (l5_arm_config),
    .arm             (arm_l5),
    .arm_new         (arm_new),
    .config_in       ({cfg.l5_start_delay, cfg.cap_words}),
    .full            (l5_full),
    .info            (l5_info),
    .current         (l5_current),
    .release_buffer  (l5_release),
    .lost            (l5_lost),
    .in_use          (l5_in_use),
    .linked          (l5_linked)
  );

  sync_2ff u_l5_stopped_sync (
    .clk   (core_root_clk),
    .rst_n (core_capture_rst_n),
    .d     (stop_l5_ack),
    .q     (l5_stopped)
  );

  ring_link u_ring_link (
    .clk             (core_root_clk),
    .rst_n           (core_corner_rst_n),
    .scan_mode       (scan_mode),
    .ring_rst_n      (ring_rst_n),
    .ring_state      (ring_side_state),
    .link_state      (ring_link_state),
    .start_toggle    (start_toggle),
    .abort_toggle    (abort_toggle),
    .busy_level      (busy_level),
    .done_toggle     (done_toggle),
    .aborted_toggle  (aborted_toggle),
    .l1_reset_toggle (l1_reset_toggle),
    .start_dropped_toggle (start_dropped_toggle),
    .abort_dropped_toggle (abort_dropped_toggle),
    .start           (start),
    .abort           (abort),
    .busy            (busy),
    .end_done        (end_done),
    .end_aborted     (end_aborted),
    .end_l1_reset    (end_l1_reset),
    .start_dropped   (start_dropped),
    .abort_dropped   (abort_dropped)
  );

  // status copies for the ring
  snapshot_sync #(
    .WIDTH (288)
  ) u_core_status_sync (
    .src_clk    (core_root_clk),
    .src_rst_n  (core_corner_rst_n),
    .src_data   (status),
    .dst_clk    (ring_root_clk),
    .dst_rst_n  (ring_domain_rst_n),
    .dst_data   (core_status_ring),
    .dst_update (core_status_update)
  );

  // verilator lint_off PINCONNECTEMPTY
  snapshot_sync #(
    .WIDTH (100)
  ) u_l1_status_sync (
    .src_clk    (l1_root_clk),
    .src_rst_n  (l1_domain_rst_n),
    .src_data   (l1_status),
    .dst_clk    (ring_root_clk),
    .dst_rst_n  (ring_domain_rst_n),
    .dst_data   (l1_status_ring),
    .dst_update ()
  );

  snapshot_sync #(
    .WIDTH (101)
  ) u_l5_status_sync (
    .src_clk    (l5_root_clk),
    .src_rst_n  (l5_domain_rst_n),
    .src_data   (l5_status),
    .dst_clk    (ring_root_clk),
    .dst_rst_n  (ring_domain_rst_n),
    .dst_data   (l5_status_ring),
    .dst_update ()
  );
  // verilator lint_on PINCONNECTEMPTY

  sync_2ff u_l5_stopped_ring_sync (
    .clk   (ring_root_clk),
    .rst_n (ring_domain_rst_n),
    .d     (stop_l5_ack),
    .q     (l5_stopped_ring)
  );

  // register ring
  ring_node u_ring_node (
    .clk                (ring_root_clk),
    .rst_n              (ring_domain_rst_n),
    .scan_mode          (scan_mode),
    .hold               (stop_ring_ack),
    .ring_in            (ring_in),
    .ring_in_valid      (ring_in_valid),
    .ring_out           (ring_out),
    .ring_out_valid     (ring_out_valid),
    .core_rst_n         (core_rst_n),
    .core_state         (ring_link_state),
    .link_state         (ring_side_state),
    .start_toggle       (start_toggle),
    .abort_toggle       (abort_toggle),
    .cfg                (ring_cfg),
    .busy_level         (busy_level),
    .done_toggle        (done_toggle),
    .aborted_toggle     (aborted_toggle),
    .l1_reset_toggle    (l1_reset_toggle),
    .start_dropped_toggle (start_dropped_toggle),
    .abort_dropped_toggle (abort_dropped_toggle),
    .core_status        (core_status_ring),
    .core_status_update (core_status_update),
    .l1_status          (l1_status_ring),
    .l5_status          (l5_status_ring),
    .l5_stopped         (l5_stopped_ring)
  );

  // core
  acq_control #(
    .LANES (LANES)
  ) u_control (
    .clk             (core_root_clk),
    .rst_n           (core_corner_rst_n),
    .cfg_in          (ring_cfg),
    .start           (start),
    .abort           (abort),
    .busy            (busy),
    .end_done        (end_done),
    .end_aborted     (end_aborted),
    .end_l1_reset    (end_l1_reset),
    .start_dropped   (start_dropped),
    .abort_dropped   (abort_dropped),
    .status          (status),
    .cfg             (cfg),
    .arm             (arm),
    .arm_new         (arm_new),
    .l1_full         (l1_full),
    .l1_info         (l1_info),
    .l1_current      (l1_current),
    .l1_release      (l1_release),
    .l1_lost         (l1_lost),
    .l1_in_use       (l1_in_use),
    .arm_l5          (arm_l5),
    .l5_full         (l5_full),
    .l5_info         (l5_info),
    .l5_current      (l5_current),
    .l5_release      (l5_release),
    .l5_lost         (l5_lost),
    .l5_stopped      (l5_stopped),
    .l5_linked       (l5_linked),
    .l5_in_use       (l5_in_use),
    .load_start      (load_start),
    .load_band       (load_band),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_phase      (load_phase),
    .load_done       (load_done),
    .pass_start      (pass_start),
    .pass_band       (pass_band),
    .pass_nco        (pass_nco),
    .pass_shift      (pass_shift),
    .pass_half       (pass_half),
    .epoch_load      (epoch_load),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .pass_words      (pass_words),
    .pass_checksum   (pass_checksum),
    .dwell           (dwell),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .fft_start       (fft_start),
    .fft_band        (fft_band),
    .fft_half        (fft_half),
    .fft_flagged     (fft_flagged),
    .fft_lanes       (fft_lanes),
    .fft_free        (fft_free),
    .test_done       (test_done),
    .meta_req        (meta_req),
    .meta_index      (meta_index),
    .meta_ack        (meta_ack),
    .meta_w          (meta_w),
    .meta_p          (meta_p),
    .lane_done_valid (lane_done_valid),
    .lane_done_index (lane_done_index),
    .lane_done_mask  (lane_done_mask),
    .lane_done_score (lane_done_score),
    .rpt_sent        (rpt_sent),
    .rpt_deferred    (rpt_deferred),
    .list_wr_en      (list_wr_en),
    .list_wr_addr    (list_wr_addr),
    .list_wr_data    (list_wr_data),
    .list_rd_en      (list_rd_en),
    .list_rd_addr    (list_rd_addr),
    .list_rd_data    (list_rd_data)
  );

  acq_front #(
    .LANES (LANES)
  ) u_front (
    .clk           (core_root_clk),
    .rst_n         (core_corner_rst_n),
    .scan_en       (scan_en),
    .cap_words     (cfg.cap_words),
    .ca_g2_init    (cfg.ca_g2_init),
    .l5_xb_init    (cfg.l5_xb_init),
    .load_start    (load_start),
    .load_band     (load_band),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_phase    (load_phase),
    .load_done     (load_done),
    .pass_start    (pass_start),
    .pass_band     (pass_band),
    .pass_nco      (pass_nco),
    .pass_shift    (pass_shift),
    .pass_half     (pass_half),
    .epoch_load    (epoch_load),
    .pass_busy     (pass_busy),
    .pass_done     (pass_done),
    .pass_words    (pass_words),
    .pass_checksum (pass_checksum),
    .lane_epoch    (lane_epoch),
    .l1_rd_en      (l1_rd_en),
    .l1_rd_addr    (l1_rd_addr),
    .l1_rd_data    (l1_rd_data),
    .l5_rd_en      (l5_rd_en),
    .l5_rd_addr    (l5_rd_addr),
    .l5_rd_data    (l5_rd_data),
    .psum_wr_en    (psum_wr_en),
    .psum_wr_addr  (psum_wr_addr),
    .psum_wr_data  (psum_wr_data)
  );

  acq_back #(
    .LANES (LANES)
  ) u_back (
    .clk             (core_root_clk),
    .rst_n           (core_back_rst_n),
    .scan_en         (scan_en),
    .accept_th       (cfg.accept_th),
    .dismiss_th      (cfg.dismiss_th),
    .dwell           (dwell),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .fft_start       (fft_start),
    .fft_band        (fft_band),
    .fft_half        (fft_half),
    .fft_flagged     (fft_flagged),
    .fft_lanes       (fft_lanes),
    .lane_epoch      (lane_epoch),
    .fft_free        (fft_free),
    .test_done       (test_done),
    .meta_req        (meta_req),
    .meta_index      (meta_index),
    .meta_ack        (meta_ack),
    .meta_w          (meta_w),
    .meta_p          (meta_p),
    .lane_done_valid (lane_done_valid),
    .lane_done_index (lane_done_index),
    .lane_done_mask  (lane_done_mask),
    .lane_done_score (lane_done_score),
    .psum_rd_en      (psum_rd_en),
    .psum_rd_addr    (psum_rd_addr),
    .psum_rd_data    (psum_rd_data),
    .bank_en         (bank_en),
    .bank_wr         (bank_wr),
    .bank_addr       (bank_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_rd_data    (bank_rd_data),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_sent        (rpt_sent),
    .rpt_deferred    (rpt_deferred)
  );

  // capture buffers
  sram_2p_512x32 u_l1_buf (
    .wr_clk  (l1_root_clk),
    .wr_en   (l1_buf_wr_en),
    .wr_addr (l1_buf_wr_addr),
    .wr_data (l1_buf_wr_data),
    .rd_clk  (core_root_clk),
    .rd_en   (l1_rd_en),
    .rd_addr (l1_rd_addr),
    .rd_data (l1_rd_data)
  );

  sram_2p_512x32 u_l5_buf0 (
    .wr_clk  (l5_root_clk),
    .wr_en   (l5_buf_wr_en[0]),
    .wr_addr (l5_buf_wr_addr),
    .wr_data (l5_buf_wr_data),
    .rd_clk  (core_root_clk),
    .rd_en   (l5_rd_en[0]),
    .rd_addr (l5_rd_addr),
    .rd_data (l5_rd_data[31:0])
  );

  sram_2p_512x32 u_l5_buf1 (
    .wr_clk  (l5_root_clk),
    .wr_en   (l5_buf_wr_en[1]),
    .wr_addr (l5_buf_wr_addr),
    .wr_data (l5_buf_wr_data),
    .rd_clk  (core_root_clk),
    .rd_en   (l5_rd_en[1]),
    .rd_addr (l5_rd_addr),
    .rd_data (l5_rd_data[63:32])
  );

  sram_2p_512x32 u_l5_buf2 (
    .wr_clk  (l5_root_clk),
    .wr_en   (l5_buf_wr_en[2]),
    .wr_addr (l5_buf_wr_addr),
    .wr_data (l5_buf_wr_data),
    .rd_clk  (core_root_clk),
    .rd_en   (l5_rd_en[2]),
    .rd_addr (l5_rd_addr),
    .rd_data (l5_rd_data[95:64])
  );

  // core buffers
  sram_2p_512x32 u_psum_buf (
    .wr_clk  (core_root_clk),
    .wr_en   (psum_wr_en),
    .wr_addr (psum_wr_addr),
    .wr_data (psum_wr_data),
    .rd_clk  (core_root_clk),
    .rd_en   (psum_rd_en),
    .rd_addr (psum_rd_addr),
    .rd_data (psum_rd_data)
  );

  sram_2p_512x32 u_list_buf (
    .wr_clk  (core_root_clk),
    .wr_en   (list_wr_en),
    .wr_addr (list_wr_addr),
    .wr_data (list_wr_data),
    .rd_clk  (core_root_clk),
    .rd_en   (list_rd_en),
    .rd_addr (list_rd_addr),
    .rd_data (list_rd_data)
  );

  sram_1p_512x64 u_llr_bank0 (
    .clk     (core_root_clk),
    .en      (bank_en[0]),
    .wr      (bank_wr[0]),
    .addr    (bank_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_data (bank_rd_data[0])
  );

  sram_1p_512x64 u_llr_bank1 (
    .clk     (core_root_clk),
    .en      (bank_en[1]),
    .wr      (bank_wr[1]),
    .addr    (bank_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_data (bank_rd_data[1])
  );

  sram_1p_512x64 u_llr_bank2 (
    .clk     (core_root_clk),
    .en      (bank_en[2]),
    .wr      (bank_wr[2]),
    .addr    (bank_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_data (bank_rd_data[2])
  );

  sram_1p_512x64 u_llr_bank3 (
    .clk     (core_root_clk),
    .en      (bank_en[3]),
    .wr      (bank_wr[3]),
    .addr    (bank_addr[3]),
    .wr_data (bank_wr_data[3]),
    .rd_data (bank_rd_data[3])
  );

endmodule
