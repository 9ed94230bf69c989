// Sequencer and survivor list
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
  output core_status_t      status,
  output acq_cfg_t          cfg,

  // L1 capture link
  output logic              arm,
  output logic              arm_gen,
  input  logic              l1_full,
  input  cap_info_t         l1_info,
  output logic              l1_release,
  input  logic              l1_lost,
  output logic              l1_in_use,

  // L5 capture link
  output logic              arm_l5,
  input  logic              l5_full,
  input  cap_info_t         l5_info,
  output logic              l5_release,
  input  logic              l5_lost,
  input  logic              l5_stopped,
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

endmodule
