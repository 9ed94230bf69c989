// Code walker: start states of every lane for the next pass.
// It takes the lane phases in lane order, moves its own generator to each
// phase's chip and shifts the state into the lanes' start-state chain. Each set
// starts from chip 0 and the generator only moves forward, returning to chip 0
// when a phase lies behind it, so a set of ascending phases loads in a few
// cycles a lane.
module code_walker
  #(parameter int LANES = 32)
  (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  ca_g2_init,
  input  logic [12:0] l5_xb_init,

  input  logic        load_start,
  input  logic        load_band,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [14:0] load_phase,
  output logic        load_done,

  input  logic        pass_start,

  // start-state chain, {A, B, flag, odd}
  output logic        shift,
  output logic [27:0] load_state
  );

  localparam logic [5:0] LAST_LANE = 6'(LANES - 1);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    SEEK,
    WALK,
    EMIT
  } walk_state_t;

  walk_state_t state;
  logic        band_l5;
  logic [13:0] target;
  logic        phase_odd;
  logic [5:0]  lane;

  // generator
  logic        gen_band;
  logic        restart;
  logic        step;
  logic        jump;
  logic [12:0] reg_a;
  logic [12:0] reg_b;
  logic [13:0] chip;

  assign gen_band = load_start ? load_band : band_l5;

  code_gen u_code_gen (
    .clk        (clk),
    .rst_n      (rst_n),
    .band_l5    (gen_band),
    .ca_g2_init (ca_g2_init),
    .l5_xb_init (l5_xb_init),
    .restart    (restart),
    .step       (step),
    .jump       (jump),
    .reg_a      (reg_a),
    .reg_b      (reg_b),
    .chip       (chip)
  );

  // seek
  // The distance to the target is taken once, and the walk then counts it down,
  // so no subtraction sits in front of the generator. A phase behind the
  // generator is reached from chip 0. A jump must not cross chip 8,190, where
  // XA leaves its shift sequence.
  logic        behind;
  logic [13:0] distance;
  logic        again;
  logic [13:0] left;
  logic        far;

  assign behind = target < chip;
  assign distance = target - chip;
  assign far = left[13:6] != 8'd0 && (!band_l5 || chip < 14'd8126 || chip > 14'd8189);

  assign restart = load_start || (state == WALK && again);
  assign jump = state == WALK && !again && far;
  assign step = state == WALK && !again && !far && left != 14'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      again <= 1'b0;
      left <= '0;
    end else if (state == SEEK) begin
      again <= behind;
      left <= behind ? target : distance;
    end else if (restart) begin
      again <= 1'b0;
    end else if (jump) begin
      left <= left - 14'd64;
    end else if (step) begin
      left <= left - 14'd1;
    end
  end

  assign load_ready = state == TAKE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      band_l5 <= 1'b0;
      target <= '0;
      phase_odd <= 1'b0;
      lane <= '0;
      load_done <= 1'b0;
      shift <= 1'b0;
    end else begin
      shift <= 1'b0;
      if (pass_start) begin
        load_done <= 1'b0;
      end
      if (load_start) begin
        state <= TAKE;
        band_l5 <= load_band;
        lane <= '0;
        load_done <= 1'b0;
      end else begin
        case (state)
          TAKE: begin
            if (load_valid) begin
              target <= load_phase[14:1];
              phase_odd <= load_phase[0];
              state <= SEEK;
            end
          end
          SEEK: begin
            state <= WALK;
          end
          WALK: begin
            if (!again && left == 14'd0) begin
              state <= EMIT;
            end
          end
          EMIT: begin
            shift <= 1'b1;
            lane <= lane + 6'd1;
            if (lane == LAST_LANE) begin
              load_done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= TAKE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // lane start state
  // The flag is the half chip in L1 and the second XA period in L5.
  always_ff @(posedge clk) begin
    if (state == EMIT) begin
      load_state <= {reg_a, reg_b, band_l5 ? chip > 14'd8189 : phase_odd, band_l5 && phase_odd};
    end
  end

endmodule
