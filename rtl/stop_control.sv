// Stop request and acknowledge of one clock domain
module stop_control (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic safe,
  output logic ack
);

  logic req_seen;
  logic req_low;

  // ack rises at a safe point and falls at the second edge after the request is seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      req_low <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_seen <= req;
      req_low <= ack & ~req_seen;
      if (!ack) begin
        ack <= req_seen & safe;
      end else if (req_low && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
