// Eight-entry report queue to the valid/ready link
module report_queue
  (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        free,

  output logic [31:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_sent
  );

  // Entries shift toward entry 0, which drives the link, so the data never
  // pass through a mux on the way out. The entries are a packed array because
  // Yosys turns an unpacked one into a memory of two 128-bit rows, whose flop
  // names (entry[1][0] holds bit 0 of entry 4) no longer match the RTL.
  logic [7:0][31:0] entry;
  logic [7:0]       full;
  logic             pop;
  logic [7:0]       kept;
  logic [7:0]       load;

  assign pop = full[0] && rpt_ready;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i == 7) begin
        kept[i] = full[i] && !pop;
      end else begin
        kept[i] = pop ? full[i+1] : full[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        load[i] = push && !kept[i];
      end else begin
        load[i] = push && !kept[i] && kept[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full     <= '0;
      rpt_sent <= 1'b0;
    end else begin
      full     <= kept | load;
      rpt_sent <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (load[i]) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
    if (load[7]) begin
      entry[7] <= push_data;
    end
  end

  assign free      = !full[7];
  assign rpt_data  = entry[0];
  assign rpt_valid = full[0];

endmodule
