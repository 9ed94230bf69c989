// L1 sample capture
//
// Takes a 2-bit I/Q sample on every l1_clk edge while out of reset and not
// stopped, counts them into epochs of 32N-16 samples and steps the Gray-coded
// millisecond count at each epoch start. While armed, the first epoch that
// finds u_l1_buf free is decimated by four, packed eight samples a word and
// written to the buffer, then handed to the core with its word count, checksum,
// epoch index and a flag set when the domain stopped during the capture.
module l1_capture
  import karajo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        hold,

  input  logic [1:0]  l1_i,
  input  logic [1:0]  l1_q,
  output logic        safe,
  output logic [23:0] ms_count,

  // u_l1_buf write port
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  // core crossing
  input  logic        core_rst_n,
  input  logic [1:0]  core_state,
  output logic [1:0]  link_state,
  input  logic        release_pointer,
  output logic        capture_pointer,
  output cap_info_t   info,
  input  logic        arm_level,
  input  logic [1:0]  arm_gen_level,
  input  logic [9:0]  arm_config,
  output logic [1:0]  arm_gen_taken,

  // status: stops, level, epoch, checksum, words, waiting, flagged, count
  output logic [99:0] status
);

  logic [1:0]  sample_i;
  logic [1:0]  sample_q;
  logic        taken;

  logic        linked;
  logic        armed;
  logic        arm_start;
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  words;
  // verilator lint_on UNUSEDSIGNAL
  logic        free;
  logic        waiting;

  logic [13:0] last_position;
  logic [13:0] position;
  logic [13:0] next_position;
  logic [23:0] epoch;
  logic [23:0] epoch_next;
  logic [23:0] epoch_gray;
  logic        epoch_first;
  logic        epoch_end;
  logic        word_end;
  logic        start_now;
  logic        capture_start;
  logic        in_capture;
  logic        capturing;
  logic        next_capturing;
  logic        next_starts;
  logic        capture_flagged;
  logic [23:0] capture_epoch;

  logic signed [4:0] value_i;
  logic signed [4:0] value_q;
  logic signed [4:0] acc_i;
  logic signed [4:0] acc_q;
  logic signed [4:0] sum_i;
  logic signed [4:0] sum_q;
  logic [3:0]  nibble;
  logic [31:0] word;
  logic [31:0] word_next;

  logic        wr_last;
  logic        wr_flagged;
  logic [31:0] checksum;
  logic [31:0] checksum_base;
  logic [31:0] checksum_next;
  logic [10:0] word_count;
  logic [10:0] word_count_next;
  logic        complete;

  logic        hold_seen;
  logic [7:0]  stop_count;
  logic [7:0]  capture_count;
  logic        info_valid;
  logic [15:0] level;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 2'b00;
      sample_q <= 2'b00;
      taken <= 1'b0;
    end else begin
      sample_i <= l1_i;
      sample_q <= l1_q;
      taken <= ~hold;
    end
  end

  capture_handoff #(
    .CONFIG_BITS  (10),
    .CONFIG_RESET (10'd512)
  ) u_handoff (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .core_state        (core_state),
    .link_state        (link_state),
    .release_pointer   (release_pointer),
    .capture_pointer   (capture_pointer),
    .info              (info),
    .arm_level         (arm_level),
    .arm_gen_level     (arm_gen_level),
    .arm_config        (arm_config),
    .generation        (arm_gen_taken),
    .linked            (linked),
    .armed             (armed),
    .arm_start         (arm_start),
    .config_out        (words),
    .free              (free),
    .waiting           (waiting),
    .start             (capture_start),
    .complete          (complete),
    .complete_flagged  (wr_flagged),
    .complete_words    (word_count_next),
    .complete_checksum (checksum_next),
    .complete_origin   (capture_epoch),
    .complete_boundary (capture_epoch)
  );

  // epochs of 32N-16 taken samples
  // 32N-17 taken modulo 2^14 is right for N = 512 as well
  assign last_position = {words[8:0], 5'd0} - 14'd17;
  assign epoch_first = (position == 14'd0);
  assign epoch_end = (position >= last_position);
  assign word_end = (position[4:0] == 5'd31) | epoch_end;
  // The last word of the previous capture is written in the first cycle of the
  // next epoch, before its pointer turns, so a completing capture blocks the start.
  assign start_now = epoch_first & armed & free & ~arm_start & ~complete;
  assign in_capture = epoch_first ? start_now : capturing;
  assign capture_start = taken & start_now;

  // epoch e shows the Gray code of e+1
  assign epoch_next = epoch + 24'd1;
  assign epoch_gray = epoch_next ^ (epoch_next >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      epoch <= '0;
      ms_count <= '0;
      capturing <= 1'b0;
      capture_flagged <= 1'b0;
      capture_epoch <= '0;
    end else begin
      if (taken) begin
        position <= epoch_end ? 14'd0 : position + 14'd1;
        if (epoch_end) begin
          epoch <= epoch_next;
        end
        if (epoch_first) begin
          ms_count <= epoch_gray;
        end
        if (start_now) begin
          capture_flagged <= 1'b0;
          capture_epoch <= epoch;
        end
        capturing <= in_capture & ~epoch_end & linked & ~arm_start;
      end else begin
        // a gap inside a capture means the domain stopped
        if (capturing) begin
          capture_flagged <= 1'b1;
        end
        capturing <= capturing & linked & ~arm_start;
      end
    end
  end

  // Stop point: the next taken sample must close a word or lie outside a capture.
  assign next_position = !taken ? position : epoch_end ? 14'd0 : position + 14'd1;
  assign next_capturing = taken ? (in_capture & ~epoch_end) : capturing;
  assign next_starts = (next_position == 14'd0) & armed & free;
  assign safe = (next_position[4:0] == 5'd31) | (next_position >= last_position) |
                (~next_capturing & ~next_starts);

  // decimation by four
  assign value_i = sample_i[1] ? (sample_i[0] ? -5'sd3 : -5'sd1) : (sample_i[0] ? 5'sd3 : 5'sd1);
  assign value_q = sample_q[1] ? (sample_q[0] ? -5'sd3 : -5'sd1) : (sample_q[0] ? 5'sd3 : 5'sd1);
  assign sum_i = (position[1:0] == 2'd0 ? 5'sd0 : acc_i) + value_i;
  assign sum_q = (position[1:0] == 2'd0 ? 5'sd0 : acc_q) + value_q;
  assign nibble = {sum_i < 0, (sum_i >= 5'sd6) | (sum_i <= -5'sd6),
                   sum_q < 0, (sum_q >= 5'sd6) | (sum_q <= -5'sd6)};

  always_comb begin
    word_next = word;
    // Constant slots, because Yosys misreads a part-select with a variable
    // base on the left-hand side.
    for (int slot = 0; slot < 8; slot++) begin
      if (position[1:0] == 2'd3 && position[4:2] == 3'(slot)) begin
        word_next[4*slot +: 4] = nibble;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      word <= '0;
      wr_en <= 1'b0;
      wr_last <= 1'b0;
      wr_flagged <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en <= 1'b0;
      if (taken) begin
        acc_i <= sum_i;
        acc_q <= sum_q;
        if (word_end) begin
          word <= '0;
          // A new arming drops the capture in progress, whose length may
          // already lie past the new CAP_WORDS, so its word is not written.
          wr_en <= in_capture & linked & ~arm_start;
          wr_last <= epoch_end;
          wr_flagged <= capture_flagged;
          wr_addr <= position[13:5];
        end else begin
          word <= word_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken && word_end) begin
      wr_data <= word_next;
    end
  end

  // word count and checksum of the words written
  assign checksum_base = (wr_addr == 9'd0) ? 32'd0 : checksum;
  assign checksum_next = {checksum_base[30:0], checksum_base[31]} ^ wr_data;
  assign word_count_next = (wr_addr == 9'd0) ? 11'd1 : word_count + 11'd1;
  assign complete = wr_en & wr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum <= '0;
      word_count <= '0;
      capture_count <= '0;
      info_valid <= 1'b0;
    end else if (wr_en) begin
      checksum <= checksum_next;
      word_count <= word_count_next;
      if (wr_last && linked) begin
        capture_count <= capture_count + 8'd1;
        info_valid <= 1'b1;
      end
    end
  end

  // front-end stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      stop_count <= '0;
    end else begin
      hold_seen <= hold;
      if (hold && !hold_seen) begin
        stop_count <= stop_count + 8'd1;
      end
    end
  end

  level_monitor #(
    .WINDOW (16368)
  ) u_level (
    .clk       (clk),
    .rst_n     (rst_n),
    .taken     (taken),
    .magnitude ({sample_i[0], sample_q[0]}),
    .level     (level)
  );

  assign status = {stop_count,
                   level,
                   info_valid ? info.origin : 24'd0,
                   info_valid ? info.checksum : 32'd0,
                   info_valid ? info.words[9:0] : 10'd0,
                   waiting,
                   info_valid & info.flagged,
                   capture_count};

endmodule
