// Four-state check: no control output of the block is unknown after reset, nor while its clocks stop and restart
`timescale 1ns/1ps
module xcheck_tb;

  // Clocks stop only after a falling edge and come back at a random phase
  logic [3:0] clocks = 4'h0;
  logic [3:0] running = 4'hF;
  real restart_gap [0:3];
  wire core_clk = clocks[0];
  wire l1_clk = clocks[1];
  wire l5_clk = clocks[2];
  wire ring_clk = clocks[3];

  logic core_rst_n = 1'b0;
  logic l1_rst_n = 1'b0;
  logic l5_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [1:0] l1_i = 2'b01;
  logic [1:0] l1_q = 2'b10;
  logic [1:0] l5_i = 2'b11;
  logic [1:0] l5_q = 2'b00;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [3:0] stop_req = 4'h0;

  wire [7:0] ring_out;
  wire ring_out_valid;
  wire [31:0] rpt_data;
  wire rpt_valid;
  wire stop_core_ack;
  wire stop_l1_ack;
  wire stop_l5_ack;
  wire stop_ring_ack;
  wire [7:0] scan_out;
  wire [3:0] stop_ack = {stop_ring_ack, stop_l5_ack, stop_l1_ack, stop_core_ack};

  integer errors = 0;
  integer samples = 0;
  integer cycle;
  integer stops [0:3];
  integer worst_resume = 0;
  integer reports_during = 0;
  reg checking = 1'b0;

  task automatic drive_clock(input integer domain, input real low, input real high);
    #(low);
    forever begin
      clocks[domain] = 1'b1;
      #(high);
      clocks[domain] = 1'b0;
      if (running[domain]) begin
        #(low);
      end
      else begin
        wait (running[domain]);
        #(restart_gap[domain]);
      end
    end
  endtask

  initial drive_clock(0, 4.166, 4.167);
  initial drive_clock(1, 30.547, 30.548);
  initial drive_clock(2, 24.438, 24.438);
  initial drive_clock(3, 20.0, 20.0);

  karajo_acq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .l1_clk         (l1_clk),
    .l1_rst_n       (l1_rst_n),
    .l1_i           (l1_i),
    .l1_q           (l1_q),
    .l5_clk         (l5_clk),
    .l5_rst_n       (l5_rst_n),
    .l5_i           (l5_i),
    .l5_q           (l5_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .stop_core_req  (stop_req[0]),
    .stop_core_ack  (stop_core_ack),
    .stop_l1_req    (stop_req[1]),
    .stop_l1_ack    (stop_l1_ack),
    .stop_l5_req    (stop_req[2]),
    .stop_l5_ack    (stop_l5_ack),
    .stop_ring_req  (stop_req[3]),
    .stop_ring_ack  (stop_ring_ack),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // samples that change, so the captures and lanes carry data
  always @(negedge l1_clk) {l1_i, l1_q} = $random;
  always @(negedge l5_clk) {l5_i, l5_q} = $random;

  // control outputs, and data outputs while they are valid
  wire [12:0] control = {ring_out_valid, rpt_valid, stop_core_ack, stop_l1_ack,
                         stop_l5_ack, stop_ring_ack, scan_out[6:0]};

  task automatic check_outputs;
    samples = samples + 1;
    if ((^control) === 1'bx || scan_out[7] === 1'bx
        || (rpt_valid === 1'b1 && (^rpt_data) === 1'bx)
        || (ring_out_valid === 1'b1 && (^ring_out) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 5) $display("unknown output at %0t: control %b, report %h, ring %h", $time, control, rpt_data, ring_out);
    end
  endtask

  // Sampled on a free 3.7 ns tick, so the check goes on while any clock is stopped.
  always #3.7 if (checking) check_outputs;

  task automatic wait_rise(input integer domain);
    case (domain)
      0: @(posedge core_clk);
      1: @(posedge l1_clk);
      2: @(posedge l5_clk);
      default: @(posedge ring_clk);
    endcase
  endtask

  task automatic ring_frame(input [1:0] kind, input [7:0] address, input [31:0] data);
    reg [47:0] frame;
    integer k;
    frame = {data, address, kind, 6'h2B};
    for (k = 0; k < 6; k = k + 1) begin
      @(posedge ring_clk);
      #1;
      ring_in = frame[8 * k +: 8];
      ring_in_valid = 1'b1;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
  endtask

  // Stop handshake: request, acknowledge, halt for hold ns, restart at a
  // random phase, release the request and count edges until data is taken.
  task automatic stop_restart(input integer domain, input real low, input real period, input real hold);
    integer edges;
    wait_rise(domain);
    #1;
    stop_req[domain] = 1'b1;
    edges = 0;
    while (stop_ack[domain] !== 1'b1 && edges < 40) begin
      wait_rise(domain);
      #1;
      edges = edges + 1;
    end
    if (stop_ack[domain] !== 1'b1) begin
      errors = errors + 1;
      $display("clock %0d: stop not acknowledged", domain);
    end
    running[domain] = 1'b0;
    #(hold);
    restart_gap[domain] = low + period * ($urandom % 1000) / 1000.0;
    running[domain] = 1'b1;
    wait_rise(domain);
    #1;
    stop_req[domain] = 1'b0;
    edges = 1;
    while (stop_ack[domain] !== 1'b0 && edges < 12) begin
      wait_rise(domain);
      #1;
      edges = edges + 1;
    end
    if (stop_ack[domain] !== 1'b0) begin
      errors = errors + 1;
      $display("clock %0d: acknowledge still high after the restart", domain);
    end
    if (edges > worst_resume) worst_resume = edges;
    stops[domain] = stops[domain] + 1;
  endtask

  // stops spread over slots of equal length from the given time, as in the bench
  task automatic stop_series(input integer domain, input real low, input real period, input real from,
                             input real slot, input real hold_share);
    integer k;
    real at;
    for (k = 0; k < 50; k = k + 1) begin
      at = from + slot * (k + 0.4 * ($urandom % 1000) / 1000.0);
      if ($realtime < at) #(at - $realtime);
      stop_restart(domain, low, period, slot * hold_share * (100 + $urandom % 900) / 1000.0);
    end
  endtask

  integer reports = 0;
  always @(posedge core_clk) if (rpt_valid === 1'b1) reports = reports + 1;

  initial begin
    stops[0] = 0;
    stops[1] = 0;
    stops[2] = 0;
    stops[3] = 0;
    #(500.0);
    core_rst_n = 1'b1;
    l1_rst_n = 1'b1;
    l5_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(500.0);
    checking = 1'b1;

    // reset values first, as before
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge ring_clk);
    end

    // A short acquisition like the bench's restart run: 64-phase window,
    // 64-word captures, ACCEPT_TH 4 so that noise gives reports, DISMISS_TH -40,
    // one L5 pass, L5 on.
    ring_frame(2'b01, 8'h03, {5'd0, 11'd64, 5'd0, 11'd100});
    ring_frame(2'b01, 8'h06, {5'd0, 3'd0, 1'b0, 3'd0, 4'd1, 8'hD8, 8'd4});
    ring_frame(2'b01, 8'h07, {8'd2, 8'd3, 6'd0, 10'd64});
    ring_frame(2'b01, 8'h08, {15'd0, 1'b1, 1'b0, 15'd0});
    ring_frame(2'b01, 8'h01, 32'h1);

    // 50 stops of every clock at random phases, from the first capture through
    // the replays and reports of both dwells. The L1 stops wait for the first
    // capture to end, because a capture with a stop inside makes no test update.
    #(130000.0);
    fork
      stop_series(0, 4.166, 8.333, $realtime, 8000.0, 0.25);
      stop_series(1, 30.547, 61.095, $realtime + 125000.0, 4000.0, 0.25);
      stop_series(2, 24.438, 48.876, $realtime, 8000.0, 0.25);
      stop_series(3, 20.0, 40.0, $realtime, 8000.0, 0.25);
    join
    reports_during = reports;
    #(150000.0);

    // status read back over the ring, where a stop count or flag could be unknown
    ring_frame(2'b00, 8'h02, 32'h0);
    ring_frame(2'b00, 8'h10, 32'h0);
    ring_frame(2'b00, 8'h13, 32'h0);
    ring_frame(2'b00, 8'h14, 32'h0);
    ring_frame(2'b00, 8'h17, 32'h0);
    ring_frame(2'b00, 8'h21, 32'h0);
    ring_frame(2'b00, 8'h27, 32'h0);
    repeat (20) @(posedge ring_clk);

    $display("xcheck: %0d, %0d, %0d and %0d stops of core, l1, l5 and ring, data after at most %0d cycles, %0d reports (%0d during the stops), %0d samples",
             stops[0], stops[1], stops[2], stops[3], worst_resume, reports, reports_during, samples);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d samples with an unknown output)", errors);
    $finish;
  end

endmodule
