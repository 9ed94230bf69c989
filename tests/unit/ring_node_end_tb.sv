// Ring node at the end of an acquisition that it did not start: the link to
// the core comes up after a ring reset with the core busy, then the core ends.
// The core's busy level and end toggle reach the node through separate
// synchronizers, which may resolve one ring_clk sample apart. The bench drives
// both with a chosen skew, so it can show what a zero-delay run of the whole
// block never does.
`timescale 1ns/1ps
module ring_node_end_tb;
  import karajo_pkg::*;

  localparam logic [5:0] NODE = 6'h2B;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam real RING_PERIOD = 40.0;
  localparam real CORE_PERIOD = 8.333;

  // Link states, Gray sequence
  localparam logic [1:0] DOWN = 2'b00;
  localparam logic [1:0] RISE = 2'b01;
  localparam logic [1:0] UP = 2'b11;
  localparam logic [1:0] DROP = 2'b10;

  // Ring cycles from link-up to the end, and between status copies
  localparam int END_AFTER = 30;
  localparam int UPDATE_EVERY = 6;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  logic [7:0] ring_in = 8'h00;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_valid;

  logic core_rst_n = 1'b1;
  logic [1:0] core_state = DOWN;
  wire [1:0] link_state;
  wire start_toggle;
  wire abort_toggle;
  acq_cfg_t cfg;
  logic busy_level = 1'b1;
  logic done_toggle = 1'b0;
  logic aborted_toggle = 1'b0;
  logic l1_reset_toggle = 1'b0;
  logic start_dropped_toggle = 1'b0;
  logic abort_dropped_toggle = 1'b0;
  core_status_t core_status = '0;
  logic core_status_update = 1'b0;

  ring_node dut (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_n),
    .scan_mode            (1'b0),
    .hold                 (1'b0),
    .ring_in              (ring_in),
    .ring_in_valid        (ring_in_valid),
    .ring_out             (ring_out),
    .ring_out_valid       (ring_out_valid),
    .core_rst_n           (core_rst_n),
    .core_state           (core_state),
    .link_state           (link_state),
    .start_toggle         (start_toggle),
    .abort_toggle         (abort_toggle),
    .cfg                  (cfg),
    .busy_level           (busy_level),
    .done_toggle          (done_toggle),
    .aborted_toggle       (aborted_toggle),
    .l1_reset_toggle      (l1_reset_toggle),
    .start_dropped_toggle (start_dropped_toggle),
    .abort_dropped_toggle (abort_dropped_toggle),
    .core_status          (core_status),
    .core_status_update   (core_status_update),
    .l1_status            (100'd0),
    .l5_status            (101'd0),
    .l5_stopped           (1'b0)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Ring cycle count, stepped at the falling edge so that it is steady at
  // every rising edge
  int cycle = 0;

  always @(negedge ring_clk) begin
    cycle++;
  end

  // Status copies from the core, one ring_clk cycle long
  always @(posedge ring_clk) begin
    core_status_update <= (cycle % UPDATE_EVERY == 0);
  end

  // Core side of the link: the partner reset and the ring's state through two
  // stages, the core's side of the handshake, and the core's answer to a
  // START it sees while linked.
  logic [1:0] ring_rst_seen = 2'b00;
  logic [1:0] ring_state_sync [2];
  logic [2:0] start_sync = 3'b000;
  logic start_reference = 1'b0;
  logic core_linked;

  assign core_linked = (core_state == UP) & ring_rst_seen[1];

  always @(posedge core_clk) begin
    ring_rst_seen <= {ring_rst_seen[0], ring_rst_n};
    ring_state_sync[0] <= link_state;
    ring_state_sync[1] <= ring_state_sync[0];
    start_sync <= {start_sync[1:0], start_toggle};
    case (core_state)
      DOWN: begin
        if (ring_rst_seen[1] && !ring_state_sync[1][1]) begin
          core_state <= RISE;
        end
      end
      RISE: begin
        if (!ring_rst_seen[1]) begin
          core_state <= DOWN;
        end else if (ring_state_sync[1][0]) begin
          core_state <= UP;
        end
      end
      UP: begin
        if (!ring_rst_seen[1] || !ring_state_sync[1][0]) begin
          core_state <= DROP;
        end
      end
      default: core_state <= DOWN;
    endcase
    if (!core_linked) begin
      start_reference <= 1'b0;
    end else if (start_sync[2] != start_reference) begin
      start_reference <= start_sync[2];
      if (busy_level) begin
        start_dropped_toggle <= ~start_dropped_toggle;
      end else begin
        busy_level <= 1'b1;
      end
    end
  end

  // Ring traffic: one frame at a time, bytes back to back, each set 1 ns
  // after a ring_clk edge and taken at the next
  logic [47:0] received [$];
  logic [47:0] out_frame;
  int out_position = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      out_position = 0;
    end else if (ring_out_valid) begin
      out_frame[8 * out_position +: 8] = ring_out;
      out_position++;
      if (out_position == 6) begin
        received.push_back(out_frame);
        out_position = 0;
      end
    end
  end

  function automatic logic [47:0] make_frame(input logic [1:0] kind, input logic [7:0] address,
                                             input logic [31:0] data);
    return {data, address, kind, NODE};
  endfunction

  // Sends a frame whose first byte the node takes at the rising edge after
  // the one of cycle first
  task automatic send_at(input int first, input logic [47:0] frame);
    while (cycle < first) begin
      @(posedge ring_clk);
    end
    for (int k = 0; k < 6; k++) begin
      #1;
      ring_in = frame[8 * k +: 8];
      ring_in_valid = 1'b1;
      @(posedge ring_clk);
    end
    #1;
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
  endtask

  task automatic collect(input string situation, output logic [47:0] frame);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < 16) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      fail($sformatf("%s: ring frame did not come back", situation));
      frame = '0;
    end else begin
      frame = received.pop_front();
    end
  endtask

  task automatic read_status(input string situation, output logic [31:0] status);
    logic [47:0] frame;
    send_at(cycle, make_frame(2'd0, REG_STATUS, 32'h0));
    collect(situation, frame);
    if (frame[15:0] !== {REG_STATUS, 2'd2, NODE}) begin
      fail($sformatf("%s: read of STATUS came back as frame %012h", situation, frame));
    end
    status = frame[47:16];
  endtask

  // cycle of the link-up
  int up_cycle;

  // Ring reset with the core busy, then the link up again. The core has
  // cleared its end toggles when it saw the ring reset, as the core side does.
  // A link that stays down is failed here, and the case runs on to its
  // bounded waits.
  task automatic link_up_after_ring_reset(input string situation);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    received.delete();
    busy_level = 1'b1;
    done_toggle = 1'b0;
    start_dropped_toggle = 1'b0;
    #(3.0 * RING_PERIOD + 7.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    up_cycle = cycle + 200;
    while (link_state != UP && cycle < up_cycle) begin
      @(posedge ring_clk);
    end
    if (link_state != UP) begin
      fail($sformatf("%s: link to the core not up 200 ring cycles after the ring reset", situation));
    end
    up_cycle = cycle;
  endtask

  // The core ends: busy_level falls 10 ns after the rising edge of cycle
  // up_cycle + END_AFTER, and done_toggle flips skew cycles later (earlier
  // when skew is negative). The next rising edge is the first to sample
  // the fallen busy level.
  task automatic end_acquisition(input int skew);
    while (cycle < up_cycle + END_AFTER + (skew < 0 ? skew : 0)) begin
      @(posedge ring_clk);
    end
    #10;
    if (skew < 0) begin
      done_toggle = ~done_toggle;
      repeat (-skew) @(posedge ring_clk);
      #10;
      busy_level = 1'b0;
    end else begin
      busy_level = 1'b0;
      repeat (skew) @(posedge ring_clk);
      if (skew > 0) begin
        #10;
      end
      done_toggle = ~done_toggle;
    end
  endtask

  // STATUS sampled in the cycle that begins step ring cycles after the edge
  // that first samples the fallen busy level. A read samples in the cycle
  // after the one that takes its address byte.
  task automatic status_read_case(input int skew, input int step, inout int busy_reads, inout int idle_reads);
    logic [47:0] frame;
    logic [31:0] status;
    logic [31:0] final_status;
    string situation;
    situation = $sformatf("skew %0d, STATUS read at step %0d", skew, step);
    link_up_after_ring_reset(situation);
    fork
      end_acquisition(skew);
      begin
        send_at(up_cycle + END_AFTER + step - 1, make_frame(2'd0, REG_STATUS, 32'h0));
        collect(situation, frame);
      end
    join
    status = frame[47:16];
    repeat (3 * UPDATE_EVERY + 8) @(posedge ring_clk);
    read_status(situation, final_status);
    checks++;
    if (status[0]) begin
      busy_reads++;
    end else begin
      idle_reads++;
    end
    if (!status[0] && !status[1]) begin
      fail($sformatf("%s: STATUS %08h shows BUSY low without DONE", situation, status));
    end
    if (final_status[6:0] != 7'h02) begin
      fail($sformatf("%s: STATUS %08h after the end, expected DONE alone", situation, final_status));
    end
  endtask

  // START acting in the cycle that begins step ring cycles after the same
  // edge, which is the cycle after the one that takes its last byte. The core
  // may drop a START that reaches it while busy, so START_DROPPED alone passes.
  task automatic start_write_case(input int skew, input int step, inout int dropped, inout int started);
    logic [47:0] frame;
    logic [31:0] status;
    string situation;
    situation = $sformatf("skew %0d, START at step %0d", skew, step);
    link_up_after_ring_reset(situation);
    fork
      end_acquisition(skew);
      begin
        send_at(up_cycle + END_AFTER + step - 5, make_frame(2'd1, REG_CONTROL, 32'h1));
        collect(situation, frame);
      end
    join
    repeat (3 * UPDATE_EVERY + 24) @(posedge ring_clk);
    read_status(situation, status);
    checks++;
    if (status[5]) begin
      dropped++;
    end else begin
      started++;
      if (!status[0] || status[1]) begin
        fail($sformatf("%s: START taken, then STATUS %08h, expected BUSY set and DONE clear", situation,
                       status));
      end
    end
  endtask

  task automatic sweep(input int skew);
    int busy_reads;
    int idle_reads;
    int dropped;
    int started;
    busy_reads = 0;
    idle_reads = 0;
    dropped = 0;
    started = 0;
    for (int step = -4; step <= 3 * UPDATE_EVERY + 8; step++) begin
      status_read_case(skew, step, busy_reads, idle_reads);
    end
    for (int step = -4; step <= 3 * UPDATE_EVERY + 8; step++) begin
      start_write_case(skew, step, dropped, started);
    end
    if (busy_reads == 0 || idle_reads == 0) begin
      fail($sformatf("skew %0d: STATUS reads found BUSY set %0d times and low %0d times, so the sweep missed the end",
                     skew, busy_reads, idle_reads));
    end
    if (dropped == 0 || started == 0) begin
      fail($sformatf("skew %0d: STARTs gave %0d START_DROPPED and %0d started, so the sweep missed the end", skew,
                     dropped, started));
    end
    $display("skew %0d: %0d reads BUSY, %0d reads idle, %0d STARTs dropped, %0d started", skew, busy_reads,
             idle_reads, dropped, started);
  endtask

  // +skew=N runs one skew, otherwise 0, 1 and -1 (done_toggle first)
  initial begin
    int skew;
    ring_state_sync[0] = DOWN;
    ring_state_sync[1] = DOWN;
    if ($value$plusargs("skew=%d", skew)) begin
      sweep(skew);
    end else begin
      sweep(0);
      sweep(1);
      sweep(-1);
    end
    if (errors == 0 && checks > 0) begin
      $display("RING NODE END PASS (%0d checks)", checks);
    end else begin
      $display("RING NODE END FAIL (%0d errors in %0d checks)", errors, checks);
    end
    $finish;
  end

  initial begin
    #(2.0e7);
    $display("ERROR %0.3f ns: watchdog, the sweep did not finish", $realtime);
    $display("RING NODE END FAIL (watchdog)");
    $finish;
  end

endmodule
