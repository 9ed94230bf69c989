// Four-state check: no control output of the block is unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

  logic core_clk = 1'b0;
  logic l1_clk = 1'b0;
  logic l5_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic l1_rst_n = 1'b0;
  logic l5_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [7:0] ring_out;
  wire ring_out_valid;
  wire [31:0] rpt_data;
  wire rpt_valid;
  wire stop_core_ack;
  wire stop_l1_ack;
  wire stop_l5_ack;
  wire stop_ring_ack;
  wire [7:0] scan_out;

  integer errors = 0;
  integer cycle;

  always #4.1665 core_clk = ~core_clk;
  always #30.5475 l1_clk = ~l1_clk;
  always #24.438 l5_clk = ~l5_clk;
  always #20.0 ring_clk = ~ring_clk;

  karajo_acq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .l1_clk         (l1_clk),
    .l1_rst_n       (l1_rst_n),
    .l1_i           (2'b01),
    .l1_q           (2'b10),
    .l5_clk         (l5_clk),
    .l5_rst_n       (l5_rst_n),
    .l5_i           (2'b11),
    .l5_q           (2'b00),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .stop_core_req  (1'b0),
    .stop_core_ack  (stop_core_ack),
    .stop_l1_req    (1'b0),
    .stop_l1_ack    (stop_l1_ack),
    .stop_l5_req    (1'b0),
    .stop_l5_ack    (stop_l5_ack),
    .stop_ring_req  (1'b0),
    .stop_ring_ack  (stop_ring_ack),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // control outputs, sampled on the ring clock once every reset has acted
  wire [12:0] control = {ring_out_valid, rpt_valid, stop_core_ack, stop_l1_ack,
                         stop_l5_ack, stop_ring_ack, scan_out[6:0]};

  initial begin
    #(500.0);
    core_rst_n = 1'b1;
    l1_rst_n = 1'b1;
    l5_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(500.0);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge ring_clk);
      if ((^control) === 1'bx || scan_out[7] === 1'bx) begin
        errors = errors + 1;
        if (errors < 5) $display("unknown control output at %0t: %b", $time, control);
      end
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d cycles with an unknown control output)", errors);
    $finish;
  end

endmodule
