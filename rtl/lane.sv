// Correlator lane: code state, I/Q accumulators and partial-sum slot.
// The lane steps its own C/A or L5 generator one cycle ahead of the samples and
// registers the chip signs, then adds the signed pair sum (or, when an L5 pair
// straddles two chips, the pair difference) into its accumulators. Its start
// state for the next pass is shifted in along a chain from the code walker, and
// its interval sums leave along the partial-sum chain, two lanes a word.
module lane (
  input  logic        clk_load,
  input  logic        clk_code,
  input  logic        clk_advance,
  input  logic        clk_sum,
  input  logic        clk_chain,
  input  logic        rst_n,

  // pass constants
  input  logic        band_l5,
  input  logic [12:0] xb_init,

  // broadcast
  input  logic        start,
  input  logic        step_odd,
  input  logic        first,
  input  logic        capture,
  input  logic        epoch_load,
  input  logic [3:0]  interval,
  input  logic [5:0]  sum_i,
  input  logic [5:0]  sum_q,
  input  logic [3:0]  diff_i,
  input  logic [3:0]  diff_q,

  // start-state chain
  input  logic [27:0] load_in,
  output logic [27:0] load_out,

  // partial-sum chain, {Q, I}
  input  logic [25:0] chain_in,
  output logic [25:0] chain_out,

  output logic [3:0]  epoch
);

  // XA states at the two places where the L5 code breaks its shift sequence
  localparam logic [12:0] XA_CHIP_8189 = 13'h17ff;
  localparam logic [12:0] XA_CHIP_2039 = 13'h1126;

  // start state of the next pass: {A, B, flag, odd}
  logic [27:0] load_state;

  always_ff @(posedge clk_load) begin
    load_state <= load_in;
  end

  assign load_out = load_state;

  // code state of the pass
  // In L1 the generator advances after every even pair of the pass, so a lane
  // on an even half chip repeats its last chip in each odd pair. The flag holds
  // the half chip in L1 and marks chips 8,190 to 10,229 in L5.
  logic [12:0] reg_a;
  logic [12:0] reg_b;
  logic        flag;
  logic        odd;

  logic        fb_g1;
  logic        fb_g2;
  logic        fb_xa;
  logic        fb_xb;
  logic        xa_short;
  logic        xa_end;
  logic        at_chip0;
  logic [12:0] next_a;
  logic [12:0] next_b;
  logic        next_flag;

  // C/A stages 1 to 10 sit in bits 3 to 12, L5 stages 1 to 13 in bits 0 to 12
  assign fb_g1 = reg_a[5] ^ reg_a[12];
  assign fb_g2 = reg_b[4] ^ reg_b[5] ^ reg_b[8] ^ reg_b[10] ^ reg_b[11] ^ reg_b[12];
  assign fb_xa = reg_a[8] ^ reg_a[9] ^ reg_a[11] ^ reg_a[12];
  assign fb_xb = reg_b[0] ^ reg_b[2] ^ reg_b[3] ^ reg_b[5] ^ reg_b[6] ^ reg_b[7] ^ reg_b[11] ^ reg_b[12];

  assign xa_short = reg_a == XA_CHIP_8189;
  assign xa_end = flag && reg_a == XA_CHIP_2039;
  assign at_chip0 = !flag && reg_a == 13'h1fff;

  always_comb begin
    next_a = {reg_a[11:0], fb_xa};
    next_b = {reg_b[11:0], fb_xb};
    next_flag = flag;
    if (!band_l5) begin
      next_a[3] = fb_g1;
      next_b[3] = fb_g2;
    end else if (xa_end) begin
      next_a = 13'h1fff;
      next_b = xb_init;
      next_flag = 1'b0;
    end else if (xa_short) begin
      next_a = 13'h1fff;
      next_flag = 1'b1;
    end
  end

  // chip signs, one cycle ahead of the samples
  logic chip_first;
  logic chip_second;
  logic negate;
  logic use_diff;
  logic epoch_here;

  assign chip_first = reg_a[12] ^ reg_b[12];
  assign chip_second = next_a[12] ^ next_b[12];

  always_ff @(posedge clk_advance) begin
    if (start) begin
      {reg_a, reg_b, flag, odd} <= load_state;
    end else begin
      reg_a <= next_a;
      reg_b <= next_b;
      flag <= next_flag;
    end
  end

  always_ff @(posedge clk_code) begin
    if (band_l5 || flag || !step_odd) begin
      negate <= chip_first;
    end
    use_diff <= odd && (chip_first != chip_second);
    epoch_here <= odd ? xa_end : at_chip0;
  end

  // accumulate
  // The negation is folded into one adder, with the sign entering as the carry
  // of an extra low bit.
  logic [5:0]  pick_i;
  logic [5:0]  pick_q;
  logic [5:0]  flip_i;
  logic [5:0]  flip_q;
  logic [12:0] acc_i;
  logic [12:0] acc_q;
  logic [12:0] base_i;
  logic [12:0] base_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0] total_i;
  logic [13:0] total_q;
  // verilator lint_on UNUSEDSIGNAL

  assign pick_i = use_diff ? {{2{diff_i[3]}}, diff_i} : sum_i;
  assign pick_q = use_diff ? {{2{diff_q[3]}}, diff_q} : sum_q;
  assign flip_i = pick_i ^ {6{negate}};
  assign flip_q = pick_q ^ {6{negate}};
  assign base_i = first ? 13'd0 : acc_i;
  assign base_q = first ? 13'd0 : acc_q;
  assign total_i = {base_i, negate} + {{7{flip_i[5]}}, flip_i, negate};
  assign total_q = {base_q, negate} + {{7{flip_q[5]}}, flip_q, negate};

  always_ff @(posedge clk_sum) begin
    acc_i <= total_i[13:1];
    acc_q <= total_q[13:1];
  end

  // partial-sum chain
  // The chain clock also pulses at an epoch load, which comes only while no
  // captured sums wait in the chain.
  always_ff @(posedge clk_chain) begin
    if (capture) begin
      chain_out <= {acc_q, acc_i};
    end else begin
      chain_out <= chain_in;
    end
  end

  // epoch interval
  logic [3:0] epoch_pass;

  always_ff @(posedge clk_sum) begin
    if (start) begin
      epoch_pass <= 4'd15;
    end else if (epoch_here) begin
      epoch_pass <= interval;
    end
  end

  // epoch of the pass under DFT
  // Only an L5 DFT reads it, so an L1 pass loads it unused.
  always_ff @(posedge clk_chain or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 4'd15;
    end else if (epoch_load) begin
      epoch <= epoch_pass;
    end
  end

endmodule
