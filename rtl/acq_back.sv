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

  // pass parameters, taken at the start
  logic       pass_start;
  logic       pass_active;
  logic       band;
  logic       half;
  logic       flagged;
  logic [5:0] lanes;
  logic [1:0] groups;
  logic [5:0] units;
  logic       fft_busy;
  logic       norm_idle;
  logic       test_idle;
  logic       test_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start  <= 1'b0;
      pass_active <= 1'b0;
      test_done   <= 1'b0;
      band        <= 1'b0;
      half        <= 1'b0;
      flagged     <= 1'b0;
      lanes       <= '0;
    end else begin
      pass_start <= fft_start;
      test_done  <= 1'b0;
      if (fft_start) begin
        pass_active <= 1'b1;
        band        <= fft_band;
        half        <= fft_half;
        flagged     <= fft_flagged;
        lanes       <= fft_lanes;
      end else if (pass_active && !pass_start && !fft_busy && norm_idle && test_idle) begin
        pass_active <= 1'b0;
        test_done   <= 1'b1;
      end
    end
  end

  // whole groups of ten lanes
  always_comb begin
    if (lanes >= 6'd30) begin
      groups = 2'd3;
    end else if (lanes >= 6'd20) begin
      groups = 2'd2;
    end else if (lanes >= 6'd10) begin
      groups = 2'd1;
    end else begin
      groups = 2'd0;
    end
  end

  assign units = band ? 6'(groups) : lanes;

  // gated clocks of the DFT and the test
  logic fft_clk;
  logic test_clk;

  clock_gate u_fft_gate (
    .clk     (clk),
    .en      (pass_start | fft_busy),
    .scan_en (scan_en),
    .gclk    (fft_clk)
  );

  clock_gate u_test_gate (
    .clk     (clk),
    .en      (clear_start | pass_start | pass_active | test_busy),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // Doppler power
  logic        scale_ready;
  logic        group_done;
  logic [5:0]  meta_count;
  logic        power_valid;
  logic        power_sweep2;
  logic        power_last;
  logic [3:0]  power_bin;
  logic [23:0] power;

  doppler_fft #(.LANES(LANES)) u_fft (
    .clk          (fft_clk),
    .rst_n        (rst_n),
    .start        (pass_start),
    .band         (band),
    .half         (half),
    .lanes        (lanes),
    .groups       (groups),
    .lane_epoch   (lane_epoch),
    .scale_ready  (scale_ready),
    .meta_count   (meta_count),
    .group_done   (group_done),
    .free         (fft_free),
    .busy         (fft_busy),
    .psum_rd_en   (psum_rd_en),
    .psum_rd_addr (psum_rd_addr),
    .psum_rd_data (psum_rd_data),
    .power_valid  (power_valid),
    .power_sweep2 (power_sweep2),
    .power_last   (power_last),
    .power_bin    (power_bin),
    .power        (power)
  );

  // noise scale and increments
  logic              cell_valid;
  logic [3:0]        cell_bin;
  logic signed [7:0] cell_increment;

  noise_norm u_norm (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (pass_start),
    .band           (band),
    .lanes          (lanes),
    .scale_ready    (scale_ready),
    .group_done     (group_done),
    .idle           (norm_idle),
    .power_valid    (power_valid),
    .power_sweep2   (power_sweep2),
    .power_last     (power_last),
    .power_bin      (power_bin),
    .power          (power),
    .cell_valid     (cell_valid),
    .cell_bin       (cell_bin),
    .cell_increment (cell_increment)
  );

  // sequential test
  logic        queue_free;
  logic        report_push;
  logic [31:0] report;

  llr_update u_test (
    .clk             (test_clk),
    .rst_n           (rst_n),
    .start           (pass_start),
    .band            (band),
    .flagged         (flagged),
    .units           (units),
    .accept_th       (accept_th),
    .dismiss_th      (dismiss_th),
    .dwell           (dwell),
    .idle            (test_idle),
    .busy            (test_busy),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .meta_req        (meta_req),
    .meta_index      (meta_index),
    .meta_ack        (meta_ack),
    .meta_w          (meta_w),
    .meta_p          (meta_p),
    .meta_count      (meta_count),
    .cell_valid      (cell_valid),
    .cell_bin        (cell_bin),
    .cell_increment  (cell_increment),
    .queue_free      (queue_free),
    .report_push     (report_push),
    .report          (report),
    .deferred        (rpt_deferred),
    .lane_done_valid (lane_done_valid),
    .lane_done_index (lane_done_index),
    .lane_done_mask  (lane_done_mask),
    .lane_done_score (lane_done_score),
    .bank_en         (bank_en),
    .bank_wr         (bank_wr),
    .bank_addr       (bank_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_rd_data    (bank_rd_data)
  );

  // reports
  report_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (report_push),
    .push_data (report),
    .free      (queue_free),
    .rpt_data  (rpt_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_sent  (rpt_sent)
  );

endmodule
