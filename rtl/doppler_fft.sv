// Doppler power of the valid lanes of a pass, in two sweeps
//
// The partial sums of a lane are read in bit-reversed order, one a cycle, into
// a radix-2^2 pipeline with single-path delay feedback, which gives the 16 DFT
// bins in natural order with the exact integer twiddles of the table. A lane
// occupies one 16-cycle frame. The first sweep feeds the noise estimate, and the
// second starts once the scale is ready and feeds the test, with every L5 lane
// computed twice.
module doppler_fft
  #(parameter int LANES = 32)
  (
  input  logic               clk,
  input  logic               rst_n,

  // pass
  input  logic               start,
  input  logic               band,
  input  logic               half,
  input  logic [5:0]         lanes,
  input  logic [1:0]         groups,
  input  logic [LANES*4-1:0] lane_epoch,
  input  logic               scale_ready,
  input  logic [5:0]         meta_count,
  input  logic               group_done,
  output logic               free,
  output logic               busy,

  // partial-sum buffer
  output logic               psum_rd_en,
  output logic [8:0]         psum_rd_addr,
  input  logic [31:0]        psum_rd_data,

  // power of one bin a cycle
  output logic               power_valid,
  output logic               power_sweep2,
  output logic               power_last,
  output logic [3:0]         power_bin,
  output logic [23:0]        power
  );

  // Cycles from the first read of a frame to the power of its bin 0.
  localparam int LATENCY = 27;

  typedef enum logic [2:0] {
    IDLE,
    SWEEP1,
    SCALE,
    SWEEP2,
    DRAIN
  } state_t;

  // frame being read, and the two before it
  typedef struct packed {
    logic valid;
    logic sweep2;
    logic last;
  } frame_t;

  state_t     state;
  logic [3:0] slot;
  frame_t     frame;
  frame_t     older;
  frame_t     oldest;
  logic [4:0] frame_lane;
  logic       frame_negate;
  logic [4:0] lane;
  logic       variant;
  logic [3:0] lane_in_group;
  logic [1:0] group;
  logic       group_wait;

  // next frame, decided at each frame boundary
  logic       boundary;
  logic       issue;
  logic       issue_sweep2;
  logic       issue_last;
  logic       lane_final;
  logic       group_final;
  state_t     state_next;

  assign boundary    = (state == IDLE) ? start : (slot == 4'd15);
  assign lane_final  = (6'(lane) == lanes - 6'd1);
  assign group_final = (group == groups - 2'd1);

  always_comb begin
    issue        = 1'b0;
    issue_sweep2 = 1'b0;
    issue_last   = 1'b0;
    state_next   = state;
    case (state)
      IDLE: begin
        if (lanes != 6'd0) begin
          issue      = 1'b1;
          issue_last = (lanes == 6'd1);
          if (lanes == 6'd1) begin
            state_next = SCALE;
          end else begin
            state_next = SWEEP1;
          end
        end
      end
      SWEEP1: begin
        issue      = 1'b1;
        issue_last = lane_final;
        if (lane_final) begin
          state_next = SCALE;
        end
      end
      SCALE, SWEEP2: begin
        if (state == SWEEP2 || scale_ready) begin
          state_next   = SWEEP2;
          issue_sweep2 = 1'b1;
          if (!band) begin
            issue      = (meta_count > 6'(lane));
            issue_last = lane_final;
            if (issue && lane_final) begin
              state_next = DRAIN;
            end
          end else begin
            if (variant || lane_in_group != 4'd0) begin
              issue = 1'b1;
            end else begin
              issue = (meta_count > 6'(group)) && !group_wait;
            end
            issue_last = variant && (lane_in_group == 4'd9);
            if (issue_last && group_final) begin
              state_next = DRAIN;
            end
          end
        end
      end
      default: begin
      end
    endcase
  end

  // sweep control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      slot          <= '0;
      frame         <= '0;
      older         <= '0;
      oldest        <= '0;
      frame_lane    <= '0;
      frame_negate  <= 1'b0;
      lane          <= '0;
      variant       <= 1'b0;
      lane_in_group <= '0;
      group         <= '0;
      group_wait    <= 1'b0;
      free          <= 1'b0;
    end else begin
      free <= 1'b0;
      if (group_done) begin
        group_wait <= 1'b0;
      end
      if (state != IDLE) begin
        slot <= slot + 4'd1;
      end
      if (state == IDLE && start) begin
        slot <= '0;
        if (lanes == 6'd0) begin
          free <= 1'b1;
        end
      end
      if (boundary) begin
        state        <= state_next;
        frame        <= {issue, issue_sweep2, issue_last};
        older        <= frame;
        oldest       <= older;
        frame_lane   <= lane;
        frame_negate <= issue_sweep2 && band && variant;
        if (issue) begin
          if (!issue_sweep2 || !band) begin
            lane <= (issue_last && !issue_sweep2) ? 5'd0 : lane + 5'd1;
          end else begin
            variant <= !variant;
            if (variant) begin
              lane          <= lane + 5'd1;
              lane_in_group <= (lane_in_group == 4'd9) ? 4'd0 : lane_in_group + 4'd1;
            end
            if (issue_last) begin
              group      <= group + 2'd1;
              group_wait <= !group_final;
            end
          end
        end
        if (state == DRAIN) begin
          free          <= frame.valid;
          lane          <= '0;
          variant       <= 1'b0;
          lane_in_group <= '0;
          group         <= '0;
          if (!frame.valid && !older.valid) begin
            state <= IDLE;
          end
        end
      end
    end
  end

  assign busy = (state != IDLE) || free;

  // read in bit-reversed order
  logic [3:0] index;
  logic [3:0] epoch;
  logic       read_negate;
  logic       read_odd;
  logic       data_negate;
  logic       data_odd;

  assign index        = {slot[0], slot[1], slot[2], slot[3]};
  assign epoch        = lane_epoch[frame_lane*4 +: 4];
  assign psum_rd_en   = frame.valid;
  assign psum_rd_addr = {half, index, frame_lane[4:1]};

  // The read data go straight into a flop, selected and negated a cycle later.
  logic [31:0]       psum_word;
  logic [15:0]       psum_pair;
  logic signed [8:0] pair_re;
  logic signed [8:0] pair_im;
  logic signed [8:0] x_re;
  logic signed [8:0] x_im;

  always_ff @(posedge clk) begin
    read_negate <= frame_negate && (index > epoch);
    read_odd    <= frame_lane[0];
    data_negate <= read_negate;
    data_odd    <= read_odd;
    psum_word   <= psum_rd_data;
  end

  assign psum_pair = data_odd ? psum_word[31:16] : psum_word[15:0];
  assign pair_re   = 9'(signed'(psum_pair[7:0]));
  assign pair_im   = 9'(signed'(psum_pair[15:8]));

  always_ff @(posedge clk) begin
    x_re <= data_negate ? -pair_re : pair_re;
    x_im <= data_negate ? -pair_im : pair_im;
  end

  // Sample positions in the frame at each stage input, from the slot count.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] at_a;
  logic [3:0] at_b;
  logic [3:0] at_twiddle;
  logic [3:0] at_c;
  logic [3:0] at_d;
  /* verilator lint_on UNUSEDSIGNAL */

  assign at_a       = slot - 4'd3;
  assign at_b       = slot - 4'd5;
  assign at_twiddle = slot - 4'd8;
  assign at_c       = slot - 4'd11;
  assign at_d       = slot;

  // radix-2^2 stages
  logic signed [9:0]  a_re;
  logic signed [9:0]  a_im;
  logic signed [10:0] b_re;
  logic signed [10:0] b_im;
  logic signed [16:0] t_re;
  logic signed [16:0] t_im;
  logic signed [17:0] c_re;
  logic signed [17:0] c_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] d_re;
  logic signed [18:0] d_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         exponent;

  dft_butterfly #(.WIDTH(9), .DEPTH(1)) u_stage_a (
    .clk    (clk),
    .pair   (at_a[0]),
    .rotate (1'b0),
    .in_re  (x_re),
    .in_im  (x_im),
    .out_re (a_re),
    .out_im (a_im)
  );

  dft_butterfly #(.WIDTH(10), .DEPTH(2)) u_stage_b (
    .clk    (clk),
    .pair   (at_b[1]),
    .rotate (at_b[1] & at_b[0]),
    .in_re  (a_re),
    .in_im  (a_im),
    .out_re (b_re),
    .out_im (b_im)
  );

  // exponent (2 t2 + t3)(k0 + 2 k1), 0 to 9
  assign exponent = 4'({at_twiddle[2], at_twiddle[3]}) * 4'({at_twiddle[1], at_twiddle[0]});

  dft_twiddle u_twiddle (
    .clk      (clk),
    .exponent (exponent),
    .in_re    (b_re),
    .in_im    (b_im),
    .out_re   (t_re),
    .out_im   (t_im)
  );

  dft_butterfly #(.WIDTH(17), .DEPTH(4)) u_stage_c (
    .clk    (clk),
    .pair   (at_c[2]),
    .rotate (1'b0),
    .in_re  (t_re),
    .in_im  (t_im),
    .out_re (c_re),
    .out_im (c_im)
  );

  dft_butterfly #(.WIDTH(18), .DEPTH(8)) u_stage_d (
    .clk    (clk),
    .pair   (at_d[3]),
    .rotate (at_d[3] & at_d[2]),
    .in_re  (c_re),
    .in_im  (c_im),
    .out_re (d_re),
    .out_im (d_im)
  );

  // power, squares split at bit 6
  logic signed [12:0] scaled_re;
  logic signed [12:0] scaled_im;
  logic signed [6:0]  re_high;
  logic signed [6:0]  im_high;
  logic [5:0]         re_low;
  logic [5:0]         im_low;
  logic signed [14:0] high_sq;
  logic signed [14:0] cross_sum;
  logic [12:0]        low_sq;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] power_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scaled_re = d_re[18:6];
  assign scaled_im = d_im[18:6];
  assign re_high   = scaled_re[12:6];
  assign im_high   = scaled_im[12:6];
  assign re_low    = scaled_re[5:0];
  assign im_low    = scaled_im[5:0];

  always_ff @(posedge clk) begin
    high_sq <= re_high * re_high + im_high * im_high;
    cross_sum   <= re_high * signed'({1'b0, re_low}) + im_high * signed'({1'b0, im_low});
    low_sq  <= re_low * re_low + im_low * im_low;
  end

  // |Re X| and |Im X| stay within 184,320, so the power is below 2^24.
  assign power_sum = (27'(high_sq) <<< 12) + (27'(cross_sum) <<< 7) + 27'(signed'({1'b0, low_sq}));

  always_ff @(posedge clk) begin
    power <= power_sum[23:0];
  end

  // frame of the bin at the output
  frame_t     out_frame;
  logic [3:0] out_bin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] out_age;
  /* verilator lint_on UNUSEDSIGNAL */

  assign out_bin   = slot - 4'(LATENCY);
  assign out_age   = 6'(LATENCY) + 6'(out_bin);
  assign out_frame = (out_age[5:4] == 2'd1) ? older : oldest;

  assign power_valid  = out_frame.valid;
  assign power_sweep2 = out_frame.sweep2;
  assign power_last   = out_frame.last;
  assign power_bin    = out_bin;

endmodule
