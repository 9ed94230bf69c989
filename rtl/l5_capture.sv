// L5 sample capture
//
// Takes a 2-bit I/Q sample on every l5_clk edge while out of reset and not
// stopped. The L1 millisecond count arrives through synchronizers; a change of
// it is a boundary, and while armed with u_l5_buf0..2 free the capture starts
// L5_START_DELAY samples after the boundary sample. It keeps the sign bits of
// 40N-20 samples, sixteen a word over the three buffers, and is handed to the
// core with its word count, checksum, first sample index, stop flag and the
// L1 epoch of its boundary.
module l5_capture
  import karajo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         hold,

  input  logic [1:0]   l5_i,
  input  logic [1:0]   l5_q,
  output logic         safe,

  // L1 millisecond count
  input  logic         l1_rst_n,
  input  logic [23:0]  ms_count,

  // u_l5_buf0..2 write ports
  output logic [2:0]   wr_en,
  output logic [8:0]   wr_addr,
  output logic [31:0]  wr_data,

  // core crossing
  input  logic         core_rst_n,
  input  logic [1:0]   core_state,
  output logic [1:0]   link_state,
  input  logic         release_pointer,
  output logic         capture_pointer,
  output cap_info_t    info,
  input  logic         arm_level,
  input  logic [1:0]   arm_gen_level,
  input  logic [17:0]  arm_config,
  output logic [1:0]   arm_gen_taken,

  // status: stops, level, start index, checksum, words, waiting, flagged, count
  output logic [100:0] status
);

  logic [1:0]  sample_i;
  logic [1:0]  sample_q;
  logic        taken;

  logic        linked;
  logic        armed;
  logic        arm_start;
  logic [17:0] arm_values;
  logic [9:0]  words;
  logic [7:0]  delay;
  logic        free;
  logic        waiting;

  logic        l1_rst_held_n;
  logic        l1_out_of_reset;
  logic [23:0] count_sync;
  logic [23:0] count_late;
  logic [23:0] reference;
  logic [23:0] count_binary;
  logic [1:0]  fill;
  logic        boundary;
  logic        start_ok;

  logic [23:0] sample_index;
  logic        pending;
  logic [7:0]  remaining;
  logic        pending_next;
  logic [7:0]  remaining_next;
  logic        start_now;
  logic        capturing;
  logic        in_capture;
  logic [14:0] capture_last;
  logic [14:0] capture_position;
  logic [14:0] sample_position;
  logic [14:0] next_position;
  logic        last_sample;
  logic        word_end;
  logic        next_capturing;
  logic        next_starts;
  logic        capture_flagged;
  logic [23:0] capture_origin;
  logic [23:0] capture_boundary;

  logic [31:0] word;
  logic [31:0] word_next;
  logic        wr_first;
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
      sample_i <= l5_i;
      sample_q <= l5_q;
      taken <= ~hold;
    end
  end

  capture_handoff #(
    .CONFIG_BITS  (18),
    .CONFIG_RESET ({8'd0, 10'd512})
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
    .config_out        (arm_values),
    .free              (free),
    .waiting           (waiting),
    .start             (start_now),
    .complete          (complete),
    .complete_flagged  (wr_flagged),
    .complete_words    (word_count_next),
    .complete_checksum (checksum_next),
    .complete_origin   (capture_origin),
    .complete_boundary (capture_boundary)
  );

  assign words = arm_values[9:0];
  assign delay = arm_values[17:10];

  // L1 reset seen here, held while l5_clk is stopped
  reset_sync u_l1_rst (
    .clk       (clk),
    .rst_n     (l1_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (l1_rst_held_n)
  );

  sync_2ff u_l1_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (l1_rst_held_n),
    .q     (l1_out_of_reset)
  );

  // Millisecond count. It is Gray coded and steps at most once in 124 us, so
  // only one bit is ever in flight and the bitwise synchronizers never show a
  // false code. The extra stage lets the L1 reset clear arrive no later than a
  // change caused by that reset. Bits 0 and 1 keep the instance names of the
  // two-bit count of release 1.0, so that the layout change finds their flops.
  sync_2ff u_count0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ms_count[0]),
    .q     (count_sync[0])
  );

  sync_2ff u_count1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ms_count[1]),
    .q     (count_sync[1])
  );

  for (genvar i = 2; i < 24; i++) begin : g_count_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (ms_count[i]),
      .q     (count_sync[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_late <= '0;
      reference <= '0;
    end else begin
      count_late <= count_sync;
      reference <= count_late;
    end
  end

  // Gray to binary
  always_comb begin
    logic parity;
    parity = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      parity = parity ^ count_late[i];
      count_binary[i] = parity;
    end
  end

  // Fill gate. A change of the count is a boundary only after three taken
  // samples in a row with the L1 domain out of reset, so that both compared
  // words were sampled after the last L5 reset, L1 reset or stop. An L1 reset
  // clears the count at once and can show any code here, and after an L5 reset
  // the cleared reference is no count at all. The gate keeps both out of the
  // compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else if (!taken || !l1_out_of_reset) begin
      fill <= 2'd0;
    end else if (fill != 2'd3) begin
      fill <= fill + 2'd1;
    end
  end

  assign boundary = (fill == 2'd3) & l1_out_of_reset & taken & (count_late != reference);
  // A 512-word capture ends exactly at the next boundary, and its last word is
  // written before its pointer turns, so a completing capture blocks the start.
  assign start_ok = armed & free & ~arm_start & ~capturing & ~pending & ~complete;

  // capture start, L5_START_DELAY taken samples after the boundary sample
  assign start_now = taken & ((boundary & start_ok & (delay == 8'd0)) |
                              (pending & (remaining == 8'd1)));
  assign in_capture = start_now | capturing;
  assign capture_last = {words, 5'd0} + {2'd0, words, 3'd0} - 15'd21;
  assign sample_position = start_now ? 15'd0 : capture_position;
  assign last_sample = (sample_position == capture_last);
  assign word_end = (sample_position[3:0] == 4'd15) | last_sample;

  always_comb begin
    pending_next = pending;
    remaining_next = remaining;
    if (taken) begin
      if (pending) begin
        pending_next = (remaining != 8'd1);
        remaining_next = remaining - 8'd1;
      end else if (boundary && start_ok && delay != 8'd0) begin
        pending_next = 1'b1;
        remaining_next = delay;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      pending <= 1'b0;
      remaining <= '0;
      capturing <= 1'b0;
      capture_position <= '0;
      capture_flagged <= 1'b0;
      capture_origin <= '0;
      capture_boundary <= '0;
    end else begin
      pending <= pending_next & linked & ~arm_start;
      remaining <= remaining_next;
      if (taken) begin
        sample_index <= sample_index + 24'd1;
        capture_position <= sample_position + 15'd1;
        capturing <= in_capture & ~last_sample & linked & ~arm_start;
        if (start_now) begin
          capture_origin <= sample_index;
        end
        // the count shows epoch B+1 in the epoch that boundary B begins
        if (boundary && start_ok) begin
          capture_flagged <= 1'b0;
          capture_boundary <= count_binary - 24'd1;
        end
      end else begin
        // a gap after the boundary means the domain stopped
        if (capturing || pending) begin
          capture_flagged <= 1'b1;
        end
        capturing <= capturing & linked & ~arm_start;
      end
    end
  end

  // Stop point: the next taken sample must close a word or lie outside a capture.
  assign next_capturing = taken ? (in_capture & ~last_sample) : capturing;
  assign next_position = taken ? sample_position + 15'd1 : capture_position;
  assign next_starts = (pending_next & (remaining_next == 8'd1)) |
                       ((count_sync != count_late) & (delay == 8'd0));
  assign safe = next_capturing ? ((next_position[3:0] == 4'd15) | (next_position == capture_last))
                               : ~next_starts;

  // sign bits, sixteen samples a word
  always_comb begin
    word_next = word;
    // Constant slots, because Yosys misreads a part-select with a variable
    // base on the left-hand side.
    for (int slot = 0; slot < 16; slot++) begin
      if (sample_position[3:0] == 4'(slot)) begin
        word_next[2*slot +: 2] = {sample_i[1], sample_q[1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      wr_en <= '0;
      wr_first <= 1'b0;
      wr_last <= 1'b0;
      wr_flagged <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en <= '0;
      if (taken && in_capture) begin
        if (word_end) begin
          word <= '0;
          // a new arming drops the capture in progress
          wr_en[sample_position[14:13]] <= linked & ~arm_start;
          wr_first <= (sample_position[14:4] == 11'd0);
          wr_last <= last_sample;
          wr_flagged <= capture_flagged;
          wr_addr <= sample_position[12:4];
        end else begin
          word <= word_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken && in_capture && word_end) begin
      wr_data <= word_next;
    end
  end

  // word count and checksum of the words written
  assign checksum_base = wr_first ? 32'd0 : checksum;
  assign checksum_next = {checksum_base[30:0], checksum_base[31]} ^ wr_data;
  assign word_count_next = wr_first ? 11'd1 : word_count + 11'd1;
  assign complete = (wr_en != 3'd0) & wr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum <= '0;
      word_count <= '0;
      capture_count <= '0;
      info_valid <= 1'b0;
    end else if (wr_en != 3'd0) begin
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
    .WINDOW (20460)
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
                   info_valid ? info.words : 11'd0,
                   waiting,
                   info_valid & info.flagged,
                   capture_count};

endmodule
