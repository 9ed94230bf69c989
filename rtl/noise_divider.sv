// Scale of a pass, min(65535, floor(lanes * 2^26 / max(sum, 1))), one bit a cycle
module noise_divider
  (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [5:0]  lanes,
  input  logic [32:0] sum,
  output logic [15:0] scale,
  output logic        ready
  );

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    DIVIDE
  } state_t;

  state_t      state;
  logic [32:0] divisor;
  logic [31:0] remainder;
  logic [4:0]  count;
  logic [31:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  // The quotient has 16 bits once lanes * 2^10 is below the divisor, and the
  // remainder then starts at lanes * 2^10, so the low 26 zeros of the
  // numerator enter one a cycle.
  assign shifted = remainder << 1;
  assign trial   = {2'b00, shifted} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      divisor   <= '0;
      remainder <= '0;
      count     <= '0;
      scale     <= '0;
      ready     <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            divisor <= (sum == 33'd0) ? 33'd1 : sum;
            ready   <= 1'b0;
            state   <= CHECK;
          end
        end
        CHECK: begin
          remainder <= 32'({lanes, 10'd0});
          count     <= '0;
          if (33'({lanes, 10'd0}) >= divisor) begin
            scale <= 16'hffff;
            ready <= 1'b1;
            state <= IDLE;
          end else begin
            state <= DIVIDE;
          end
        end
        default: begin
          scale <= {scale[14:0], !trial[33]};
          if (!trial[33]) begin
            remainder <= trial[31:0];
          end else begin
            remainder <= shifted;
          end
          count <= count + 5'd1;
          if (count == 5'd15) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
