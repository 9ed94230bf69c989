// Carrier NCO and wipe-off of two samples a cycle.
// Two phase registers hold the phases of the even and the odd sample of a pair
// and both advance by twice the Doppler word, so no adder sits between them. The
// octant of each phase selects a rotation by a small integer cosine and sine.
module carrier_nco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [31:0] nco_word,

  // raw pair, {second, first} sample as {I sign, I magnitude, Q sign, Q magnitude}
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_final,
  input  logic [3:0]  in_interval,
  input  logic [7:0]  in_pair,

  // wiped pair, two's complement
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_final,
  output logic [3:0]  out_interval,
  output logic [4:0]  out_i0,
  output logic [4:0]  out_q0,
  output logic [4:0]  out_i1,
  output logic [4:0]  out_q1
  );

  // I' = I*cos + Q*sin, Q' = Q*cos - I*sin
  function automatic logic [9:0] wipe(input logic [3:0] sample, input logic [2:0] octant);
    logic signed [4:0] i_val;
    logic signed [4:0] q_val;
    logic signed [4:0] cos_val;
    logic signed [4:0] sin_val;
    logic signed [4:0] i_out;
    logic signed [4:0] q_out;
    i_val = sample[2] ? 5'sd3 : 5'sd1;
    q_val = sample[0] ? 5'sd3 : 5'sd1;
    if (sample[3]) begin
      i_val = -i_val;
    end
    if (sample[1]) begin
      q_val = -q_val;
    end
    case (octant)
      3'd0: cos_val = 5'sd2;
      3'd1: cos_val = 5'sd1;
      3'd2: cos_val = -5'sd1;
      3'd3: cos_val = -5'sd2;
      3'd4: cos_val = -5'sd2;
      3'd5: cos_val = -5'sd1;
      3'd6: cos_val = 5'sd1;
      default: cos_val = 5'sd2;
    endcase
    case (octant)
      3'd0: sin_val = 5'sd1;
      3'd1: sin_val = 5'sd2;
      3'd2: sin_val = 5'sd2;
      3'd3: sin_val = 5'sd1;
      3'd4: sin_val = -5'sd1;
      3'd5: sin_val = -5'sd2;
      3'd6: sin_val = -5'sd2;
      default: sin_val = -5'sd1;
    endcase
    i_out = i_val * cos_val + q_val * sin_val;
    q_out = q_val * cos_val - i_val * sin_val;
    return {q_out, i_out};
  endfunction

  // phases
  logic [31:0] phase_even;
  logic [31:0] phase_odd;
  logic [31:0] phase_step;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_even <= 32'd0;
      phase_odd <= nco_word;
      phase_step <= {nco_word[30:0], 1'b0};
    end else if (in_valid) begin
      phase_even <= phase_even + phase_step;
      phase_odd <= phase_odd + phase_step;
    end
  end

  // wipe-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_final <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
      out_final <= in_final;
    end
  end

  always_ff @(posedge clk) begin
    out_interval <= in_interval;
    {out_q0, out_i0} <= wipe(in_pair[3:0], phase_even[31:29]);
    {out_q1, out_i1} <= wipe(in_pair[7:4], phase_odd[31:29]);
  end

endmodule
