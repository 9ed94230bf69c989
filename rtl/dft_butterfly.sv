// Radix-2 butterfly stage with single-path delay feedback
module dft_butterfly
  #(parameter int WIDTH = 9,
    parameter int DEPTH = 1)
  (
  input  logic                    clk,
  input  logic                    pair,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
  );

  // The delay line is a packed array because Yosys widens an unpacked one
  // into a memory of longer rows, whose flop names no longer match the RTL.
  logic [DEPTH-1:0][WIDTH:0] delay_re;
  logic [DEPTH-1:0][WIDTH:0] delay_im;
  logic signed [WIDTH:0] wide_re;
  logic signed [WIDTH:0] wide_im;
  logic signed [WIDTH:0] x_re;
  logic signed [WIDTH:0] x_im;
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;

  assign wide_re = (WIDTH+1)'(in_re);
  assign wide_im = (WIDTH+1)'(in_im);

  // multiply by -j
  always_comb begin
    if (rotate) begin
      x_re = wide_im;
      x_im = -wide_re;
    end else begin
      x_re = wide_re;
      x_im = wide_im;
    end
  end

  assign head_re = delay_re[DEPTH-1];
  assign head_im = delay_im[DEPTH-1];

  // The first sample of a pair waits in the delay line, and the difference of
  // the pair waits there until the next first sample pushes it out.
  always_ff @(posedge clk) begin
    if (pair) begin
      delay_re[0] <= head_re - x_re;
      delay_im[0] <= head_im - x_im;
      out_re      <= head_re + x_re;
      out_im      <= head_im + x_im;
    end else begin
      delay_re[0] <= x_re;
      delay_im[0] <= x_im;
      out_re      <= head_re;
      out_im      <= head_im;
    end
    for (int i = 1; i < DEPTH; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

endmodule
