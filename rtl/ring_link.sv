// Core side of the register ring crossing
//
// Start and abort arrive as toggles from the ring domain and leave as
// one-cycle pulses, with the configuration held by the ring while busy. The
// ends of an acquisition and the requests that the sequencer dropped go back
// as toggles, and busy as a level.
module ring_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  // ring domain
  input  logic       ring_rst_n,
  input  logic [1:0] ring_state,
  output logic [1:0] link_state,
  input  logic       start_toggle,
  input  logic       abort_toggle,
  output logic       busy_level,
  output logic       done_toggle,
  output logic       aborted_toggle,
  output logic       l1_reset_toggle,
  output logic       start_dropped_toggle,
  output logic       abort_dropped_toggle,

  // sequencer
  output logic       start,
  output logic       abort,
  input  logic       busy,
  input  logic       end_done,
  input  logic       end_aborted,
  input  logic       end_l1_reset,
  input  logic       start_dropped,
  input  logic       abort_dropped
);

  logic clear;
  logic clear_seen;
  logic linked;
  logic start_sync;
  logic abort_sync;
  logic start_seen;
  logic abort_seen;
  logic start_reference;
  logic abort_reference;
  logic end_any;
  logic [4:0] events;
  logic [1:0][4:0] events_before;

  link_handshake u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .partner_rst_n (ring_rst_n),
    .partner_state (ring_state),
    .hold_down     (1'b0),
    .state         (link_state),
    .clear         (clear),
    .linked        (linked)
  );

  sync_3ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  sync_3ff u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_toggle),
    .q     (abort_sync)
  );

  // Requests from the ring: a start and an abort seen together leave as a
  // start followed by an abort, so the abort ends the started acquisition.
  // The sequencer takes or drops each of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
      start_reference <= 1'b0;
      abort_reference <= 1'b0;
      start <= 1'b0;
      abort <= 1'b0;
    end else begin
      start_seen <= start_sync;
      abort_seen <= abort_sync;
      start <= 1'b0;
      abort <= 1'b0;
      if (!linked) begin
        start_reference <= 1'b0;
        abort_reference <= 1'b0;
      end else if (start_seen != start_reference) begin
        start_reference <= start_seen;
        start <= 1'b1;
      end else if (abort_seen != abort_reference) begin
        abort_reference <= abort_seen;
        abort <= 1'b1;
      end
    end
  end

  // Ends of an acquisition and dropped requests. The toggles restart when a
  // ring reset is first seen, and an event after the reset reaches the ring
  // once it is linked again. The clear comes two edges after the reset reaches
  // us, or after core_clk restarts, so the toggles restart with the events of
  // those two edges and of the clearing edge. Clearing them to 0 would lose an
  // end made there while busy falls with it.
  assign end_any = end_done | end_aborted | end_l1_reset;
  assign events = {abort_dropped, start_dropped, end_l1_reset, end_aborted, end_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_before <= '0;
    end else begin
      events_before <= {events_before[0], events};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b1;
      busy_level <= 1'b0;
      done_toggle <= 1'b0;
      aborted_toggle <= 1'b0;
      l1_reset_toggle <= 1'b0;
      start_dropped_toggle <= 1'b0;
      abort_dropped_toggle <= 1'b0;
    end else begin
      clear_seen <= clear;
      if (start && !busy) begin
        busy_level <= 1'b1;
      end else if (end_any) begin
        busy_level <= 1'b0;
      end
      if (clear && !clear_seen) begin
        {abort_dropped_toggle, start_dropped_toggle, l1_reset_toggle, aborted_toggle, done_toggle}
          <= events ^ events_before[0] ^ events_before[1];
      end else begin
        done_toggle <= done_toggle ^ end_done;
        aborted_toggle <= aborted_toggle ^ end_aborted;
        l1_reset_toggle <= l1_reset_toggle ^ end_l1_reset;
        start_dropped_toggle <= start_dropped_toggle ^ start_dropped;
        abort_dropped_toggle <= abort_dropped_toggle ^ abort_dropped;
      end
    end
  end

endmodule
