// Replay, carrier wipe-off, sample broadcast, code generation and correlator lanes
module acq_front
  #(parameter int LANES = 32)
  (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // acquisition constants, stable while busy
  input  logic [9:0]        cap_words,
  input  logic [9:0]        ca_g2_init,
  input  logic [12:0]       l5_xb_init,

  // walker: code phases of the next pass, lane 0 first, LANES entries
  input  logic              load_start,
  input  logic              load_band,
  input  logic              load_valid,
  output logic              load_ready,
  input  logic [14:0]       load_phase,
  output logic              load_done,

  // pass
  input  logic              pass_start,
  input  logic              pass_band,
  input  logic [31:0]       pass_nco,
  input  logic [2:0]        pass_shift,
  input  logic              pass_half,
  output logic              pass_busy,
  output logic              pass_done,
  output logic [10:0]       pass_words,
  output logic [31:0]       pass_checksum,
  output logic [LANES*4-1:0] lane_epoch,

  // capture buffers, read ports
  output logic              l1_rd_en,
  output logic [8:0]        l1_rd_addr,
  input  logic [31:0]       l1_rd_data,
  output logic [2:0]        l5_rd_en,
  output logic [8:0]        l5_rd_addr,
  input  logic [95:0]       l5_rd_data,

  // partial-sum buffer, write port
  output logic              psum_wr_en,
  output logic [8:0]        psum_wr_addr,
  output logic [31:0]       psum_wr_data
  );

endmodule
