// Capture, drain and write of the partial sums of a pass.
// At the end of each interval the lanes copy their accumulators into the
// partial-sum chain, which then shifts one lane pair a cycle toward lanes 0 and
// 1. Each pair is scaled, saturated and written as one word. The last interval
// may be shorter than the drain, so its capture waits until the chain is empty.
module psum_writer
  #(parameter int LANES = 32)
  (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        half,
  input  logic [2:0]  shift,

  // wiped pair marks
  input  logic        pair_valid,
  input  logic        pair_last,
  input  logic        pair_final,

  // lane controls, at the broadcast input
  output logic        capture,
  output logic        drain,

  // partial sums of lanes 1 and 0, {Q1, I1, Q0, I0}
  input  logic [51:0] head,

  // partial-sum buffer
  output logic        psum_wr_en,
  output logic [8:0]  psum_wr_addr,
  output logic [31:0] psum_wr_data,

  output logic        last_write,
  output logic        done
  );

  localparam int WORDS = (LANES + 1) / 2;
  localparam logic [4:0] GAP = 5'(WORDS - 1);
  localparam logic [3:0] LAST_WORD = 4'(WORDS - 1);

  // sat8(value >>> amount)
  function automatic logic [7:0] scale(input logic [12:0] value, input logic [2:0] amount);
    logic signed [12:0] shifted;
    shifted = value;
    shifted = shifted >>> amount;
    if (shifted > 13'sd127) begin
      return 8'h7f;
    end else if (shifted < -13'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // pass settings
  logic       half_pass;
  logic [2:0] shift_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_pass <= 1'b0;
      shift_pass <= '0;
    end else if (start) begin
      half_pass <= half;
      shift_pass <= shift;
    end
  end

  // capture, at least WORDS cycles apart
  logic       pending;
  logic       pending_final;
  logic       want;
  logic       want_final;
  logic       take;
  logic [4:0] gap;
  logic       capture_final;
  logic [3:0] drain_left;

  assign want = (pair_valid && pair_last) || pending;
  assign want_final = (pair_valid && pair_final) || pending_final;
  assign take = want && gap == GAP;
  assign drain = drain_left != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_final <= 1'b0;
      gap <= GAP;
      capture <= 1'b0;
      capture_final <= 1'b0;
      drain_left <= '0;
    end else if (start) begin
      pending <= 1'b0;
      pending_final <= 1'b0;
      gap <= GAP;
      capture <= 1'b0;
      capture_final <= 1'b0;
      drain_left <= '0;
    end else begin
      pending <= want && !take;
      pending_final <= want_final && !take;
      capture <= take;
      capture_final <= take && want_final;
      if (capture) begin
        gap <= 5'd1;
      end else if (gap != GAP) begin
        gap <= gap + 5'd1;
      end
      if (capture) begin
        drain_left <= LAST_WORD;
      end else if (drain) begin
        drain_left <= drain_left - 4'd1;
      end
    end
  end

  // lane pair 0 reaches the head three cycles after the capture
  logic [2:0] head_ready;
  logic [2:0] head_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= '0;
      head_final <= '0;
    end else begin
      head_ready <= {head_ready[1:0], capture};
      head_final <= {head_final[1:0], capture_final};
    end
  end

  // write
  logic       writing;
  logic       writing_final;
  logic [3:0] word_next;
  logic [3:0] interval;
  logic       write_now;
  logic       write_final;
  logic [3:0] word;
  logic       write_last;

  assign write_now = head_ready[2] || writing;
  assign write_final = head_ready[2] ? head_final[2] : writing_final;
  assign word = head_ready[2] ? 4'd0 : word_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      writing_final <= 1'b0;
      word_next <= '0;
      interval <= '0;
    end else if (start) begin
      writing <= 1'b0;
      writing_final <= 1'b0;
      word_next <= '0;
      interval <= '0;
    end else if (write_now) begin
      writing <= word != LAST_WORD;
      writing_final <= write_final;
      word_next <= word + 4'd1;
      if (word == LAST_WORD) begin
        interval <= interval + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_wr_en <= 1'b0;
      psum_wr_addr <= '0;
      write_last <= 1'b0;
    end else begin
      psum_wr_en <= write_now;
      write_last <= write_now && write_final && word == LAST_WORD;
      if (write_now) begin
        psum_wr_addr <= {half_pass, interval, word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      psum_wr_data <= {scale(head[51:39], shift_pass), scale(head[38:26], shift_pass),
                       scale(head[25:13], shift_pass), scale(head[12:0], shift_pass)};
    end
  end

  // done, one cycle after the last word is written
  assign last_write = psum_wr_en && write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_write;
    end
  end

endmodule
