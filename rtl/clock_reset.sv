// Clock roots, reset release and stop handshakes of the four domains
module clock_reset (
  input  logic core_clk,
  input  logic l1_clk,
  input  logic l5_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic scan_mode,

  input  logic core_rst_n,
  input  logic l1_rst_n,
  input  logic l5_rst_n,
  input  logic ring_rst_n,

  input  logic stop_core_req,
  input  logic stop_l1_req,
  input  logic stop_l5_req,
  input  logic stop_ring_req,
  input  logic l1_safe,
  input  logic l5_safe,
  output logic stop_core_ack,
  output logic stop_l1_ack,
  output logic stop_l5_ack,
  output logic stop_ring_ack,

  output logic core_root_clk,
  output logic l1_root_clk,
  output logic l5_root_clk,
  output logic ring_root_clk,

  output logic core_capture_rst_n,
  output logic core_corner_rst_n,
  output logic core_back_rst_n,
  output logic l1_domain_rst_n,
  output logic l5_domain_rst_n,
  output logic ring_domain_rst_n
);

  logic core_rst_first_n;

  // clock roots
  clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_root_clk)
  );

  clock_mux u_l1_clk_mux (
    .func_clk  (l1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (l1_root_clk)
  );

  clock_mux u_l5_clk_mux (
    .func_clk  (l5_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (l5_root_clk)
  );

  clock_mux u_ring_clk_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (ring_root_clk)
  );

  // Core reset: one synchronizer, then one release stage in each floorplan
  // region. The stages have equal depth, so every core flop leaves reset in
  // the same cycle; their flops stay off the scan chains.
  reset_sync u_core_rst_sync (
    .clk       (core_root_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_first_n)
  );

  reset_sync u_rst_capture (
    .clk       (core_root_clk),
    .rst_n     (core_rst_first_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_capture_rst_n)
  );

  reset_sync u_rst_corner (
    .clk       (core_root_clk),
    .rst_n     (core_rst_first_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_corner_rst_n)
  );

  reset_sync u_rst_back (
    .clk       (core_root_clk),
    .rst_n     (core_rst_first_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_back_rst_n)
  );

  // front-end and ring resets
  reset_sync u_l1_rst_sync (
    .clk       (l1_root_clk),
    .rst_n     (l1_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (l1_domain_rst_n)
  );

  reset_sync u_l5_rst_sync (
    .clk       (l5_root_clk),
    .rst_n     (l5_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (l5_domain_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_root_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_domain_rst_n)
  );

  // stop handshakes
  stop_control u_core_stop (
    .clk   (core_root_clk),
    .rst_n (core_back_rst_n),
    .req   (stop_core_req),
    .safe  (1'b1),
    .ack   (stop_core_ack)
  );

  stop_control u_l1_stop (
    .clk   (l1_root_clk),
    .rst_n (l1_domain_rst_n),
    .req   (stop_l1_req),
    .safe  (l1_safe),
    .ack   (stop_l1_ack)
  );

  stop_control u_l5_stop (
    .clk   (l5_root_clk),
    .rst_n (l5_domain_rst_n),
    .req   (stop_l5_req),
    .safe  (l5_safe),
    .ack   (stop_l5_ack)
  );

  stop_control u_ring_stop (
    .clk   (ring_root_clk),
    .rst_n (ring_domain_rst_n),
    .req   (stop_ring_req),
    .safe  (1'b1),
    .ack   (stop_ring_ack)
  );

endmodule
