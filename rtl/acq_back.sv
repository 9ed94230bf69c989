// Doppler power, noise normalization, sequential test and report queue
module acq_back
  #(parameter int LANES = 32)
  (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // acquisition constants, stable while busy
  input  logic [7:0]        accept_th,
  input  logic [7:0]        dismiss_th,
  input  logic [7:0]        dwell,

  // cell store clear at a start
  input  logic              clear_start,
  output logic              clear_done,

  // one pass: started right after the front's pass_done
  input  logic              fft_start,
  input  logic              fft_band,
  input  logic              fft_half,
  input  logic              fft_flagged,
  input  logic [5:0]        fft_lanes,
  input  logic [LANES*4-1:0] lane_epoch,
  output logic              fft_free,
  output logic              test_done,

  // cell of a lane (L1) or group (L5)
  output logic              meta_req,
  output logic [4:0]        meta_index,
  input  logic              meta_ack,
  input  logic [9:0]        meta_w,
  input  logic [10:0]       meta_p,

  // result of a lane (L1) or group (L5) after its 16 cells
  output logic              lane_done_valid,
  output logic [4:0]        lane_done_index,
  output logic [15:0]       lane_done_mask,
  output logic [7:0]        lane_done_score,

  // partial-sum buffer, read port
  output logic              psum_rd_en,
  output logic [8:0]        psum_rd_addr,
  input  logic [31:0]       psum_rd_data,

  // cell store banks
  output logic [3:0]        bank_en,
  output logic [3:0]        bank_wr,
  output logic [3:0][8:0]   bank_addr,
  output logic [3:0][63:0]  bank_wr_data,
  input  logic [3:0][63:0]  bank_rd_data,

  // report link
  output logic [31:0]       rpt_data,
  output logic              rpt_valid,
  input  logic              rpt_ready,
  output logic              rpt_sent,
  output logic              rpt_deferred
  );

endmodule
