// Scan shift through every chain of the gate-level netlist
`timescale 1ns/10ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARKER = 5;
  localparam int PATTERN = 32;
  localparam real PERIOD = 40.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  // The four reset inputs are held asserted unless +reset_n says otherwise,
  // because scan_mode alone must keep every release stage inactive.
  logic reset_n = 1'b0;

  wire [CHAINS-1:0] scan_out;
  wire [7:0] ring_out;
  wire ring_out_valid;
  wire [31:0] rpt_data;
  wire rpt_valid;
  wire stop_core_ack;
  wire stop_l1_ack;
  wire stop_l5_ack;
  wire stop_ring_ack;

  int length [CHAINS];
  int inverted [CHAINS];
  int first_unknown [CHAINS];
  int first_mismatch [CHAINS];
  int returned [CHAINS];
  logic [PATTERN-1:0] recent [CHAINS];
  logic [PATTERN-1:0] head;
  int longest;
  int cycles;
  int failures;
  int level;
  int chain;
  int cycle;
  logic expected;
  logic observed;

  // functional clocks stopped, other inputs low
  karajo_acq dut (
    .core_clk       (1'b0),
    .core_rst_n     (reset_n),
    .l1_clk         (1'b0),
    .l1_rst_n       (reset_n),
    .l1_i           (2'b00),
    .l1_q           (2'b00),
    .l5_clk         (1'b0),
    .l5_rst_n       (reset_n),
    .l5_i           (2'b00),
    .l5_q           (2'b00),
    .ring_clk       (1'b0),
    .ring_rst_n     (reset_n),
    .ring_in        (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b0),
    .stop_core_req  (1'b0),
    .stop_core_ack  (stop_core_ack),
    .stop_l1_req    (1'b0),
    .stop_l1_ack    (stop_l1_ack),
    .stop_l5_req    (1'b0),
    .stop_l5_ack    (stop_l5_ack),
    .stop_ring_req  (1'b0),
    .stop_ring_ack  (stop_ring_ack),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bit j into every chain: the marker 11100, alternating ones and zeros
  // up to PATTERN bits, then zeros.
  function automatic logic stream(int j);
    if (j < 0) return 1'bx;
    if (j < MARKER) return j < 3;
    if (j < PATTERN) return (j - MARKER) % 2 == 0;
    return 1'b0;
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), level)) level = 0;
      length[chain] = level;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), level)) level = 0;
      inverted[chain] = level;
      if (length[chain] > longest) longest = length[chain];
      first_unknown[chain] = -1;
      first_mismatch[chain] = -1;
      returned[chain] = -1;
      recent[chain] = 'x;
    end
    if (!$value$plusargs("reset_n=%b", reset_n)) reset_n = 1'b0;
    cycles = longest + 2 * PATTERN;
    for (int j = 0; j < PATTERN; j++) head[PATTERN-1-j] = stream(j);

    // Each cycle drives scan_in in the low phase and reads scan_out just
    // before the rising edge, so read c follows c edges.
    for (cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 8);
      scan_in = {CHAINS{stream(cycle)}};
      #(PERIOD / 2 - PERIOD / 8 - 1.0);
      for (chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain] ^ (inverted[chain] != 0);
        recent[chain] = {recent[chain][PATTERN-2:0], observed};
        if (returned[chain] < 0 && recent[chain] === head) returned[chain] = cycle - PATTERN + 1;
        if (length[chain] == 0 || cycle < length[chain]) continue;
        expected = stream(cycle - length[chain]);
        if (first_unknown[chain] < 0 && observed !== 1'b0 && observed !== 1'b1) first_unknown[chain] = cycle;
        else if (first_mismatch[chain] < 0 && observed !== expected) first_mismatch[chain] = cycle;
      end
      #1.0 scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        failures++;
        if (returned[chain] < 0) $display("chain %0d length - FAIL not traced, pattern never back", chain);
        else $display("chain %0d length - FAIL not traced, pattern back after %0d cycles", chain, returned[chain]);
      end else if (returned[chain] >= 0 && returned[chain] != length[chain]) begin
        failures++;
        $display("chain %0d length %0d FAIL pattern back after %0d cycles", chain, length[chain], returned[chain]);
      end else if (first_unknown[chain] >= 0) begin
        failures++;
        $display("chain %0d length %0d FAIL unknown at cycle %0d", chain, length[chain], first_unknown[chain]);
      end else if (returned[chain] < 0) begin
        failures++;
        $display("chain %0d length %0d FAIL pattern never back", chain, length[chain]);
      end else if (first_mismatch[chain] >= 0) begin
        failures++;
        $display("chain %0d length %0d FAIL wrong bit at cycle %0d", chain, length[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d length %0d PASS", chain, length[chain]);
      end
    end
    if (failures == 0) $display("SCAN FLUSH PASS (%0d cycles, reset inputs at %b)", cycles, reset_n);
    else $display("SCAN FLUSH FAIL (%0d of %0d chains)", failures, CHAINS);
    $finish;
  end

endmodule
