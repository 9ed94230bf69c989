// C/A and L5 pilot code generators of the code walker.
// One pair of 13-bit registers holds either G1 and G2 (stages 1 to 10 in bits 3
// to 12) or XA and XB, together with the chip number. The generator restarts at
// chip 0, steps one chip, or jumps 64 chips through a fixed linear map, which
// lets the walker reach any chip of the L5 code within about 300 cycles.
module code_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        band_l5,
  input  logic [9:0]  ca_g2_init,
  input  logic [12:0] l5_xb_init,

  input  logic        restart,
  input  logic        step,
  input  logic        jump,

  output logic [12:0] reg_a,
  output logic [12:0] reg_b,
  output logic [13:0] chip
  );

  localparam int JUMP = 64;

  localparam logic [12:0] G1_TAPS = 13'h1020;
  localparam logic [12:0] G2_TAPS = 13'h1d30;
  localparam logic [12:0] XA_TAPS = 13'h1b00;
  localparam logic [12:0] XB_TAPS = 13'h18ed;

  // row of the JUMP-step map of a shift register whose first stage is bit low
  function automatic logic [12:0] jump_row(input logic [12:0] taps, input int low, input logic [3:0] row);
    logic [12:0] active;
    logic [12:0] column;
    logic [12:0] mask;
    active = 13'h1fff << low;
    mask = '0;
    for (int j = 0; j < 13; j++) begin
      column = 13'h0001 << j;
      for (int s = 0; s < JUMP; s++) begin
        column = ((column << 1) & active) | (13'(^(column & taps)) << low);
      end
      mask[j] = column[row];
    end
    return mask;
  endfunction

  // jumped states
  logic [12:0] jump_g1;
  logic [12:0] jump_g2;
  logic [12:0] jump_xa;
  logic [12:0] jump_xb;

  for (genvar k = 0; k < 13; k++) begin : g_jump
    localparam logic [12:0] G1_ROW = jump_row(G1_TAPS, 3, 4'(k));
    localparam logic [12:0] G2_ROW = jump_row(G2_TAPS, 3, 4'(k));
    localparam logic [12:0] XA_ROW = jump_row(XA_TAPS, 0, 4'(k));
    localparam logic [12:0] XB_ROW = jump_row(XB_TAPS, 0, 4'(k));

    assign jump_g1[k] = ^(reg_a & G1_ROW);
    assign jump_g2[k] = ^(reg_b & G2_ROW);
    assign jump_xa[k] = ^(reg_a & XA_ROW);
    assign jump_xb[k] = ^(reg_b & XB_ROW);
  end

  // stepped states
  logic [12:0] step_a;
  logic [12:0] step_b;

  always_comb begin
    if (band_l5) begin
      step_a = {reg_a[11:0], ^(reg_a & XA_TAPS)};
      step_b = {reg_b[11:0], ^(reg_b & XB_TAPS)};
      if (chip == 14'd8189) begin
        step_a = 13'h1fff;
      end
    end else begin
      step_a = {reg_a[11:3], ^(reg_a & G1_TAPS), 3'b000};
      step_b = {reg_b[11:3], ^(reg_b & G2_TAPS), 3'b000};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_a <= '0;
      reg_b <= '0;
      chip <= '0;
    end else if (restart) begin
      reg_a <= band_l5 ? 13'h1fff : 13'h1ff8;
      reg_b <= band_l5 ? l5_xb_init : {ca_g2_init, 3'b000};
      chip <= '0;
    end else if (jump) begin
      reg_a <= band_l5 ? jump_xa : jump_g1;
      reg_b <= band_l5 ? jump_xb : jump_g2;
      chip <= chip + 14'(JUMP);
    end else if (step) begin
      reg_a <= step_a;
      reg_b <= step_b;
      chip <= chip + 14'd1;
    end
  end

endmodule
