// Three-stage synchronizer for an event toggle or pointer whose sender is
// cleared by its own reset. The receiver's partner-reset clear takes two
// stages, so with one stage more here the clear always acts before a cleared
// toggle can look like an event. No flop is named stage2, which marks a
// reset_sync for the scan flow.
module sync_3ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      late <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      late <= stage1;
      q <= late;
    end
  end

endmodule
