// Count of set magnitude bits over fixed windows of taken samples
module level_monitor #(
  parameter int WINDOW = 16368
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        taken,
  input  logic [1:0]  magnitude,
  output logic [15:0] level
);

  logic [14:0] position;
  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'(magnitude[1]) + 16'(magnitude[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      count <= '0;
      level <= '0;
    end else if (taken) begin
      if (position == 15'(WINDOW - 1)) begin
        position <= '0;
        count <= '0;
        level <= count_next;
      end else begin
        position <= position + 15'd1;
        count <= count_next;
      end
    end
  end

endmodule
