// Correlator lanes in four clock-gated groups.
// Each group runs on its own gated clocks, opened only in cycles where its copy
// of the broadcast asks a lane to change. The start-state chain enters at the last
// lane and the partial-sum chain leaves at lanes 0 and 1, so neither needs a
// lane decoder or a wide output mux.
module lane_array
  #(parameter int LANES = 32)
  (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // pass constants
  input  logic                 band_l5,
  input  logic [12:0]          xb_init,

  // broadcast, one copy per group
  input  logic [3:0]           start,
  input  logic [3:0]           step,
  input  logic [3:0]           advance,
  input  logic [3:0]           step_odd,
  input  logic [3:0]           valid,
  input  logic [3:0]           first,
  input  logic [3:0]           capture,
  input  logic [3:0]           drain,
  input  logic [3:0]           epoch_load,
  input  logic [3:0]           shift,
  input  logic [3:0][3:0]      interval,
  input  logic [3:0][5:0]      sum_i,
  input  logic [3:0][5:0]      sum_q,
  input  logic [3:0][3:0]      diff_i,
  input  logic [3:0][3:0]      diff_q,

  // start state from the code walker, lane 0 first
  input  logic [27:0]          load_state,

  // partial sums of lanes 1 and 0, {Q1, I1, Q0, I0}
  output logic [51:0]          head,

  output logic [LANES*4-1:0]   lane_epoch
  );

  localparam int GROUP_SIZE = (LANES + 3) / 4;

  // group clocks
  // Each group has one gate for every register bank of its lanes, so the banks
  // load on a clock pulse alone and need no hold multiplexer.
  logic [3:0] clk_load;
  logic [3:0] clk_code;
  logic [3:0] clk_advance;
  logic [3:0] clk_sum;
  logic [3:0] clk_chain;

  for (genvar g = 0; g < 4; g++) begin : g_gate
    clock_gate u_gate_load (
      .clk     (clk),
      .en      (shift[g]),
      .scan_en (scan_en),
      .gclk    (clk_load[g])
    );

    clock_gate u_gate_code (
      .clk     (clk),
      .en      (start[g] | step[g]),
      .scan_en (scan_en),
      .gclk    (clk_code[g])
    );

    clock_gate u_gate_advance (
      .clk     (clk),
      .en      (start[g] | advance[g]),
      .scan_en (scan_en),
      .gclk    (clk_advance[g])
    );

    clock_gate u_gate_sum (
      .clk     (clk),
      .en      (start[g] | valid[g]),
      .scan_en (scan_en),
      .gclk    (clk_sum[g])
    );

    clock_gate u_gate_chain (
      .clk     (clk),
      .en      (capture[g] | drain[g] | epoch_load[g]),
      .scan_en (scan_en),
      .gclk    (clk_chain[g])
    );
  end

  // chains
  logic [27:0] load_link [LANES+1];
  logic [25:0] chain_link [LANES+2];

  assign load_link[LANES] = load_state;
  assign chain_link[LANES] = '0;
  assign chain_link[LANES+1] = '0;
  assign head = {chain_link[1], chain_link[0]};

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int G = l / GROUP_SIZE;

    lane u_lane (
      .clk_load    (clk_load[G]),
      .clk_code    (clk_code[G]),
      .clk_advance (clk_advance[G]),
      .clk_sum     (clk_sum[G]),
      .clk_chain   (clk_chain[G]),
      .rst_n       (rst_n),
      .band_l5     (band_l5),
      .xb_init     (xb_init),
      .start       (start[G]),
      .step_odd    (step_odd[G]),
      .first       (first[G]),
      .capture     (capture[G]),
      .epoch_load  (epoch_load[G]),
      .interval    (interval[G]),
      .sum_i       (sum_i[G]),
      .sum_q       (sum_q[G]),
      .diff_i      (diff_i[G]),
      .diff_q      (diff_q[G]),
      .load_in     (load_link[l+1]),
      .load_out    (load_link[l]),
      .chain_in    (chain_link[l+2]),
      .chain_out   (chain_link[l]),
      .epoch       (lane_epoch[4*l +: 4])
    );
  end

endmodule
