// Two register stages of fan-out from the wiped samples to the four lane groups.
// The first stage forms the pair sum and, for L5 pairs that may straddle two
// chips, the pair difference. The second stage keeps one copy per lane group, so
// each copy drives only the lanes of its own group.
module sample_broadcast (
  input  logic            clk,
  input  logic            rst_n,

  // wiped pair
  input  logic            pair_valid,
  input  logic            pair_first,
  input  logic [3:0]      pair_interval,
  input  logic [4:0]      pair_i0,
  input  logic [4:0]      pair_q0,
  input  logic [4:0]      pair_i1,
  input  logic [4:0]      pair_q1,

  // lane controls
  input  logic            start,
  input  logic            step,
  input  logic            advance,
  input  logic            step_odd,
  input  logic            capture,
  input  logic            drain,
  input  logic            epoch_load,
  input  logic            shift,

  // one copy per group
  output logic [3:0]      group_start,
  output logic [3:0]      group_step,
  output logic [3:0]      group_advance,
  output logic [3:0]      group_step_odd,
  output logic [3:0]      group_valid,
  output logic [3:0]      group_first,
  output logic [3:0]      group_capture,
  output logic [3:0]      group_drain,
  output logic [3:0]      group_epoch_load,
  output logic [3:0]      group_shift,
  output logic [3:0][3:0] group_interval,
  output logic [3:0][5:0] group_sum_i,
  output logic [3:0][5:0] group_sum_q,
  output logic [3:0][3:0] group_diff_i,
  output logic [3:0][3:0] group_diff_q
  );

  // stage 1
  logic       s1_start;
  logic       s1_step;
  logic       s1_advance;
  logic       s1_step_odd;
  logic       s1_valid;
  logic       s1_first;
  logic       s1_capture;
  logic       s1_drain;
  logic       s1_epoch_load;
  logic       s1_shift;
  logic [3:0] s1_interval;
  logic [5:0] s1_sum_i;
  logic [5:0] s1_sum_q;
  logic [3:0] s1_diff_i;
  logic [3:0] s1_diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_start <= 1'b0;
      s1_step <= 1'b0;
      s1_advance <= 1'b0;
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_capture <= 1'b0;
      s1_drain <= 1'b0;
      s1_epoch_load <= 1'b0;
      s1_shift <= 1'b0;
    end else begin
      s1_start <= start;
      s1_step <= step;
      s1_advance <= advance;
      s1_valid <= pair_valid;
      s1_first <= pair_first;
      s1_capture <= capture;
      s1_drain <= drain;
      s1_epoch_load <= epoch_load;
      s1_shift <= shift;
    end
  end

  always_ff @(posedge clk) begin
    s1_interval <= pair_interval;
    s1_step_odd <= step_odd;
    s1_sum_i <= {pair_i0[4], pair_i0} + {pair_i1[4], pair_i1};
    s1_sum_q <= {pair_q0[4], pair_q0} + {pair_q1[4], pair_q1};
    // An L5 difference lies in -6 to +6, so four bits carry it exactly.
    s1_diff_i <= pair_i0[3:0] - pair_i1[3:0];
    s1_diff_q <= pair_q0[3:0] - pair_q1[3:0];
  end

  // stage 2
  // The copies are equal by design and are placed with their groups, so
  // synthesis must not merge them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_start <= '0;
      group_step <= '0;
      group_advance <= '0;
      group_valid <= '0;
      group_first <= '0;
      group_capture <= '0;
      group_drain <= '0;
      group_epoch_load <= '0;
      group_shift <= '0;
    end else begin
      group_start <= {4{s1_start}};
      group_step <= {4{s1_step}};
      group_advance <= {4{s1_advance}};
      group_valid <= {4{s1_valid}};
      group_first <= {4{s1_first}};
      group_capture <= {4{s1_capture}};
      group_drain <= {4{s1_drain}};
      group_epoch_load <= {4{s1_epoch_load}};
      group_shift <= {4{s1_shift}};
    end
  end

  always_ff @(posedge clk) begin
    group_interval <= {4{s1_interval}};
    group_step_odd <= {4{s1_step_odd}};
    group_sum_i <= {4{s1_sum_i}};
    group_sum_q <= {4{s1_sum_q}};
    group_diff_i <= {4{s1_diff_i}};
    group_diff_q <= {4{s1_diff_q}};
  end

endmodule
