// Stoppable clock source with a free restart phase
`timescale 1ns/1ps
module tb_clock #(
  parameter real FIRST_RISE = 10.0,
  parameter real LOW = 5.0,
  parameter real HIGH = 5.0
) (
  input  logic run,
  input  real  restart_gap,
  output logic clk
);

  // The clock stops only after a falling edge, so no pulse is ever cut short.
  // After a stop the next rising edge comes restart_gap after run returns.
  initial begin
    clk = 1'b0;
    #(FIRST_RISE);
    forever begin
      clk = 1'b1;
      #(HIGH);
      clk = 1'b0;
      if (run) begin
        #(LOW);
      end
      else begin
        wait (run);
        #(restart_gap);
      end
    end
  end

endmodule
