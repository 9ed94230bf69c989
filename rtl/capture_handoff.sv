// Capture-domain side of a capture buffer crossing
//
// Holds the capture pointer and the description of the last capture, which
// stays stable from completion until the core's release is seen. The arming
// data is taken when the synchronized arm level rises, or while it is high when
// the synchronized arm generation differs from our own. Our generation goes
// back to the core, which sends no new arming until it has seen it, and each
// capture carries the generation of the arming under which it began.
module capture_handoff
  import karajo_pkg::*;
#(
  parameter int                     CONFIG_BITS  = 10,
  parameter logic [CONFIG_BITS-1:0] CONFIG_RESET = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // core
  input  logic                   core_rst_n,
  input  logic [1:0]             core_state,
  output logic [1:0]             link_state,
  input  logic                   release_pointer,
  output logic                   capture_pointer,
  output cap_info_t              info,
  input  logic                   arm_level,
  input  logic [1:0]             arm_gen_level,
  input  logic [CONFIG_BITS-1:0] arm_config,
  output logic [1:0]             generation,

  // capture unit
  output logic                   linked,
  output logic                   armed,
  output logic                   arm_start,
  output logic [CONFIG_BITS-1:0] config_out,
  output logic                   free,
  output logic                   waiting,
  input  logic                   start,
  input  logic                   complete,
  input  logic                   complete_flagged,
  input  logic [10:0]            complete_words,
  input  logic [31:0]            complete_checksum,
  input  logic [23:0]            complete_origin,
  input  logic [23:0]            complete_boundary
);

  logic release_pointer_sync;
  logic release_pointer_seen;
  logic arm_sync;
  logic [1:0] arm_gen_sync;
  logic take;
  logic [1:0] capture_generation;

  // verilator lint_off PINCONNECTEMPTY
  link_handshake u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .partner_rst_n (core_rst_n),
    .partner_state (core_state),
    .hold_down     (1'b0),
    .state         (link_state),
    .clear         (),
    .linked        (linked)
  );
  // verilator lint_on PINCONNECTEMPTY

  sync_3ff u_release_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (release_pointer),
    .q     (release_pointer_sync)
  );

  sync_2ff u_arm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_level),
    .q     (arm_sync)
  );

  sync_2ff u_arm_gen_sync0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_gen_level[0]),
    .q     (arm_gen_sync[0])
  );

  sync_2ff u_arm_gen_sync1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_gen_level[1]),
    .q     (arm_gen_sync[1])
  );

  // The arming data changes with the generation, a cycle before the level
  // rises, and not again until our generation is seen in the core, so it is
  // stable when either change is seen here. Our generation follows the core's
  // while linked, also while disarmed, so that a start never waits on us. The
  // data is taken only with the level high: after a reset of our domain the
  // epochs stay at the reset length until a start arms us.
  assign take = linked & arm_sync & (~armed | (arm_gen_sync != generation));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      arm_start <= 1'b0;
      generation <= 2'b00;
      capture_generation <= 2'b00;
      config_out <= CONFIG_RESET;
    end else begin
      armed <= arm_sync & linked;
      arm_start <= take | (linked & (arm_gen_sync != generation));
      if (linked) begin
        generation <= arm_gen_sync;
      end
      if (take) begin
        config_out <= arm_config;
      end
      if (start) begin
        capture_generation <= generation;
      end
    end
  end

  // one-entry queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer_seen <= 1'b0;
      capture_pointer <= 1'b0;
    end else begin
      release_pointer_seen <= release_pointer_sync;
      if (!linked) begin
        capture_pointer <= 1'b0;
      end else if (complete) begin
        capture_pointer <= ~capture_pointer;
      end
    end
  end

  assign waiting = linked & (capture_pointer != release_pointer_seen);
  assign free = linked & (capture_pointer == release_pointer_seen);

  // description of the last capture
  always_ff @(posedge clk) begin
    if (linked && complete) begin
      info.gen <= capture_generation;
      info.flagged <= complete_flagged;
      info.words <= complete_words;
      info.checksum <= complete_checksum;
      info.origin <= complete_origin;
      info.boundary_high <= complete_boundary[23:2];
      info.boundary_low <= complete_boundary[1:0];
    end
  end

endmodule
