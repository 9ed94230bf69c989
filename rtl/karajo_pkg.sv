// Shared types of the acquisition engine
package karajo_pkg;

  // configuration, as latched by the core at a start
  typedef struct packed {
    logic [10:0] win_start;
    logic [10:0] win_len;
    logic [31:0] doppler;
    logic [9:0]  ca_g2_init;
    logic [12:0] l5_xb_init;
    logic [7:0]  accept_th;
    logic [7:0]  dismiss_th;
    logic [3:0]  l5_passes;
    logic [2:0]  psum_shift_l1;
    logic [2:0]  psum_shift_l5;
    logic [9:0]  cap_words;
    logic [7:0]  l5_start_delay;
    logic [7:0]  max_dwells;
    logic [14:0] l5_phase_adj;
    logic        l5_enable;
  } acq_cfg_t;

  // description of a complete capture, stable while it waits for the core
  // The boundary epoch is split in two fields, as the ECO of release 1.1 left it.
  typedef struct packed {
    logic [21:0] boundary_high;
    logic [1:0]  gen;
    logic        flagged;
    logic [10:0] words;
    logic [31:0] checksum;
    logic [23:0] origin;
    logic [1:0]  boundary_low;
  } cap_info_t;

  // core status words, ring addresses 0x20 to 0x28
  typedef logic [8:0][31:0] core_status_t;

endpackage
