// Core side of a capture buffer crossing
//
// The buffer is a one-entry queue between a capture domain and the core. The
// capture side toggles its pointer when a capture is complete and the core
// toggles its release pointer when it gives the buffer back; the capture
// description crosses as data held stable between the two. Each start sends a
// new arming, a toggled generation with the capture length, once the capture
// side has taken the one before; the arm level gates the capture side's
// starts.
module capture_link
  import karajo_pkg::*;
#(
  parameter int CONFIG_BITS = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // capture domain
  input  logic                   capture_rst_n,
  input  logic [1:0]             capture_state,
  output logic [1:0]             link_state,
  input  logic                   capture_pointer,
  input  cap_info_t              capture_info,
  input  logic [1:0]             arm_gen_taken,
  output logic                   release_pointer,
  output logic                   arm_level,
  output logic [1:0]             arm_gen_level,
  output logic [CONFIG_BITS-1:0] arm_config,

  // sequencer
  input  logic                   arm,
  input  logic                   arm_new,
  input  logic [CONFIG_BITS-1:0] config_in,
  output logic                   full,
  output cap_info_t              info,
  output logic                   current,
  input  logic                   release_buffer,
  output logic                   lost,
  input  logic                   in_use,
  output logic                   linked
);

  logic clear;
  logic clear_seen;
  logic capture_pointer_sync;
  logic capture_pointer_seen;
  logic [1:0] arm_gen_taken_sync;
  logic arm_pending;
  logic arm_send;

  link_handshake u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .partner_rst_n (capture_rst_n),
    .partner_state (capture_state),
    .hold_down     (in_use),
    .state         (link_state),
    .clear         (clear),
    .linked        (linked)
  );

  sync_3ff u_capture_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_pointer),
    .q     (capture_pointer_sync)
  );

  // capture domain reset seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b1;
      lost <= 1'b0;
    end else begin
      clear_seen <= clear;
      lost <= clear & ~clear_seen;
    end
  end

  // one-entry queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pointer_seen <= 1'b0;
      release_pointer <= 1'b0;
      full <= 1'b0;
    end else begin
      capture_pointer_seen <= capture_pointer_sync;
      if (!linked) begin
        release_pointer <= 1'b0;
        full <= 1'b0;
      end else if (full) begin
        if (release_buffer) begin
          release_pointer <= ~release_pointer;
          full <= 1'b0;
        end
      end else if (capture_pointer_seen != release_pointer) begin
        full <= 1'b1;
      end
    end
  end

  // capture description, stable on the capture side until the release is seen
  always_ff @(posedge clk) begin
    if (linked && !full && capture_pointer_seen != release_pointer) begin
      info <= capture_info;
    end
  end

  sync_2ff u_arm_gen_taken_sync0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_gen_taken[0]),
    .q     (arm_gen_taken_sync[0])
  );

  sync_2ff u_arm_gen_taken_sync1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_gen_taken[1]),
    .q     (arm_gen_taken_sync[1])
  );

  // A start that finds the previous arming not yet taken, because the capture
  // clock is stopped or the link is down, waits here, so the capture side can
  // never hold an older arming under the generation that is sent. The level
  // stays low while an arming waits and rises after the data.
  assign arm_send = arm_pending & linked & (arm_gen_taken_sync == arm_gen_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
      arm_level <= 1'b0;
      arm_gen_level <= 2'b00;
    end else begin
      if (arm_new) begin
        arm_pending <= 1'b1;
      end else if (arm_send) begin
        arm_pending <= 1'b0;
      end
      arm_level <= arm & ~arm_pending & ~arm_new;
      // Gray steps 00, 01, 11, 10
      if (arm_send) begin
        arm_gen_level <= {arm_gen_level[0], ~arm_gen_level[1]};
      end
    end
  end

  // The capture length has no reset, so a core reset never changes it while
  // the capture side may be taking it.
  always_ff @(posedge clk) begin
    if (arm_send) begin
      arm_config <= config_in;
    end
  end

  // capture made under the arming of the current start
  assign current = (info.gen == arm_gen_level) & ~arm_pending;

endmodule
