// Replay, carrier wipe-off, sample broadcast, code generation and correlator lanes
// A pass streams its capture through the carrier wipe-off and two broadcast
// stages into the lanes, two samples a cycle, and the partial sums of each
// interval leave along a chain that ends at lanes 0 and 1. The code walker
// loads the start states of the next pass while the current one runs.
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
  input  logic              epoch_load,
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

  // pass control
  // The lanes copy their start states one cycle after pass_start, so a state
  // shifted in by the walker in the cycle load_done rises is never missed.
  logic pass_start_q;
  logic band_l5;
  logic last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start_q <= 1'b0;
      band_l5 <= 1'b0;
      pass_busy <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      if (pass_start) begin
        band_l5 <= pass_band;
        pass_busy <= 1'b1;
      end else if (last_write) begin
        pass_busy <= 1'b0;
      end
    end
  end

  // replay
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_final;
  logic        pair_odd;
  logic [3:0]  pair_interval;
  logic [7:0]  pair_data;
  logic [10:0] read_words;
  logic [31:0] read_checksum;

  replay u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .cap_words     (cap_words),
    .start         (pass_start),
    .band          (pass_band),
    .l1_rd_en      (l1_rd_en),
    .l1_rd_addr    (l1_rd_addr),
    .l1_rd_data    (l1_rd_data),
    .l5_rd_en      (l5_rd_en),
    .l5_rd_addr    (l5_rd_addr),
    .l5_rd_data    (l5_rd_data),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_last     (pair_last),
    .pair_final    (pair_final),
    .pair_odd      (pair_odd),
    .pair_interval (pair_interval),
    .pair_data     (pair_data),
    .words         (read_words),
    .checksum      (read_checksum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_words <= '0;
      pass_checksum <= '0;
    end else if (last_write) begin
      pass_words <= read_words;
      pass_checksum <= read_checksum;
    end
  end

  // carrier wipe-off
  logic       wiped_valid;
  logic       wiped_first;
  logic       wiped_last;
  logic       wiped_final;
  logic [3:0] wiped_interval;
  logic [4:0] wiped_i0;
  logic [4:0] wiped_q0;
  logic [4:0] wiped_i1;
  logic [4:0] wiped_q1;

  carrier_nco u_carrier_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (pass_start),
    .nco_word     (pass_nco),
    .in_valid     (pair_valid),
    .in_first     (pair_first),
    .in_last      (pair_last),
    .in_final     (pair_final),
    .in_interval  (pair_interval),
    .in_pair      (pair_data),
    .out_valid    (wiped_valid),
    .out_first    (wiped_first),
    .out_last     (wiped_last),
    .out_final    (wiped_final),
    .out_interval (wiped_interval),
    .out_i0       (wiped_i0),
    .out_q0       (wiped_q0),
    .out_i1       (wiped_i1),
    .out_q1       (wiped_q1)
  );

  // code walker
  logic        walker_shift;
  logic [27:0] walker_state;

  code_walker #(.LANES(LANES)) u_code_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .ca_g2_init (ca_g2_init),
    .l5_xb_init (l5_xb_init),
    .load_start (load_start),
    .load_band  (load_band),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_phase (load_phase),
    .load_done  (load_done),
    .pass_start (pass_start),
    .shift      (walker_shift),
    .load_state (walker_state)
  );

  // partial-sum capture and write
  logic        capture;
  logic        drain;
  logic [51:0] head;

  psum_writer #(.LANES(LANES)) u_psum_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (pass_start),
    .half         (pass_half),
    .shift        (pass_shift),
    .pair_valid   (wiped_valid),
    .pair_last    (wiped_last),
    .pair_final   (wiped_final),
    .capture      (capture),
    .drain        (drain),
    .head         (head),
    .psum_wr_en   (psum_wr_en),
    .psum_wr_addr (psum_wr_addr),
    .psum_wr_data (psum_wr_data),
    .last_write   (last_write),
    .done         (pass_done)
  );

  // broadcast
  // The code steps are taken from the raw pair, one stage ahead of the wiped
  // samples, so each lane registers its chip signs before the samples arrive.
  logic [3:0]      group_start;
  logic [3:0]      group_step;
  logic [3:0]      group_advance;
  logic [3:0]      group_step_odd;
  logic [3:0]      group_valid;
  logic [3:0]      group_first;
  logic [3:0]      group_capture;
  logic [3:0]      group_drain;
  logic [3:0]      group_epoch_load;
  logic [3:0]      group_shift;
  logic [3:0][3:0] group_interval;
  logic [3:0][5:0] group_sum_i;
  logic [3:0][5:0] group_sum_q;
  logic [3:0][3:0] group_diff_i;
  logic [3:0][3:0] group_diff_q;

  sample_broadcast u_sample_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_valid     (wiped_valid),
    .pair_first     (wiped_first),
    .pair_interval  (wiped_interval),
    .pair_i0        (wiped_i0),
    .pair_q0        (wiped_q0),
    .pair_i1        (wiped_i1),
    .pair_q1        (wiped_q1),
    .start          (pass_start_q),
    .step           (pair_valid),
    .advance        (pair_valid && (band_l5 || !pair_odd)),
    .step_odd       (pair_odd),
    .capture        (capture),
    .drain          (drain),
    .epoch_load     (epoch_load),
    .shift          (walker_shift),
    .group_start    (group_start),
    .group_step     (group_step),
    .group_advance  (group_advance),
    .group_step_odd (group_step_odd),
    .group_valid    (group_valid),
    .group_first    (group_first),
    .group_capture  (group_capture),
    .group_drain    (group_drain),
    .group_epoch_load (group_epoch_load),
    .group_shift    (group_shift),
    .group_interval (group_interval),
    .group_sum_i    (group_sum_i),
    .group_sum_q    (group_sum_q),
    .group_diff_i   (group_diff_i),
    .group_diff_q   (group_diff_q)
  );

  // lanes
  lane_array #(.LANES(LANES)) u_lane_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .band_l5    (band_l5),
    .xb_init    (l5_xb_init),
    .start      (group_start),
    .step       (group_step),
    .advance    (group_advance),
    .step_odd   (group_step_odd),
    .valid      (group_valid),
    .first      (group_first),
    .capture    (group_capture),
    .drain      (group_drain),
    .epoch_load (group_epoch_load),
    .shift      (group_shift),
    .interval   (group_interval),
    .sum_i      (group_sum_i),
    .sum_q      (group_sum_q),
    .diff_i     (group_diff_i),
    .diff_q     (group_diff_q),
    .load_state (walker_state),
    .head       (head),
    .lane_epoch (lane_epoch)
  );

endmodule
