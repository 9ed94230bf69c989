// Karajo-ACQ top-level testbench
`timescale 1ns/1ps
module karajo_tb;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_WINDOW = 8'h03;
  localparam logic [7:0] REG_DOPPLER = 8'h04;
  localparam logic [7:0] REG_CODE = 8'h05;
  localparam logic [7:0] REG_TEST = 8'h06;
  localparam logic [7:0] REG_CAPTURE = 8'h07;
  localparam logic [7:0] REG_L5 = 8'h08;
  localparam logic [7:0] REG_L1_CAPTURE = 8'h10;
  localparam logic [7:0] REG_L1_CHECKSUM = 8'h11;
  localparam logic [7:0] REG_L1_EPOCH = 8'h12;
  localparam logic [7:0] REG_L1_MONITOR = 8'h13;
  localparam logic [7:0] REG_L5_CAPTURE = 8'h14;
  localparam logic [7:0] REG_L5_CHECKSUM = 8'h15;
  localparam logic [7:0] REG_L5_START = 8'h16;
  localparam logic [7:0] REG_L5_MONITOR = 8'h17;
  localparam logic [7:0] REG_CORE_STATE = 8'h20;
  localparam logic [7:0] REG_CORE_CAPTURES = 8'h21;
  localparam logic [7:0] REG_CORE_L1_READ = 8'h22;
  localparam logic [7:0] REG_CORE_L1_CHECKSUM = 8'h23;
  localparam logic [7:0] REG_CORE_L5_READ = 8'h24;
  localparam logic [7:0] REG_CORE_L5_CHECKSUM = 8'h25;
  localparam logic [7:0] REG_CORE_CYCLES = 8'h26;
  localparam logic [7:0] REG_CORE_REPORTS = 8'h27;
  localparam logic [7:0] REG_CORE_PASSES = 8'h28;

  localparam logic [5:0] NODE = 6'h2B;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;

  // Domains, in the order used by every per-domain array
  localparam int CORE = 0;
  localparam int L1 = 1;
  localparam int L5 = 2;
  localparam int RING = 3;

  localparam real CORE_PERIOD = 8.333;
  localparam real L1_PERIOD = 61.095;
  localparam real L5_PERIOD = 48.876;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_RELEASE = 1000.0;
  localparam real RESET_MIN = 125.0;

  // Clocks and resets
  logic [3:0] clock_run = 4'hF;
  real core_gap = 4.166;
  real l1_gap = 30.547;
  real l5_gap = 24.438;
  real ring_gap = 20.0;
  wire core_clk;
  wire l1_clk;
  wire l5_clk;
  wire ring_clk;

  tb_clock #(.FIRST_RISE(4.166), .LOW(4.166), .HIGH(4.167)) u_core_clock (
    .run(clock_run[CORE]), .restart_gap(core_gap), .clk(core_clk));
  tb_clock #(.FIRST_RISE(30.547), .LOW(30.547), .HIGH(30.548)) u_l1_clock (
    .run(clock_run[L1]), .restart_gap(l1_gap), .clk(l1_clk));
  tb_clock #(.FIRST_RISE(31.438), .LOW(24.438), .HIGH(24.438)) u_l5_clock (
    .run(clock_run[L5]), .restart_gap(l5_gap), .clk(l5_clk));
  tb_clock #(.FIRST_RISE(20.0), .LOW(20.0), .HIGH(20.0)) u_ring_clock (
    .run(clock_run[RING]), .restart_gap(ring_gap), .clk(ring_clk));

  logic core_rst_n = 1'b0;
  logic l1_rst_n = 1'b0;
  logic l5_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Design ports
  logic [1:0] l1_i = '0;
  logic [1:0] l1_q = '0;
  logic [1:0] l5_i = '0;
  logic [1:0] l5_q = '0;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_valid;
  wire [31:0] rpt_data;
  wire rpt_valid;
  logic rpt_ready = 1'b1;
  logic [3:0] stop_req = '0;
  wire stop_core_ack;
  wire stop_l1_ack;
  wire stop_l5_ack;
  wire stop_ring_ack;
  wire [7:0] scan_out;

  karajo_acq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .l1_clk(l1_clk),
    .l1_rst_n(l1_rst_n),
    .l1_i(l1_i),
    .l1_q(l1_q),
    .l5_clk(l5_clk),
    .l5_rst_n(l5_rst_n),
    .l5_i(l5_i),
    .l5_q(l5_q),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .stop_core_req(stop_req[CORE]),
    .stop_core_ack(stop_core_ack),
    .stop_l1_req(stop_req[L1]),
    .stop_l1_ack(stop_l1_ack),
    .stop_l5_req(stop_req[L5]),
    .stop_l5_ack(stop_l5_ack),
    .stop_ring_req(stop_req[RING]),
    .stop_ring_ack(stop_ring_ack),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  wire [3:0] stop_ack = {stop_ring_ack, stop_l5_ack, stop_l1_ack, stop_core_ack};

  // Errors and figures
  string test_name;
  bit verbose = 1'b0;
  int errors = 0;
  bit finished = 1'b0;

  // Outputs are judged only once the first reset has acted
  bit outputs_settled = 1'b0;

  initial begin
    #(RESET_RELEASE / 2.0);
    outputs_settled = 1'b1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Configuration the bench has written, as the design latches it at START
  logic [31:0] reg_window = 32'h0400_0000;
  logic [31:0] reg_doppler = 32'h0;
  logic [31:0] reg_code = 32'h0000_03FF;
  logic [31:0] reg_test = 32'h0224_E064;
  logic [31:0] reg_capture = 32'h0800_0200;
  logic [31:0] reg_l5 = 32'h0001_0000;
  int cap_words = 512;
  int epoch_len = 16368;
  int l5_len = 20460;
  int l5_words = 1279;
  int start_delay = 0;
  int win_start = 0;
  int win_len = 1024;

  function automatic void latch_configuration();
    cap_words = int'(reg_capture[9:0]) / 16 * 16;
    if (cap_words < 64) begin
      cap_words = 64;
    end
    if (cap_words > 512) begin
      cap_words = 512;
    end
    epoch_len = 32 * cap_words - 16;
    l5_len = 40 * cap_words - 20;
    l5_words = (l5_len + 15) / 16;
    start_delay = int'(reg_capture[23:16]);
    win_start = int'(reg_window[10:0]) % 2046;
    win_len = int'(reg_window[26:16]);
    if (win_len == 0 || win_len > 1024) begin
      win_len = 1024;
    end
  endfunction

  function automatic void shadow_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_WINDOW: reg_window = data;
      REG_DOPPLER: reg_doppler = data;
      REG_CODE: reg_code = data;
      REG_TEST: reg_test = data;
      REG_CAPTURE: reg_capture = data;
      REG_L5: reg_l5 = data;
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    reg_window = 32'h0400_0000;
    reg_doppler = 32'h0;
    reg_code = 32'h0000_03FF;
    reg_test = 32'h0224_E064;
    reg_capture = 32'h0800_0200;
    reg_l5 = 32'h0001_0000;
  endfunction

  // Sample streams
  localparam int FILE_WORDS = 65536;
  bit [31:0] l1_file [FILE_WORDS];
  bit [31:0] l5_file [FILE_WORDS];
  bit use_files = 1'b0;
  int unsigned stream_seed = 32'h1234_5678;

  // Synthetic L1 satellite, code aligned to each epoch so that it stays at one
  // phase for any capture length. Its code offset changes at sample sat_switch.
  bit sat_on = 1'b0;
  int sat_chip_before = 0;
  int sat_chip_after = 0;
  int sat_switch = 0;
  bit [1022:0] ca_code;

  // Magnitude bits follow a period-4 pattern from sample *_pattern_from on, so
  // that every millisecond window holds an exact count of set bits.
  int l1_pattern_from = -1;
  int l5_pattern_from = -1;
  logic [3:0] l1_pattern_i = 4'b0111;
  logic [3:0] l1_pattern_q = 4'b0001;
  logic [3:0] l5_pattern_i = 4'b0011;
  logic [3:0] l5_pattern_q = 4'b1011;

  function automatic logic [31:0] mix(input int unsigned value);
    logic [31:0] h;
    h = value * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [3:0] l1_raw(input int index);
    logic [3:0] nibble;
    logic [31:0] h;
    int chip;
    if (use_files) begin
      nibble = l1_file[(index >> 3) % FILE_WORDS][4 * (index & 7) +: 4];
      if ((index >> 3) >= FILE_WORDS) begin
        nibble = 4'h0;
      end
      return nibble;
    end
    h = mix(int'(index) ^ stream_seed);
    nibble = h[3:0];
    if (sat_on) begin
      chip = ((index % epoch_len) / 16 + (index < sat_switch ? sat_chip_before : sat_chip_after)) % 1023;
      nibble[3] = ca_code[chip] ^ (h[7:5] >= 3'd6);
    end
    if (l1_pattern_from >= 0 && index >= l1_pattern_from) begin
      nibble[2] = l1_pattern_i[index % 4];
      nibble[0] = l1_pattern_q[index % 4];
    end
    return nibble;
  endfunction

  function automatic logic [3:0] l5_raw(input int index);
    logic [3:0] nibble;
    if (use_files) begin
      nibble = l5_file[(index >> 3) % FILE_WORDS][4 * (index & 7) +: 4];
      if ((index >> 3) >= FILE_WORDS) begin
        nibble = 4'h0;
      end
      return nibble;
    end
    nibble = mix(int'(index) ^ stream_seed ^ 32'h5A5A_0F0F)[3:0];
    if (l5_pattern_from >= 0 && index >= l5_pattern_from) begin
      nibble[2] = l5_pattern_i[index % 4];
      nibble[0] = l5_pattern_q[index % 4];
    end
    return nibble;
  endfunction

  function automatic void make_ca_code(input logic [9:0] g2_init);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = 10'h3FF;
    g2 = g2_init;
    for (int c = 0; c < 1023; c++) begin
      ca_code[c] = g1[9] ^ g2[9];
      g1 = {g1[8:0], g1[2] ^ g1[9]};
      g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end
  endfunction

  // Expected capture contents
  function automatic logic [31:0] rotl1(input logic [31:0] value);
    return {value[30:0], value[31]};
  endfunction

  function automatic int raw_value(input logic sign, input logic magnitude);
    int v;
    v = magnitude ? 3 : 1;
    return sign ? -v : v;
  endfunction

  logic [31:0] l1_sums [int];
  logic [31:0] l5_sums [int];

  function automatic logic [31:0] l1_checksum(input int epoch);
    logic [31:0] sum;
    logic [31:0] word;
    logic [3:0] nibble;
    int first;
    int si;
    int sq;
    int j;
    if (l1_sums.exists(epoch)) begin
      return l1_sums[epoch];
    end
    sum = '0;
    word = '0;
    si = 0;
    sq = 0;
    first = epoch * epoch_len;
    for (int s = 0; s < 32 * cap_words; s++) begin
      j = s / 4;
      if (j < 8 * cap_words - 4) begin
        nibble = l1_raw(first + s);
        si += raw_value(nibble[3], nibble[2]);
        sq += raw_value(nibble[1], nibble[0]);
        if (s % 4 == 3) begin
          word[4 * (j % 8) + 3] = si < 0;
          word[4 * (j % 8) + 2] = si >= 6 || si <= -6;
          word[4 * (j % 8) + 1] = sq < 0;
          word[4 * (j % 8)] = sq >= 6 || sq <= -6;
          si = 0;
          sq = 0;
        end
      end
      if (s % 32 == 31) begin
        sum = rotl1(sum) ^ word;
        word = '0;
      end
    end
    l1_sums[epoch] = sum;
    return sum;
  endfunction

  function automatic logic [31:0] l5_checksum(input int first);
    logic [31:0] sum;
    logic [31:0] word;
    logic [3:0] nibble;
    if (l5_sums.exists(first)) begin
      return l5_sums[first];
    end
    sum = '0;
    word = '0;
    for (int s = 0; s < 16 * l5_words; s++) begin
      if (s < l5_len) begin
        nibble = l5_raw(first + s);
        word[2 * (s % 16) + 1] = nibble[3];
        word[2 * (s % 16)] = nibble[1];
      end
      if (s % 16 == 15) begin
        sum = rotl1(sum) ^ word;
        word = '0;
      end
    end
    l5_sums[first] = sum;
    return sum;
  endfunction

  // L1 sample driver and taken-sample count
  int l1_index = 0;
  int l1_live = 0;
  logic l1_ack_seen = 1'b0;
  bit l1_toggle_due = 1'b0;
  int l1_toggle_epoch = 0;
  int l1_stop_marks [$];

  always @(negedge l1_clk) begin
    l1_ack_seen = stop_l1_ack;
  end

  always @(negedge l1_rst_n) begin
    l1_index = 0;
    l1_live = 0;
    l1_toggle_due = 1'b0;
    l1_stop_marks.delete();
    l1_sums.delete();
    {l1_i, l1_q} = l1_raw(0);
  end

  always @(posedge l1_clk) begin
    if (l1_toggle_due) begin
      l1_toggle_due = 1'b0;
      toggle_seen(l1_toggle_epoch, $realtime);
    end
    if (!l1_rst_n) begin
      l1_live = 0;
    end
    else if (l1_live < 3) begin
      l1_live++;
    end
    if (l1_rst_n && l1_live >= 3 && !l1_ack_seen) begin
      if (l1_index % epoch_len == 0) begin
        l1_toggle_due = 1'b1;
        l1_toggle_epoch = l1_index / epoch_len;
      end
      l1_index++;
    end
    #1;
    {l1_i, l1_q} = l1_raw(l1_index);
  end

  // L5 sample driver, taken-sample count and boundary tracker. A boundary
  // toggled at time T is seen at the third l5_clk edge after T; the capture
  // it starts begins L5_START_DELAY samples after the sample at that edge.
  int l5_index = 0;
  int l5_live = 0;
  logic l5_ack_seen = 1'b0;
  int l5_stop_marks [$];

  typedef struct {
    realtime at;
    int epoch;
    int edges;
    bit dropped;
    int first;
  } boundary_t;

  boundary_t boundaries [$];
  int l5_candidates [$];

  // Captures complete when the L5 reset fell. A pass already running at the
  // reset finishes on its buffer, so the first core L5 read checked after the
  // reset may still show one of them, numbered as before the reset.
  typedef struct {
    int first;
    int epoch;
  } old_capture_t;

  old_capture_t l5_before_reset [$];
  bit l5_old_read_open = 1'b0;

  always @(negedge l5_clk) begin
    l5_ack_seen = stop_l5_ack;
  end

  always @(negedge l5_rst_n) begin
    l5_before_reset.delete();
    foreach (boundaries[k]) begin
      if (!boundaries[k].dropped && boundaries[k].first >= 0 && boundaries[k].first + l5_len <= l5_index) begin
        l5_before_reset.push_back('{boundaries[k].first, boundaries[k].epoch});
      end
    end
    l5_old_read_open = 1'b1;
    l5_index = 0;
    l5_live = 0;
    l5_stop_marks.delete();
    l5_sums.delete();
    boundaries.delete();
    l5_candidates.delete();
    {l5_i, l5_q} = l5_raw(0);
  end

  function automatic void toggle_seen(input int epoch, input realtime at);
    boundary_t b;
    b.at = at;
    b.epoch = epoch;
    b.edges = 0;
    b.dropped = u_l5_clock_halted() || !l5_rst_n;
    b.first = -1;
    boundaries.push_back(b);
  endfunction

  function automatic bit u_l5_clock_halted();
    return !clock_run[L5] && !l5_clk;
  endfunction

  // L1 epoch of the boundary that starts a capture at sample first, or -1
  function automatic int boundary_of(input int first);
    int epoch;
    epoch = -1;
    foreach (boundaries[k]) begin
      if (boundaries[k].first == first) begin
        epoch = boundaries[k].epoch;
      end
    end
    return epoch;
  endfunction

  always @(posedge l5_clk) begin
    if (!l5_rst_n) begin
      l5_live = 0;
    end
    else if (l5_live < 3) begin
      l5_live++;
    end
    for (int k = 0; k < boundaries.size(); k++) begin
      if (!boundaries[k].dropped && boundaries[k].first < 0 && boundaries[k].at < $realtime) begin
        boundaries[k].edges++;
        if (boundaries[k].edges == 3) begin
          boundaries[k].first = l5_index + start_delay;
          l5_candidates.push_back(boundaries[k].first);
        end
      end
    end
    if (l5_rst_n && l5_live >= 3 && !l5_ack_seen) begin
      l5_index++;
    end
    #1;
    {l5_i, l5_q} = l5_raw(l5_index);
  end

  // Stop handshakes
  int stop_count [4] = '{0, 0, 0, 0};
  int worst_resume = 0;
  int resume_spread [4][13] = '{default: '{default: 0}};
  int worst_ack = 0;
  realtime first_stop = -1.0;
  realtime last_restart = 0;

  task automatic wait_rise(input int domain);
    case (domain)
      CORE: @(posedge core_clk);
      L1: @(posedge l1_clk);
      L5: @(posedge l5_clk);
      default: @(posedge ring_clk);
    endcase
  endtask

  task automatic wait_fall(input int domain);
    case (domain)
      CORE: @(negedge core_clk);
      L1: @(negedge l1_clk);
      L5: @(negedge l5_clk);
      default: @(negedge ring_clk);
    endcase
  endtask

  function automatic bit clock_halted(input int domain);
    case (domain)
      CORE: return !clock_run[CORE] && !core_clk;
      L1: return !clock_run[L1] && !l1_clk;
      L5: return !clock_run[L5] && !l5_clk;
      default: return !clock_run[RING] && !ring_clk;
    endcase
  endfunction

  function automatic real half_low(input int domain);
    case (domain)
      CORE: return 4.166;
      L1: return 30.547;
      L5: return 24.438;
      default: return 20.0;
    endcase
  endfunction

  function automatic real period(input int domain);
    case (domain)
      CORE: return CORE_PERIOD;
      L1: return L1_PERIOD;
      L5: return L5_PERIOD;
      default: return RING_PERIOD;
    endcase
  endfunction

  function automatic int ack_limit(input int domain);
    case (domain)
      L1: return 34;
      L5: return 18;
      default: return 2;
    endcase
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      CORE: return "core";
      L1: return "l1";
      L5: return "l5";
      default: return "ring";
    endcase
  endfunction

  function automatic void set_gap(input int domain, input real gap);
    case (domain)
      CORE: core_gap = gap;
      L1: l1_gap = gap;
      L5: l5_gap = gap;
      default: ring_gap = gap;
    endcase
  endfunction

  // Ring traffic must be quiet around a ring stop and around frames the run
  // drives by hand, so both hold the ring server first.
  bit ring_hold = 1'b0;
  bit ring_server_busy = 1'b0;

  task automatic ring_take();
    while (ring_hold) begin
      @(posedge ring_clk);
    end
    ring_hold = 1'b1;
    while (ring_server_busy) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_give();
    ring_hold = 1'b0;
  endtask

  // Stop handshake in two halves: request, acknowledge and halt; then restart
  // after gap ns, release the request and time the return of data.
  task automatic stop_begin(input int domain);
    int edges;
    if (first_stop < 0) begin
      first_stop = $realtime;
    end
    if (domain == RING) begin
      ring_take();
      repeat (3) @(posedge ring_clk);
    end
    wait_rise(domain);
    #1;
    stop_req[domain] = 1'b1;
    edges = 0;
    forever begin
      wait_rise(domain);
      edges++;
      wait_fall(domain);
      if (stop_ack[domain]) begin
        break;
      end
      if (edges > ack_limit(domain) + 4) begin
        break;
      end
    end
    if (!stop_ack[domain]) begin
      fail($sformatf("%s stop not acknowledged within %0d cycles", domain_name(domain), edges));
    end
    else if (edges > ack_limit(domain)) begin
      fail($sformatf("%s stop acknowledged after %0d cycles, limit %0d", domain_name(domain), edges,
                     ack_limit(domain)));
    end
    if (edges > worst_ack) begin
      worst_ack = edges;
    end
    if (domain == L1) begin
      l1_stop_marks.push_back(l1_index);
    end
    if (domain == L5) begin
      l5_stop_marks.push_back(l5_index);
    end
    clock_run[domain] = 1'b0;
    while (!clock_halted(domain)) begin
      wait_fall(domain);
    end
  endtask

  task automatic stop_end(input int domain, input real gap, input bit timed);
    int edges;
    set_gap(domain, gap);
    clock_run[domain] = 1'b1;
    wait_rise(domain);
    #1;
    stop_req[domain] = 1'b0;
    edges = 1;
    forever begin
      wait_fall(domain);
      if (!stop_ack[domain]) begin
        break;
      end
      wait_rise(domain);
      edges++;
      if (edges > 12) begin
        break;
      end
    end
    if (stop_ack[domain]) begin
      fail($sformatf("%s acknowledge still high 12 cycles after restart", domain_name(domain)));
    end
    else if (timed && edges > 4) begin
      fail($sformatf("%s takes data %0d cycles after restart, limit 4", domain_name(domain), edges));
    end
    if (timed && edges > worst_resume) begin
      worst_resume = edges;
    end
    if (timed) begin
      resume_spread[domain][edges]++;
    end
    stop_count[domain]++;
    last_restart = $realtime;
    if (domain == RING) begin
      ring_give();
    end
  endtask

  // One server per domain runs the handshakes, so the runs only post requests
  bit [3:0] stop_want = '0;
  bit [3:0] stop_held = '0;
  real stop_gap [4] = '{4.166, 30.547, 24.438, 20.0};
  bit stop_timed [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  for (genvar d = 0; d < 4; d++) begin : g_stop
    initial begin
      forever begin
        wait (stop_want[d]);
        stop_begin(d);
        stop_held[d] = 1'b1;
        wait (!stop_want[d]);
        stop_end(d, stop_gap[d], stop_timed[d]);
        stop_held[d] = 1'b0;
      end
    end
  end

  task automatic halt(input int domain);
    stop_want[domain] = 1'b1;
    while (!stop_held[domain]) begin
      #(5.0);
    end
  endtask

  task automatic resume(input int domain, input real gap, input bit timed);
    stop_gap[domain] = gap;
    stop_timed[domain] = timed;
    stop_want[domain] = 1'b0;
    while (stop_held[domain]) begin
      #(5.0);
    end
  endtask

  task automatic stop_domain(input int domain, input real hold, input real gap);
    halt(domain);
    #(hold);
    resume(domain, gap, 1'b1);
  endtask

  function automatic real random_gap(input int domain);
    return half_low(domain) + period(domain) * real'($urandom_range(0, 999)) / 1000.0;
  endfunction

  // Ring monitor: every byte leaves two cycles after it was taken; requests
  // for this node turn into responses and reads carry the register value.
  logic [7:0] in_byte [3];
  logic in_valid [3];
  int in_position [3];
  logic [7:0] in_header [3];
  int ring_position = 0;
  logic [7:0] ring_header = '0;
  logic [47:0] out_frame = '0;
  int out_position = 0;
  logic [47:0] ring_received [$];
  int ring_live = 0;

  function automatic void ring_monitor_clear();
    for (int k = 0; k < 3; k++) begin
      in_valid[k] = 1'b0;
      in_byte[k] = '0;
      in_position[k] = 0;
      in_header[k] = '0;
    end
    ring_position = 0;
    out_position = 0;
    ring_received.delete();
  endfunction

  initial begin
    ring_monitor_clear();
  end

  always @(negedge ring_rst_n) begin
    ring_monitor_clear();
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_live = 0;
    end
    else if (ring_live < 3) begin
      ring_live++;
    end
  end

  always @(negedge ring_clk) begin
    logic [7:0] expected;
    bit any;
    for (int k = 2; k > 0; k--) begin
      in_valid[k] = in_valid[k - 1];
      in_byte[k] = in_byte[k - 1];
      in_position[k] = in_position[k - 1];
      in_header[k] = in_header[k - 1];
    end
    in_valid[0] = ring_in_valid && ring_rst_n && !stop_ring_ack;
    in_byte[0] = ring_in;
    in_position[0] = ring_position;
    if (ring_position == 0) begin
      ring_header = ring_in;
    end
    in_header[0] = ring_header;
    if (in_valid[0]) begin
      ring_position = (ring_position + 1) % 6;
    end
    if (ring_in_valid && (!ring_rst_n || stop_ring_ack)) begin
      fail("bench sent a ring byte while the ring was in reset or stopped");
    end
    if (!outputs_settled || !ring_rst_n || stop_ring_ack) begin
      if (outputs_settled && ring_out_valid) begin
        fail("ring_out_valid high while the ring is in reset or stopped");
      end
    end
    else if (ring_out_valid != in_valid[2]) begin
      fail($sformatf("ring_out_valid %0d, expected %0d two cycles after ring_in_valid",
                     ring_out_valid, in_valid[2]));
    end
    else if (ring_out_valid) begin
      expected = in_byte[2];
      any = 1'b0;
      if (in_position[2] == 0 && in_byte[2][5:0] == NODE && !in_byte[2][7]) begin
        expected = {1'b1, in_byte[2][6:0]};
      end
      if (in_position[2] >= 2 && in_header[2][5:0] == NODE && in_header[2][7:6] == 2'b00) begin
        any = 1'b1;
      end
      if (!any && ring_out !== expected) begin
        fail($sformatf("ring byte %0d of a frame left as %02h, expected %02h", in_position[2], ring_out,
                       expected));
      end
      out_frame[8 * out_position +: 8] = ring_out;
      out_position++;
      if (out_position == 6) begin
        ring_received.push_back(out_frame);
        out_position = 0;
      end
    end
  end

  // Ring master
  task automatic ring_send(input logic [47:0] frame, input int max_gap);
    for (int k = 0; k < 6; k++) begin
      @(posedge ring_clk);
      #1;
      ring_in = frame[8 * k +: 8];
      ring_in_valid = 1'b1;
      if (max_gap > 0 && k < 5) begin
        repeat ($urandom_range(0, max_gap)) begin
          @(posedge ring_clk);
          #1;
          ring_in_valid = 1'b0;
          ring_in = 8'h00;
        end
      end
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
  endtask

  task automatic ring_collect(output logic [47:0] frame);
    int waited;
    waited = 0;
    while (ring_received.size() == 0 && waited < 64) begin
      @(negedge ring_clk);
      if (ring_rst_n && clock_run[RING]) begin
        waited++;
      end
    end
    if (ring_received.size() == 0) begin
      fail("ring frame did not come back");
      frame = '0;
    end
    else begin
      frame = ring_received.pop_front();
    end
  endtask

  function automatic logic [47:0] make_frame(input logic [1:0] kind, input logic [5:0] node,
                                             input logic [7:0] address, input logic [31:0] data);
    return {data, address, kind, node};
  endfunction

  // Ring server: frames posted by any process go out one at a time
  logic [47:0] ring_jobs [$];
  int ring_job_gaps [$];
  logic [47:0] ring_replies [int];
  int ring_tickets = 0;
  int ring_served = 0;

  initial begin
    logic [47:0] frame;
    logic [47:0] reply;
    int gap;
    forever begin
      wait (ring_jobs.size() > 0 && !ring_hold);
      ring_server_busy = 1'b1;
      frame = ring_jobs.pop_front();
      gap = ring_job_gaps.pop_front();
      ring_send(frame, gap);
      ring_collect(reply);
      ring_replies[ring_served] = reply;
      ring_served++;
      ring_server_busy = 1'b0;
    end
  end

  task automatic ring_transfer(input logic [47:0] frame, input int gap, output logic [47:0] reply);
    int ticket;
    ticket = ring_tickets;
    ring_tickets++;
    ring_jobs.push_back(frame);
    ring_job_gaps.push_back(gap);
    while (ring_served <= ticket) begin
      #(10.0);
    end
    reply = ring_replies[ticket];
    ring_replies.delete(ticket);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] frame;
    ring_transfer(make_frame(2'd0, NODE, address, 32'h0), 0, frame);
    if (frame[15:0] !== {address, 2'd2, NODE}) begin
      fail($sformatf("read of %02h came back as frame %012h", address, frame));
    end
    data = frame[47:16];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] frame;
    ring_transfer(make_frame(2'd1, NODE, address, data), 0, frame);
    if (frame !== make_frame(2'd3, NODE, address, data)) begin
      fail($sformatf("write of %02h came back as frame %012h", address, frame));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    ring_write(address, data);
    shadow_write(address, data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data,
                     value, mask));
    end
  endtask

  // Report monitor
  logic [31:0] reports [$];
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic seen_valid = 1'b0;
  logic seen_ready = 1'b0;
  logic [31:0] seen_data = '0;
  bit random_ready = 1'b0;
  int ready_percent = 100;

  always @(negedge core_rst_n) begin
    held_valid = 1'b0;
    seen_valid = 1'b0;
  end

  always @(negedge core_clk) begin
    if (outputs_settled && !core_rst_n && rpt_valid) begin
      fail("rpt_valid high while the core is in reset");
    end
    if (outputs_settled && $isunknown({rpt_valid, rpt_data, stop_ack, ring_out_valid, ring_out, scan_out})) begin
      fail("unknown value on an output");
    end
    if (held_valid && core_rst_n) begin
      if (!rpt_valid || rpt_data !== held_data) begin
        fail($sformatf("report %08h withdrawn or changed to %08h before its transfer", held_data, rpt_data));
      end
    end
    if (random_ready) begin
      rpt_ready = $urandom_range(1, 100) <= ready_percent;
    end
    seen_valid = rpt_valid && core_rst_n;
    seen_data = rpt_data;
    seen_ready = rpt_ready;
    held_valid = seen_valid && !seen_ready;
    held_data = rpt_data;
  end

  always @(posedge core_clk) begin
    if (seen_valid && seen_ready && core_rst_n) begin
      reports.push_back(seen_data);
      seen_valid = 1'b0;
    end
  end

  // Register poller: captures on both sides, checked against the samples sent
  bit polling = 1'b0;
  real poll_interval = 4000.0;
  int l1_last_count = -1;
  int l5_last_count = -1;
  int l1_captures_seen = 0;
  int l5_captures_seen = 0;
  int l1_flagged_seen = 0;
  int l5_flagged_seen = 0;
  int l1_epochs [$];
  bit l1_epoch_flagged [int];
  bit l5_start_flagged [int];
  int l5_starts [$];
  bit l5_paired [int];
  int l5_replay_epoch [int];
  logic [15:0] pair_epoch_low = '0;
  bit pair_epoch_valid = 1'b0;
  int l5_pair_checks = 0;
  logic [31:0] last_core_l1 = '0;
  logic [31:0] last_core_l5 = '0;
  logic [31:0] last_core_l1_sum = '0;
  logic [31:0] last_core_l5_sum = '0;
  int core_l1_checks = 0;
  int core_l1_epochs [$];
  int core_l5_checks = 0;
  int core_l5_flagged_reads = 0;
  logic [31:0] status_seen = '0;
  logic [31:0] passes_seen = '0;
  logic [31:0] cycles_seen = '0;
  int pass_figure = 0;
  int compaction_figure = 0;

  always @(negedge l1_rst_n) begin
    l1_epochs.delete();
    l1_epoch_flagged.delete();
  end

  always @(negedge l5_rst_n) begin
    l5_starts.delete();
    l5_start_flagged.delete();
    l5_paired.delete();
    l5_replay_epoch.delete();
  end

  function automatic int stops_inside(input int marks [$], input int first, input int last, input int margin,
                                      output bit unsure);
    int hits;
    hits = 0;
    unsure = 1'b0;
    foreach (marks[k]) begin
      if (marks[k] > first + margin && marks[k] < last - margin) begin
        hits++;
      end
      else if (marks[k] >= first - margin && marks[k] <= last + margin) begin
        unsure = 1'b1;
      end
    end
    return hits;
  endfunction

  function automatic int epoch_from_low(input logic [15:0] low);
    int e;
    e = l1_index / epoch_len;
    while (e >= 0 && e[15:0] != low) begin
      e--;
    end
    return e;
  endfunction

  function automatic bit l5_recorded(input logic [15:0] low);
    foreach (l5_starts[k]) begin
      if (l5_starts[k][15:0] == low) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int l5_from_low(input logic [15:0] low);
    int s;
    for (int k = l5_starts.size() - 1; k >= 0; k--) begin
      if (l5_starts[k][15:0] == low) begin
        return l5_starts[k];
      end
    end
    s = l5_index;
    while (s >= 0 && s[15:0] != low) begin
      s--;
    end
    return s;
  endfunction

  task automatic check_l1_capture(input logic [31:0] capture, input logic [31:0] sum, input logic [31:0] epoch_word);
    logic [31:0] expected;
    int epoch;
    bit unsure;
    int hits;
    epoch = int'(epoch_word[23:0]);
    l1_captures_seen++;
    if (capture[25:16] != cap_words) begin
      fail($sformatf("L1 capture of epoch %0d holds %0d words, expected %0d", epoch, capture[25:16],
                     cap_words));
    end
    if ((epoch + 1) * epoch_len > l1_index) begin
      fail($sformatf("L1 capture of epoch %0d reported before the epoch ended", epoch));
    end
    else begin
      expected = l1_checksum(epoch);
      if (sum !== expected) begin
        fail($sformatf("L1 capture of epoch %0d has checksum %08h, expected %08h", epoch, sum, expected));
      end
    end
    if (l1_epochs.size() > 0 && epoch <= l1_epochs[$]) begin
      fail($sformatf("L1 capture of epoch %0d follows epoch %0d", epoch, l1_epochs[$]));
    end
    if (epoch == 0) begin
      fail("L1 capture of epoch 0, which began before any start");
    end
    l1_epochs.push_back(epoch);
    if (verbose) begin
      $display("%0.0f ns: L1 capture %0d of epoch %0d, %0d words, checksum %08h, flag %0d", $realtime, capture[7:0],
               epoch, capture[25:16], sum, capture[8]);
    end
    hits = stops_inside(l1_stop_marks, epoch * epoch_len, (epoch + 1) * epoch_len, 40, unsure);
    l1_epoch_flagged[epoch] = capture[8];
    if (capture[8]) begin
      l1_flagged_seen++;
    end
    if (!unsure && capture[8] != (hits > 0)) begin
      fail($sformatf("L1 capture of epoch %0d flag %0d, but %0d stops fell within it", epoch, capture[8], hits));
    end
  endtask

  task automatic check_l5_capture(input logic [31:0] capture, input logic [31:0] sum, input logic [31:0] start_word);
    logic [31:0] expected;
    int first;
    bit unsure;
    bit known;
    int hits;
    first = l5_from_low(start_word[15:0]);
    while (first >= 0 && first[23:0] != start_word[23:0]) begin
      first -= 65536;
    end
    l5_captures_seen++;
    if (capture[26:16] != l5_words[10:0]) begin
      fail($sformatf("L5 capture from sample %0d holds %0d words, expected %0d", first, capture[26:16],
                     l5_words));
    end
    if (first < 0 || first + l5_len > l5_index) begin
      fail($sformatf("L5 capture from sample %0h reported before its last sample", start_word));
      return;
    end
    expected = l5_checksum(first);
    if (sum !== expected) begin
      fail($sformatf("L5 capture from sample %0d has checksum %08h, expected %08h", first, sum, expected));
    end
    known = 1'b0;
    foreach (l5_candidates[k]) begin
      if (l5_candidates[k] == first) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      fail($sformatf("L5 capture starts at sample %0d, which follows no millisecond boundary", first));
    end
    l5_starts.push_back(first);
    if (verbose) begin
      $display("%0.0f ns: L5 capture %0d from sample %0d, %0d words, checksum %08h, flag %0d", $realtime, capture[7:0],
               first, capture[26:16], sum, capture[8]);
    end
    // A stop after the boundary sample delays the first sample and flags the capture
    hits = stops_inside(l5_stop_marks, first - start_delay, first + l5_len, 20, unsure);
    l5_start_flagged[first] = capture[8];
    if (capture[8]) begin
      l5_flagged_seen++;
    end
    if (!unsure && capture[8] != (hits > 0)) begin
      fail($sformatf("L5 capture from sample %0d flag %0d, but %0d stops fell within it", first, capture[8], hits));
    end
  endtask

  // L5 pairing. A dwell whose L1 capture is epoch E may replay only the L5
  // capture started by boundary E or E+1. The dwell is known only when the
  // last L1 pass still shows the epoch it showed at the start of the previous
  // poll, since no other dwell can have run an L1 pass in between; otherwise
  // the pairing is undecided, and that fails too.
  task automatic check_l5_pairing(input int first);
    int epoch;
    bit decided;
    if (l5_paired.exists(first)) begin
      return;
    end
    l5_paired[first] = 1'b1;
    check_pair(first, boundary_of(first), epoch, decided);
    if (decided) begin
      l5_replay_epoch[first] = epoch;
    end
  endtask

  task automatic check_pair(input int first, input int boundary_epoch, output int epoch, output bit decided);
    logic [31:0] l1_read;
    decided = 1'b0;
    reg_read(REG_CORE_L1_READ, l1_read);
    epoch = epoch_from_low(l1_read[31:16]);
    if (!pair_epoch_valid || l1_read[31:16] != pair_epoch_low) begin
      fail($sformatf("L5 capture from sample %0d replayed while the L1 pass moved to epoch %0d, pairing undecided",
                     first, epoch));
      return;
    end
    decided = 1'b1;
    l5_pair_checks++;
    if (verbose) begin
      $display("%0.0f ns: L5 capture of boundary %0d replayed beside L1 epoch %0d", $realtime, boundary_epoch, epoch);
    end
    if (boundary_epoch < epoch || boundary_epoch > epoch + 1) begin
      fail($sformatf("dwell of L1 epoch %0d replays the L5 capture of boundary %0d (sample %0d)", epoch,
                     boundary_epoch, first));
    end

    // Below 512 words an epoch is no code period, so boundary E+1 is off the planned phases
    else if (cap_words < 512 && boundary_epoch != epoch) begin
      fail($sformatf("dwell of L1 epoch %0d replays the L5 capture of boundary %0d (sample %0d) with %0d-word captures, where only boundary %0d pairs",
                     epoch, boundary_epoch, first, cap_words, epoch));
    end
  endtask

  task automatic poll_once();
    logic [31:0] expected;
    logic [31:0] capture;
    logic [31:0] again;
    logic [31:0] sum;
    logic [31:0] where;
    logic [31:0] value;
    logic [31:0] l1_now;
    int epoch;
    int first;
    int old_capture;
    bit paired;

    // L1 side
    reg_read(REG_L1_CAPTURE, capture);
    if (l1_last_count >= 0 && capture[7:0] != l1_last_count[7:0]) begin
      reg_read(REG_L1_CHECKSUM, sum);
      reg_read(REG_L1_EPOCH, where);
      reg_read(REG_L1_CAPTURE, again);
      if (again[7:0] == capture[7:0]) begin
        if (capture[7:0] != l1_last_count[7:0] + 8'd1) begin
          fail($sformatf("L1 capture count went from %0d to %0d between two reads", l1_last_count, capture[7:0]));
        end
        check_l1_capture(capture, sum, where);
      end
      else begin
        capture = again;
        capture[7:0] = capture[7:0] - 8'd1;
      end
    end
    l1_last_count = capture[7:0];

    // L5 side
    reg_read(REG_L5_CAPTURE, capture);
    if (l5_last_count >= 0 && capture[7:0] != l5_last_count[7:0]) begin
      reg_read(REG_L5_CHECKSUM, sum);
      reg_read(REG_L5_START, where);
      reg_read(REG_L5_CAPTURE, again);
      if (again[7:0] == capture[7:0]) begin
        if (capture[7:0] != l5_last_count[7:0] + 8'd1) begin
          fail($sformatf("L5 capture count went from %0d to %0d between two reads", l5_last_count, capture[7:0]));
        end
        check_l5_capture(capture, sum, where);
      end
      else begin
        capture = again;
        capture[7:0] = capture[7:0] - 8'd1;
      end
    end
    l5_last_count = capture[7:0];

    // Core reads of both buffers
    reg_read(REG_CORE_L1_READ, value);
    l1_now = value;
    if (value != 0) begin
      reg_read(REG_CORE_L1_CHECKSUM, sum);
      reg_read(REG_CORE_L1_READ, again);
      if (again == value && (value != last_core_l1 || sum != last_core_l1_sum)) begin
        last_core_l1_sum = sum;
        epoch = epoch_from_low(value[31:16]);
        core_l1_checks++;
        if (core_l1_epochs.size() == 0 || core_l1_epochs[$] != epoch) begin
          core_l1_epochs.push_back(epoch);
        end
        if (verbose) begin
          $display("%0.0f ns: core read %0d L1 words of epoch %0d, checksum %08h", $realtime, value[9:0], epoch, sum);
        end
        if (value[9:0] != cap_words[9:0]) begin
          fail($sformatf("core read %0d words in an L1 pass, expected %0d", value[9:0], cap_words));
        end
        if (epoch < 0) begin
          fail($sformatf("core read an L1 capture of unknown epoch %0h", value[31:16]));
        end
        else begin
          expected = l1_checksum(epoch);
          if (sum !== expected) begin
            fail($sformatf("core read L1 epoch %0d with checksum %08h, expected %08h", epoch, sum, expected));
          end
        end
        last_core_l1 = value;
      end
    end
    reg_read(REG_CORE_L5_READ, value);
    if (value != 0) begin
      reg_read(REG_CORE_L5_CHECKSUM, sum);
      reg_read(REG_CORE_L5_READ, again);
      if (again == value && (value != last_core_l5 || sum != last_core_l5_sum)) begin
        last_core_l5_sum = sum;
        first = l5_from_low(value[31:16]);
        core_l5_checks++;

        // capture from before the last L5 reset
        old_capture = -1;
        if (l5_old_read_open && !l5_recorded(value[31:16])) begin
          foreach (l5_before_reset[k]) begin
            if (l5_before_reset[k].first[15:0] == value[31:16]) begin
              old_capture = k;
            end
          end
        end
        l5_old_read_open = 1'b0;
        if (old_capture >= 0) begin
          first = l5_before_reset[old_capture].first;
        end

        if (verbose) begin
          $display("%0.0f ns: core read %0d L5 words from sample %0d%s, checksum %08h", $realtime, value[10:0], first,
                   old_capture >= 0 ? " before the L5 reset" : "", sum);
        end
        if (value[10:0] != l5_words[10:0]) begin
          fail($sformatf("core read %0d words in an L5 pass, expected %0d", value[10:0], l5_words));
        end
        if (old_capture >= 0) begin
          expected = l5_checksum(first);
          if (sum !== expected) begin
            fail($sformatf("core read L5 capture from %0d, before the L5 reset, with checksum %08h, expected %08h",
                           first, sum, expected));
          end
          check_pair(first, l5_before_reset[old_capture].epoch, epoch, paired);
        end
        else if (first < 0) begin
          fail($sformatf("core read an L5 capture from unknown sample %0h", value[31:16]));
        end
        else begin
          expected = l5_checksum(first);
          if (sum !== expected) begin
            fail($sformatf("core read L5 capture from %0d with checksum %08h, expected %08h", first, sum, expected));
          end
          if (l5_start_flagged.exists(first) && l5_start_flagged[first]) begin
            core_l5_flagged_reads++;
          end
          check_l5_pairing(first);
        end
        last_core_l5 = value;
      end
    end

    pair_epoch_low = l1_now[31:16];
    pair_epoch_valid = l1_now != 0;

    reg_read(REG_STATUS, status_seen);
    reg_read(REG_CORE_PASSES, passes_seen);
    reg_read(REG_CORE_CYCLES, cycles_seen);
    if (status_seen[0] && status_seen[15:8] == 0 && passes_seen[15:0] >= 2) begin
      if (cycles_seen[15:0] > pass_figure) begin
        pass_figure = cycles_seen[15:0];
      end
    end
    if (cycles_seen[31:16] > compaction_figure) begin
      compaction_figure = cycles_seen[31:16];
    end
  endtask

  bit poll_active = 1'b0;

  task automatic poll_loop();
    forever begin
      if (polling) begin
        poll_active = 1'b1;
        poll_once();
        poll_active = 1'b0;
      end
      #(poll_interval);
    end
  endtask

  function automatic void poll_restart();
    l1_last_count = -1;
    l5_last_count = -1;
    pair_epoch_valid = 1'b0;
    last_core_l1 = '0;
    last_core_l5 = '0;
  endfunction

  // Common sequences
  task automatic release_resets();
    #(RESET_RELEASE);
    core_rst_n = 1'b1;
    l1_rst_n = 1'b1;
    l5_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (ring_live >= 3);
  endtask

  task automatic configure(input logic [31:0] window, input logic [31:0] doppler, input logic [31:0] test,
                           input logic [31:0] capture, input logic [31:0] l5);
    reg_write(REG_WINDOW, window);
    reg_write(REG_DOPPLER, doppler);
    reg_write(REG_TEST, test);
    reg_write(REG_CAPTURE, capture);
    reg_write(REG_L5, l5);
  endtask

  task automatic start_acquisition();
    latch_configuration();
    reg_write(REG_CONTROL, START);
  endtask

  task automatic wait_idle(input real limit, output logic [31:0] status);
    realtime deadline;
    deadline = $realtime + limit;
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < deadline) begin
      #(2000.0);
      reg_read(REG_STATUS, status);
    end
    if (status[0]) begin
      fail($sformatf("acquisition still busy after %0.0f ns", limit));
    end
  endtask

  task automatic wait_l1_sample(input int index);
    while (l1_index < index) begin
      @(posedge l1_clk);
    end
  endtask

  function automatic logic [7:0] report_dwell(input logic [31:0] report);
    return report[7:0];
  endfunction

  // Reports carry a cell once, within the window, at or above the threshold
  task automatic check_reports(input int from, input logic [31:0] counted, input bit l5_used);
    bit seen [int];
    int cell_key;
    int offset;
    logic signed [7:0] value;
    logic signed [7:0] threshold;
    threshold = reg_test[7:0];
    for (int k = from; k < reports.size(); k++) begin
      cell_key = int'(reports[k][30:16]);
      if (seen.exists(cell_key)) begin
        fail($sformatf("report %08h repeats a cell_key", reports[k]));
      end
      seen[cell_key] = 1'b1;
      offset = (int'(reports[k][30:20]) - win_start + 2046) % 2046;
      if (reports[k][30:20] > 2045 || offset >= win_len) begin
        fail($sformatf("report %08h lies outside the window", reports[k]));
      end
      value = reports[k][15:8];
      if (value < threshold || value == -8'sd128) begin
        fail($sformatf("report %08h below ACCEPT_TH %0d", reports[k], threshold));
      end
      if (reports[k][31] && !l5_used) begin
        fail($sformatf("L5 report %08h with L5 off", reports[k]));
      end
      if (reports[k][31] == 1'b0 && l1_epoch_for_dwell(report_dwell(reports[k])) >= 0
          && l1_epoch_flagged.exists(l1_epoch_for_dwell(report_dwell(reports[k])))
          && l1_epoch_flagged[l1_epoch_for_dwell(report_dwell(reports[k]))]) begin
        fail($sformatf("report %08h from a dwell whose L1 capture was flagged", reports[k]));
      end
    end
    if (counted[15:0] != 16'(reports.size() - from)) begin
      fail($sformatf("CORE_REPORTS counts %0d transfers, the bench took %0d", counted[15:0], reports.size() - from));
    end
  endtask

  // Dwell d reads the d-th L1 capture of the acquisition
  int dwell_epoch_base = 0;

  function automatic int l1_epoch_for_dwell(input int dwell);
    if (dwell_epoch_base + dwell < l1_epochs.size()) begin
      return l1_epochs[dwell_epoch_base + dwell];
    end
    return -1;
  endfunction

  // Model cases
  logic [39:0] case_regs [64];
  bit [31:0] case_expect [1024];

  task automatic load_case(input string name, output bit ok);
    int fd;
    string folder;
    folder = {"tests/cases/", name, "/"};
    ok = 1'b1;
    foreach (case_regs[k]) begin
      case_regs[k] = {8'hFF, 32'h0};
    end
    foreach (case_expect[k]) begin
      case_expect[k] = '0;
    end
    foreach (l1_file[k]) begin
      l1_file[k] = '0;
      l5_file[k] = '0;
    end
    fd = $fopen({folder, "regs.hex"}, "r");
    if (fd == 0) begin
      fail({"case file missing: ", folder, "regs.hex"});
      ok = 1'b0;
      return;
    end
    $fclose(fd);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "l1.hex"}, l1_file);
    $readmemh({folder, "l5.hex"}, l5_file);
    $readmemh({folder, "expect.hex"}, case_expect);
    use_files = 1'b1;
  endtask

  // Long captures leave the core idle for most of each two milliseconds: until
  // the first capture is complete, and from the end of a dwell's passes to the
  // next capture. core_clk is stopped there through the handshake, which keeps
  // the run short and changes nothing the core computes. The margins follow the
  // plan's pass budget (L1 and L5 passes end within 0.6 ms of a capture).
  bit idle_stopping = 1'b0;

  task automatic idle_core_stops();
    int margin;
    int after;
    margin = 400;
    after = 11500;
    idle_stopping = 1'b1;
    wait_l1_sample(l1_index + margin);
    if (idle_stopping) begin
      halt(CORE);
      wait_l1_sample(2 * epoch_len - margin);
      resume(CORE, random_gap(CORE), 1'b1);
    end
    for (int d = 0; idle_stopping; d++) begin
      wait_l1_sample((2 * d + 2) * epoch_len + after);
      if (!idle_stopping || !status_seen[0]) begin
        break;
      end
      halt(CORE);
      wait_l1_sample((2 * d + 4) * epoch_len - margin);
      resume(CORE, random_gap(CORE), 1'b1);
    end
  endtask

  // The same for the short runs: core_clk stops while the core only waits
  // for an L1 capture
  task automatic idle_core_until(input int sample);
    if (l1_index < sample - 100) begin
      halt(CORE);
      wait_l1_sample(sample);
      resume(CORE, random_gap(CORE), 1'b1);
    end
  endtask

  task automatic run_case(input string name);
    bit ok;
    logic [31:0] status;
    logic [31:0] counted;
    int count;
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    poll_interval = 20000.0;
    release_resets();
    for (int k = 0; k < 64 && case_regs[k][39:32] != 8'hFF; k++) begin
      reg_write(case_regs[k][39:32], case_regs[k][31:0]);
    end
    latch_configuration();
    if (l1_index + 100000 / L1_PERIOD * 1.0 > epoch_len) begin
      fail("START would come less than 100 us before the end of L1 epoch 0");
    end
    reg_write(REG_CONTROL, START);
    polling = 1'b1;
    if (cap_words >= 256) begin
      fork
        idle_core_stops();
      join_none
    end
    wait_idle(2.0e7, status);
    idle_stopping = 1'b0;
    if (stop_want[CORE]) begin
      resume(CORE, random_gap(CORE), 1'b1);
    end
    #(3000.0);
    polling = 1'b0;
    poll_once();
    reg_read(REG_STATUS, status);
    reg_read(REG_CORE_REPORTS, counted);
    count = int'(case_expect[0]);
    if (reports.size() != count) begin
      fail($sformatf("%0d reports, expected %0d", reports.size(), count));
    end
    for (int k = 0; k < reports.size() && k < count; k++) begin
      if (reports[k] !== case_expect[1 + k]) begin
        fail($sformatf("report %0d is %08h, expected %08h", k, reports[k], case_expect[1 + k]));
      end
    end
    check_reports(0, counted, reg_l5[16]);
    if (status[15:8] != case_expect[count + 1][7:0]) begin
      fail($sformatf("final dwell number %0d, expected %0d", status[15:8], case_expect[count + 1]));
    end
    if (status[25:16] != case_expect[count + 2][9:0]) begin
      fail($sformatf("final list length %0d, expected %0d", status[25:16], case_expect[count + 2]));
    end
    if (status[7] != case_expect[count + 3][0] || status[1] != case_expect[count + 3][1]) begin
      fail($sformatf("final LIST_MODE %0d DONE %0d, expected %0d %0d", status[7], status[1],
                     case_expect[count + 3][0], case_expect[count + 3][1]));
    end
    if (status[6:2] != 0) begin
      fail($sformatf("final status %08h has error bits set", status));
    end
    if (l1_captures_seen == 0 || core_l1_checks == 0) begin
      fail("no L1 capture was checked");
    end
    if (core_l1_epochs.size() != status[15:8]) begin
      fail($sformatf("core replayed %0d L1 captures in %0d dwells", core_l1_epochs.size(), status[15:8]));
    end
    foreach (core_l1_epochs[d]) begin
      if (core_l1_epochs[d] != 1 + 2 * d) begin
        fail($sformatf("dwell %0d replayed L1 epoch %0d, expected epoch %0d", d, core_l1_epochs[d], 1 + 2 * d));
      end
    end
    $display("%s: %0d reports, dwell %0d, list %0d, %0d L1 and %0d L5 captures checked", name, reports.size(),
             status[15:8], status[25:16], l1_captures_seen, l5_captures_seen);
  endtask

  // A second model case in the same run starts again from all four resets.
  // The sample counts, captures and boundaries clear on the reset edges; the
  // rest of the run's record is cleared here.
  task automatic reset_for_case();
    core_rst_n = 1'b0;
    l1_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    shadow_reset();
    poll_restart();
    reports.delete();
    core_l1_epochs.delete();
    l1_captures_seen = 0;
    l5_captures_seen = 0;
    l1_flagged_seen = 0;
    l5_flagged_seen = 0;
    core_l1_checks = 0;
    core_l5_checks = 0;
    core_l5_flagged_reads = 0;
    last_core_l1_sum = '0;
    last_core_l5_sum = '0;
  endtask

  // ACCEPT_TH 127 lies above every L1 increment and DISMISS_TH 127 takes
  // every other value, so dwell 0 dismisses all 1,600 cells of its window.
  // The list is then complete and empty, and the acquisition must end there
  // with DONE, although MAX_DWELLS allows 200 dwells.
  task automatic all_dismissed_in_first_dwell();
    logic [31:0] status;
    logic [31:0] counted;
    logic [31:0] passes;
    int origin;
    release_resets();
    poll_interval = 4000.0;
    configure(window_word(1996, 100), 32'h0, test_word(127, 127, 0, 0, 0), capture_word(64, 0, 200),
              l5_word(1'b0, 0));
    start_in_epoch(origin);
    poll_resume();
    idle_core_until((origin + 2) * epoch_len - 300);
    finish_acquisition(1.5e6);
    reg_read(REG_STATUS, status);
    reg_read(REG_CORE_REPORTS, counted);
    reg_read(REG_CORE_PASSES, passes);
    if (status[1:0] != 2'b10 || status[15:8] != 8'd1 || status[25:16] != 10'd0 || status[7] != 1'b1) begin
      fail($sformatf("all dismissed in dwell 0: status %08h (dwell %0d, list %0d, LIST_MODE %0d, DONE %0d), expected DONE at dwell 1 with an empty list",
                     status, status[15:8], status[25:16], status[7], status[1]));
    end
    if (status[6:2] != 0) begin
      fail($sformatf("all dismissed in dwell 0: status %08h has error bits set", status));
    end
    if (reports.size() != 0 || counted[15:0] != 16'd0) begin
      fail($sformatf("all dismissed in dwell 0: %0d reports taken, CORE_REPORTS %08h, expected none",
                     reports.size(), counted));
    end
    if (passes[31:16] != 16'd0) begin
      fail($sformatf("all dismissed in dwell 0: %0d L5 passes with L5 off", passes[31:16]));
    end
    if (core_l1_epochs.size() != 1) begin
      fail($sformatf("all dismissed in dwell 0: the core replayed %0d L1 captures, expected one",
                     core_l1_epochs.size()));
    end
    $display("list: all dismissed in dwell 0, status %08h, passes %08h", status, passes);
  endtask

  // Register words
  function automatic logic [31:0] window_word(input int first, input int length);
    return {5'd0, 11'(length), 5'd0, 11'(first)};
  endfunction

  function automatic logic [31:0] test_word(input int accept, input int dismiss, input int l5_passes,
                                            input int shift_l1, input int shift_l5);
    return {5'd0, 3'(shift_l5), 1'b0, 3'(shift_l1), 4'(l5_passes), 8'(dismiss), 8'(accept)};
  endfunction

  function automatic logic [31:0] capture_word(input int words, input int delay, input int dwells);
    return {8'(dwells), 8'(delay), 6'd0, 10'(words)};
  endfunction

  function automatic logic [31:0] l5_word(input bit enable, input int adjust);
    return {15'd0, enable, 1'b0, 15'(adjust)};
  endfunction

  task automatic ring_send_train(input logic [47:0] frames [$]);
    foreach (frames[f]) begin
      for (int k = 0; k < 6; k++) begin
        @(posedge ring_clk);
        #1;
        ring_in = frames[f][8 * k +: 8];
        ring_in_valid = 1'b1;
      end
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
  endtask

  task automatic poll_pause();
    polling = 1'b0;
    wait (!poll_active);
  endtask

  task automatic poll_resume();
    poll_restart();
    polling = 1'b1;
  endtask

  function automatic void set_reset(input int domain, input logic value);
    case (domain)
      CORE: core_rst_n = value;
      L1: l1_rst_n = value;
      L5: l5_rst_n = value;
      default: ring_rst_n = value;
    endcase
  endfunction

  // Reset edges land at a random point of their own clock's cycle
  task automatic pulse_reset(input int domain, input real length);
    #(0.37 + real'($urandom_range(0, 997)) / 1000.0 * period(domain));
    set_reset(domain, 1'b0);
    #(length);
    set_reset(domain, 1'b1);
  endtask

  // Restart phase of each series, as a fraction of the period after the low half
  real phase_low [4] = '{1.0, 1.0, 1.0, 1.0};
  real phase_high [4] = '{0.0, 0.0, 0.0, 0.0};
  real phase_sum [4] = '{0.0, 0.0, 0.0, 0.0};
  real hold_low [4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real hold_high [4] = '{0.0, 0.0, 0.0, 0.0};

  task automatic stop_series(input int domain, input real from, input real last, input int count,
                             input real hold_share);
    real slot;
    real at;
    real hold;
    real gap;
    real phase;
    slot = (last - from) / count;
    for (int k = 0; k < count; k++) begin
      at = from + slot * (real'(k) + 0.4 * real'($urandom_range(0, 1000)) / 1000.0);
      if ($realtime < at) begin
        #(at - $realtime);
      end
      hold = slot * hold_share * real'($urandom_range(100, 1000)) / 1000.0;
      gap = random_gap(domain);
      phase = (gap - half_low(domain)) / period(domain);
      phase_low[domain] = phase < phase_low[domain] ? phase : phase_low[domain];
      phase_high[domain] = phase > phase_high[domain] ? phase : phase_high[domain];
      phase_sum[domain] += phase;
      hold_low[domain] = hold < hold_low[domain] ? hold : hold_low[domain];
      hold_high[domain] = hold > hold_high[domain] ? hold : hold_high[domain];
      stop_domain(domain, hold, gap);
    end
  endtask

  function automatic void restart_figures();
    string name;
    string spread;
    int worst;
    for (int d = 0; d < 4; d++) begin
      name = domain_name(d);
      spread = "";
      worst = 0;
      for (int e = 1; e <= 12; e++) begin
        if (resume_spread[d][e] > 0) begin
          spread = {spread, $sformatf(" %0dx%0d", resume_spread[d][e], e)};
          worst = e;
        end
      end
      $display("FIGURE restart_stops_%s %0d", name, stop_count[d]);
      $display("FIGURE restart_phase_min_%s %0.3f", name, phase_low[d]);
      $display("FIGURE restart_phase_max_%s %0.3f", name, phase_high[d]);
      $display("FIGURE resume_cycles_%s %0d", name, worst);
      $display("restart %s: phase mean %0.3f, held %0.0f to %0.0f ns, data taken after (restarts x cycles)%s", name,
               phase_sum[d] / real'(stop_count[d] > 0 ? stop_count[d] : 1), hold_low[d], hold_high[d], spread);
    end
  endfunction

  function automatic bit reported_near(input int from, input int phase, input int spread);
    for (int k = from; k < reports.size(); k++) begin
      if (int'(reports[k][30:20]) >= phase - spread && int'(reports[k][30:20]) <= phase + spread) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit has_epoch(input int epoch);
    foreach (l1_epochs[k]) begin
      if (l1_epochs[k] == epoch) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic finish_acquisition(input real limit);
    logic [31:0] status;
    wait_idle(limit, status);
    #(3000.0);
    poll_pause();
    poll_once();
  endtask

  // Restart: every functional clock stopped 50 times at random phases
  task automatic run_restart();
    logic [31:0] counted;
    logic [31:0] value;
    realtime t0;
    realtime boundary2;
    int cycles;
    int during;
    bit l5_all_flagged;
    int flagged_used;
    release_resets();
    configure(window_word(100, 64), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 3, 2), l5_word(1'b1, 0));
    start_acquisition();
    poll_interval = 3000.0;
    polling = 1'b1;
    wait_l1_sample(epoch_len + 200);
    t0 = $realtime;
    boundary2 = t0 + (2 * epoch_len - l1_index) * L1_PERIOD;

    // Core stops crowd around the replay of epoch 1 so that they meet reports
    fork
      begin
        stop_series(CORE, t0, boundary2 - 3000.0, 30, 0.3);
        stop_series(CORE, boundary2 - 1000.0, boundary2 + 12000.0, 20, 0.3);
      end
      stop_series(L1, boundary2 + 2000.0, boundary2 + 200000.0, 50, 0.25);
      stop_series(L5, t0, t0 + 400000.0, 50, 0.25);
      stop_series(RING, t0, t0 + 400000.0, 50, 0.3);
    join
    cycles = int'((last_restart - first_stop) / CORE_PERIOD);
    during = reports.size();
    $display("FIGURE restart_cycles %0d", cycles);
    $display("FIGURE resume_cycles %0d", worst_resume);
    restart_figures();
    if (cycles >= 50000) begin
      fail($sformatf("restart activity took %0d core cycles, limit 50000", cycles));
    end
    for (int d = 0; d < 4; d++) begin
      if (stop_count[d] != 50) begin
        fail($sformatf("%s stopped %0d times, expected 50", domain_name(d), stop_count[d]));
      end
    end

    finish_acquisition(2.0e6);
    reg_read(REG_CORE_REPORTS, counted);
    check_reports(0, counted, 1'b1);
    l5_all_flagged = core_l5_flagged_reads > 0 && core_l5_flagged_reads == core_l5_checks;
    foreach (reports[k]) begin
      if (reports[k][31] && l5_all_flagged) begin
        fail($sformatf("L5 report %08h although every L5 capture read was flagged", reports[k]));
      end
    end
    reg_read(REG_L1_MONITOR, value);
    if (value[23:16] != 8'(stop_count[L1])) begin
      fail($sformatf("L1_MONITOR counts %0d stops, expected %0d", value[23:16], stop_count[L1]));
    end
    reg_read(REG_L5_MONITOR, value);
    if (value[23:16] != 8'(stop_count[L5]) || value[24]) begin
      fail($sformatf("L5_MONITOR %08h, expected %0d stops and L5 running", value, stop_count[L5]));
    end
    reg_read(REG_CORE_CAPTURES, value);
    if (value[7:0] != 8'd2) begin
      fail($sformatf("core used %0d L1 captures, expected 2", value[7:0]));
    end
    if (l1_flagged_seen == 0) begin
      fail("no L1 capture was flagged, so the stops missed every capture");
    end
    flagged_used = 0;
    foreach (core_l1_epochs[d]) begin
      if (l1_epoch_flagged.exists(core_l1_epochs[d]) && l1_epoch_flagged[core_l1_epochs[d]]) begin
        flagged_used++;
      end
    end
    if (value[23:16] < flagged_used + (core_l5_flagged_reads > 0 ? 1 : 0)
        || value[23:16] > flagged_used + l5_flagged_seen) begin
      fail($sformatf("core counted %0d flagged captures, replayed %0d flagged L1 and read %0d flagged L5",
                     value[23:16], flagged_used, core_l5_flagged_reads));
    end
    if (during == 0) begin
      fail("no report was transferred during the restart activity");
    end
    $display("restart: %0d reports (%0d during the stops), L1 captures %0d (%0d flagged), L5 captures %0d (%0d flagged), worst acknowledge %0d cycles",
             reports.size(), during, l1_captures_seen, l1_flagged_seen, l5_captures_seen, l5_flagged_seen, worst_ack);
    $display("restart: replays checked, L1 %0d of %0d words, L5 %0d of %0d words", core_l1_checks, cap_words,
             core_l5_checks, l5_words);
  endtask

  // Backpressure: the queue fills while rpt_ready is low
  task automatic run_backpressure();
    logic [31:0] counted;
    logic [31:0] status;
    logic [31:0] passes;
    realtime start_at;
    int base;
    release_resets();
    configure(window_word(300, 64), 32'h0, test_word(12, -40, 0, 0, 0), capture_word(64, 0, 2), l5_word(1'b0, 0));
    rpt_ready = 1'b0;
    start_acquisition();
    polling = 1'b1;
    wait_l1_sample(2 * epoch_len + 300);
    reg_read(REG_CORE_REPORTS, counted);
    if (counted[31:16] == 0) begin
      fail("no accept was deferred while rpt_ready was low");
    end
    if (!rpt_valid) begin
      fail("no report offered while the queue is full");
    end
    if (reports.size() != 0) begin
      fail("a report was transferred with rpt_ready low");
    end
    wait_l1_sample(3 * epoch_len + 1000);
    ready_percent = 60;
    random_ready = 1'b1;
    finish_acquisition(2.0e6);
    random_ready = 1'b0;
    rpt_ready = 1'b1;
    #(2000.0);
    reg_read(REG_CORE_REPORTS, counted);
    check_reports(0, counted, 1'b0);
    if (reports.size() < 8) begin
      fail($sformatf("only %0d reports after the queue was full", reports.size()));
    end
    for (int k = 0; k < 8 && k < reports.size(); k++) begin
      if (reports[k][7:0] != 0) begin
        fail($sformatf("report %0d (%08h) should be one of the eight queued in dwell 0", k, reports[k]));
      end
    end
    $display("backpressure: %0d reports, %0d accepts deferred", reports.size(), counted[31:16]);

    // With ACCEPT_TH 1 and DISMISS_TH 0 every update decides its cell, unless
    // the accept is deferred. Accepts deferred in dwell 0 keep their phases
    // listed, and the L1 update of dwell 1 then decides them all, so that
    // dwell has no L5 candidate and runs no L5 pass.
    base = reports.size();
    dwell_epoch_base = l1_epochs.size();
    rpt_ready = 1'b0;
    configure(window_word(300, 64), 32'h0, test_word(1, 0, 11, 0, 0), capture_word(64, 0, 2), l5_word(1'b1, 0));
    start_acquisition();
    start_at = $realtime;
    poll_resume();
    #(5000.0);
    reg_read(REG_STATUS, status);
    while (status[15:8] == 8'd0 && $realtime < start_at + 1.0e6) begin
      reg_read(REG_STATUS, status);
    end
    ready_percent = 100;
    random_ready = 1'b1;
    if (!status[7] || status[25:16] == 0) begin
      fail($sformatf("status %08h after dwell 0, expected a list of the phases with deferred accepts", status));
    end
    finish_acquisition(2.0e6);
    random_ready = 1'b0;
    reg_read(REG_CORE_REPORTS, counted);
    check_reports(base, counted, 1'b1);
    reg_read(REG_CORE_PASSES, passes);
    if (passes[31:16] != 0) begin
      fail($sformatf("%0d L5 passes in a dwell whose L1 update decided every cell", passes[31:16]));
    end
    $display("backpressure: second acquisition %0d reports, %0d L1 passes", reports.size() - base, passes[15:0]);
  endtask

  // Returns when CORE_PASSES shows the given L1 pass count, read back to back
  task automatic wait_passes(input int count, output realtime seen);
    logic [31:0] value;
    wait_l1_sample(l1_index + 100);
    reg_read(REG_CORE_PASSES, value);
    while (value[15:0] < count && $realtime < 5.0e6) begin
      if (value[15:0] < count - 1) begin
        #(2000.0);
      end
      reg_read(REG_CORE_PASSES, value);
    end
    seen = $realtime;
  endtask

  // Ring: requests that meet, passing frames, monitors without core_clk
  task automatic run_ring();
    logic [47:0] frame;
    logic [47:0] train [$];
    logic [47:0] passing [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] unused [$];
    realtime end_of_epoch;
    realtime compaction_end;
    realtime abort_at;
    real middle;
    int length;
    int dwell_passes;
    release_resets();

    // Identity, reset values and unused addresses
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4B41_5101, "ID");
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_reg(REG_WINDOW, 32'hFFFF_FFFF, 32'h0400_0000, "WINDOW reset value");
    expect_reg(REG_DOPPLER, 32'hFFFF_FFFF, 32'h0, "DOPPLER reset value");
    expect_reg(REG_CODE, 32'hFFFF_FFFF, 32'h0000_03FF, "CODE reset value");
    expect_reg(REG_TEST, 32'hFFFF_FFFF, 32'h0224_E064, "TEST reset value");
    expect_reg(REG_CAPTURE, 32'hFFFF_FFFF, 32'h0800_0200, "CAPTURE reset value");
    expect_reg(REG_L5, 32'hFFFF_FFFF, 32'h0001_0000, "L5 reset value");
    expect_reg(REG_L1_CAPTURE, 32'h0000_03FF, 32'h0, "L1_CAPTURE with no capture since reset");
    expect_reg(REG_L5_CAPTURE, 32'h0000_03FF, 32'h0, "L5_CAPTURE with no capture since reset");
    unused = '{8'h09, 8'h0F, 8'h18, 8'h1F, 8'h29, 8'h80, 8'hFF};
    foreach (unused[k]) begin
      ring_write(unused[k], 32'hA5A5_5A5A);
      expect_reg(unused[k], 32'hFFFF_FFFF, 32'h0, "unused address");
    end

    // Frames for other nodes and responses pass unchanged
    passing = '{make_frame(2'd0, 6'h2A, REG_STATUS, 32'h1122_3344), make_frame(2'd1, 6'h2C, REG_DOPPLER, 32'h5566_7788),
                make_frame(2'd2, NODE, REG_DOPPLER, 32'h99AA_BBCC), make_frame(2'd3, NODE, REG_DOPPLER, 32'hDDEE_FF00),
                make_frame(2'd1, 6'h00, REG_WINDOW, 32'h0000_0001), make_frame(2'd0, 6'h3F, REG_ID, 32'h0)};
    foreach (passing[k]) begin
      ring_take();
      ring_send(passing[k], 2);
      ring_collect(frame);
      ring_give();
      if (frame !== passing[k]) begin
        fail($sformatf("passing frame %012h came back as %012h", passing[k], frame));
      end
    end
    expect_reg(REG_DOPPLER, 32'hFFFF_FFFF, 32'h0, "DOPPLER after frames for other nodes");

    // Idle cycles within a frame
    ring_take();
    ring_send(make_frame(2'd1, NODE, REG_DOPPLER, 32'h0000_1357), 3);
    ring_collect(frame);
    ring_send(make_frame(2'd0, NODE, REG_DOPPLER, 32'h0), 3);
    ring_collect(frame);
    ring_give();
    if (frame[47:16] !== 32'h0000_1357) begin
      fail($sformatf("DOPPLER written with gaps reads %08h", frame[47:16]));
    end

    // Frames without gaps are served in order
    train = '{make_frame(2'd1, NODE, REG_WINDOW, window_word(0, 512)), make_frame(2'd0, NODE, REG_WINDOW, 32'h0),
              make_frame(2'd1, NODE, REG_DOPPLER, 32'h0000_2468), make_frame(2'd0, NODE, REG_DOPPLER, 32'h0),
              make_frame(2'd0, NODE, REG_ID, 32'h0)};
    ring_take();
    ring_send_train(train);
    for (int k = 0; k < 5; k++) begin
      ring_collect(frame);
      case (k)
        1: if (frame[47:16] !== window_word(0, 512)) fail($sformatf("back-to-back read of WINDOW gave %08h", frame[47:16]));
        3: if (frame[47:16] !== 32'h0000_2468) fail($sformatf("back-to-back read of DOPPLER gave %08h", frame[47:16]));
        4: if (frame[47:16] !== 32'h4B41_5101) fail($sformatf("back-to-back read of ID gave %08h", frame[47:16]));
        default: ;
      endcase
    end
    ring_give();

    // Requests that meet while idle
    ring_write(REG_CONTROL, ABORT);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0040, "abort while idle");
    ring_write(REG_CONTROL, CLEAR);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0, "CLEAR");
    ring_write(REG_CONTROL, START | ABORT);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0040, "start and abort in one write while idle");
    ring_write(REG_CONTROL, CLEAR);

    // Requests that meet while busy. All 512 phases stay listed, so every
    // list dwell has the same length and timing. PSUM_SHIFT_L1 of 7 leaves
    // the partial sums so small that the noise scale saturates at 65,535.
    configure(window_word(0, 512), 32'h0, test_word(127, -128, 0, 7, 0), capture_word(64, 0, 8), l5_word(1'b0, 0));
    latch_configuration();
    train = '{make_frame(2'd1, NODE, REG_CONTROL, START), make_frame(2'd1, NODE, REG_DOPPLER, 32'h0000_1111)};
    ring_take();
    ring_send_train(train);
    ring_collect(frame);
    ring_collect(frame);
    ring_give();
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0011, "configuration write right after START");
    expect_reg(REG_DOPPLER, 32'hFFFF_FFFF, 32'h0, "DOPPLER after a dropped write");
    ring_write(REG_CONTROL, CLEAR);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0001, "CLEAR while busy");
    ring_write(REG_WINDOW, window_word(5, 32));
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0011, "configuration write while busy");
    expect_reg(REG_WINDOW, 32'hFFFF_FFFF, window_word(0, 512), "WINDOW after a dropped write");
    ring_write(REG_CONTROL, START);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0031, "start while busy");
    ring_write(REG_CONTROL, CLEAR);
    polling = 1'b1;

    // Time the compaction after dwell 1 from its last pass, then abort in the
    // middle of the compaction after dwell 2. Every dwell runs the same number
    // of L1 passes, which the bench reads after dwell 0 rather than derive from
    // the lane count.
    reg_read(REG_STATUS, status);
    while (status[15:8] == 8'd0 && $realtime < 5.0e6) begin
      #(2000.0);
      reg_read(REG_STATUS, status);
    end
    reg_read(REG_CORE_PASSES, value);
    dwell_passes = value[15:0];
    wait_passes(2 * dwell_passes, end_of_epoch);
    poll_pause();
    reg_read(REG_CORE_CYCLES, value);
    length = value[31:16];
    while (value[31:16] == length && $realtime < end_of_epoch + 80000.0) begin
      reg_read(REG_CORE_CYCLES, value);
    end
    compaction_end = $realtime;
    if (value[31:16] == length) begin
      fail("no compaction finished after dwell 1");
    end
    length = value[31:16];
    compaction_figure = length;
    middle = compaction_end - length * CORE_PERIOD / 2.0 - end_of_epoch;
    poll_resume();
    wait_passes(3 * dwell_passes, end_of_epoch);
    poll_pause();
    if ($realtime < end_of_epoch + middle - 7.0 * RING_PERIOD) begin
      #(end_of_epoch + middle - 7.0 * RING_PERIOD - $realtime);
    end
    ring_write(REG_CONTROL, ABORT);
    abort_at = $realtime;
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < abort_at + 10000.0) begin
      reg_read(REG_STATUS, status);
    end
    if (status[0]) begin
      fail("abort during compaction did not end the acquisition");
    end
    if (!status[2] || status[1]) begin
      fail($sformatf("status %08h after abort during compaction, expected ABORTED without DONE", status));
    end
    reg_read(REG_CORE_CYCLES, value);
    if (value[31:16] != 16'(length)) begin
      $display("ring: compaction counter after the abort %0d, dwell 1 took %0d", value[31:16], length);
    end
    reg_read(REG_CORE_PASSES, value);
    if (value[15:0] != 3 * dwell_passes) begin
      fail($sformatf("abort came after %0d L1 passes, not within the compaction after pass %0d",
                     value[15:0], 3 * dwell_passes));
    end
    poll_once();

    // STARTs right behind an ABORT meet the end of the acquisition and must
    // be dropped, so BUSY and ABORTED are never read together. A START that
    // lands after BUSY fell starts an acquisition, which is aborted again.
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    #(5000.0);
    train = '{make_frame(2'd1, NODE, REG_CONTROL, ABORT)};
    for (int k = 0; k < 12; k++) begin
      train.push_back(make_frame(2'd1, NODE, REG_CONTROL, START));
    end
    ring_take();
    ring_send_train(train);
    foreach (train[k]) begin
      ring_collect(frame);
    end
    ring_give();
    abort_at = $realtime;
    reg_read(REG_STATUS, status);
    while (status[0] && !status[2] && $realtime < abort_at + 10000.0) begin
      reg_read(REG_STATUS, status);
    end
    if (status[0] && status[2]) begin
      fail($sformatf("status %08h: BUSY stays set after an abort met by STARTs", status));
    end
    else if (status[0]) begin
      ring_write(REG_CONTROL, ABORT);
      wait_idle(50000.0, status);
    end
    if (!status[2] || status[1] || !status[5]) begin
      fail($sformatf("status %08h after an abort met by STARTs, expected ABORTED and START_DROPPED", status));
    end

    // Level monitors with core_clk stopped
    halt(CORE);
    l1_pattern_from = l1_index + 8;
    l5_pattern_from = l5_index + 8;
    #(2.1e6);
    expect_reg(REG_L1_MONITOR, 32'h00FF_FFFF, 32'd16368, "L1_MONITOR with core_clk stopped");
    expect_reg(REG_L5_MONITOR, 32'h01FF_FFFF, 32'd25575, "L5_MONITOR with core_clk stopped");
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS with core_clk stopped");
    resume(CORE, random_gap(CORE), 1'b1);
    $display("ring: compaction %0d cycles, abort %0.0f ns after the last pass of dwell 2", length, abort_at - end_of_epoch);

    abort_sweep_at_end();
    busy_in_first_frame();
    ring_reset_in_stop_sweep();
    ring_reset_near_end_sweep();
    start_before_link_up();
  endtask

  // An L1 reset inside a ring reset ends the acquisition, and core_clk is
  // stopped before the ring reset ends, so the core link comes up only when
  // core_clk runs again. A START in the first frame after the ring reset is
  // taken, and the earlier end must not show as the end of its acquisition.
  // STATUS must read BUSY alone while it runs and ABORTED alone after an ABORT.
  task automatic start_before_link_up();
    logic [47:0] frames [2];
    logic [47:0] replies [2];
    logic [31:0] status;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(0, 64), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, 255), l5_word(1'b0, 0));
    start_acquisition();
    #(20000.0);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0001, "STATUS before the ring and L1 resets");

    // Ring and L1 resets together, core_clk stopped inside the ring reset
    ring_take();
    ring_rst_n = 1'b0;
    l1_rst_n = 1'b0;
    #(RESET_MIN);
    l1_rst_n = 1'b1;
    #(5000.0);
    halt(CORE);
    #(1000.0);
    ring_rst_n = 1'b1;
    shadow_reset();

    // START in the first frame, STATUS in the second
    frames[0] = make_frame(2'd1, NODE, REG_CONTROL, START);
    frames[1] = make_frame(2'd0, NODE, REG_STATUS, 32'h0);
    while (ring_live < 2) begin
      @(negedge ring_clk);
    end
    foreach (frames[f]) begin
      for (int b = 0; b < 6; b++) begin
        ring_in = frames[f][8 * b +: 8];
        ring_in_valid = 1'b1;
        @(negedge ring_clk);
      end
    end
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    ring_collect(replies[0]);
    ring_collect(replies[1]);
    ring_give();
    if (replies[1][15:0] !== {REG_STATUS, 2'd2, NODE}) begin
      fail($sformatf("STATUS read behind the START after a ring reset came back as %012h", replies[1]));
    end
    else if (replies[1][22:16] != 7'h01) begin
      fail($sformatf("START in the first frame after a ring reset with core_clk stopped: STATUS in the second frame %08h, expected BUSY alone",
                     replies[1][47:16]));
    end
    #(5000.0);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0001, "STATUS after a START in the first frame, core_clk stopped");

    // Link up with core_clk running again
    resume(CORE, random_gap(CORE), 1'b1);
    repeat (40) @(posedge ring_clk);
    for (int k = 0; k < 8; k++) begin
      reg_read(REG_STATUS, status);
      if (status[6:0] != 7'h01) begin
        fail($sformatf("START in the first frame after a ring reset in which an L1 reset ended the acquisition: STATUS %08h in read %0d after the core_clk restart, expected BUSY alone",
                       status, k + 1));
        break;
      end
      #(5000.0);
    end
    ring_write(REG_CONTROL, ABORT);
    wait_idle(60000.0, status);
    if (status[6:0] != 7'h04) begin
      fail($sformatf("START in the first frame after a ring reset in which an L1 reset ended the acquisition: STATUS %08h after the ABORT, expected ABORTED alone",
                     status));
    end
    ring_write(REG_CONTROL, CLEAR);
    $display("ring: START in the first frame after ring and L1 resets, STATUS %08h in the second frame, %08h after the ABORT",
             replies[1][47:16], status);
  endtask

  // Sends a frame by hand once ring_clk has risen target times since a
  // reference. now counts those edges, and ring_send takes seven of them.
  task automatic ring_send_at(inout int now, input int target, input logic [47:0] frame);
    while (now < target) begin
      @(posedge ring_clk);
      now++;
    end
    ring_send(frame, 0);
    now += 7;
  endtask

  // One acquisition of one dwell and one L1 pass on 64-word captures, started
  // 500 samples ahead of a boundary. core_clk stops while the core only
  // waits. Returns at the l1_clk edge that takes the capture's last sample.
  task automatic short_acquisition();
    int epoch;
    epoch = l1_index / epoch_len + 1;
    if (l1_index > epoch * epoch_len - 700) begin
      epoch++;
    end
    halt(CORE);
    wait_l1_sample(epoch * epoch_len - 500);
    resume(CORE, random_gap(CORE), 1'b1);
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    #(2000.0);
    halt(CORE);
    wait_l1_sample((epoch + 1) * epoch_len - 100);
    resume(CORE, random_gap(CORE), 1'b1);
    wait_l1_sample((epoch + 1) * epoch_len);
  endtask

  // ABORT in steps of one ring cycle around the natural end of an acquisition.
  // Whether the ring node or the core decides, each ABORT must end as ABORTED
  // or as ABORT_DROPPED, never as a plain DONE. The first run finds the edge
  // at which STATUS first reads BUSY low, by back-to-back reads. l5_clk stays
  // stopped, which the L5-off acquisitions allow, to keep the sweep short.
  task automatic abort_sweep_at_end();
    logic [47:0] frame;
    logic [47:0] read_before;
    logic [47:0] read_after;
    logic [31:0] status;
    int now;
    int low;
    int at;
    int aborted;
    int dropped;
    string outcomes;
    configure(window_word(0, 16), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, 1), l5_word(1'b0, 0));
    halt(L5);
    short_acquisition();
    ring_take();
    now = 0;
    for (int f = 0; f < 60; f++) begin
      ring_send_at(now, now, make_frame(2'd0, NODE, REG_STATUS, 32'h0));
    end
    low = -1;
    for (int f = 0; f < 60; f++) begin
      ring_collect(frame);
      if (low < 0 && !frame[16]) begin
        low = 7 * f;
      end
    end
    ring_give();
    wait_idle(50000.0, status);
    if (low < 40) begin
      fail($sformatf("bench: a one-pass acquisition read BUSY low %0d ring cycles after its capture, expected 40 to 420",
                     low));
      resume(L5, random_gap(L5), 1'b1);
      return;
    end

    // A read samples STATUS four edges after its frame begins, and a write
    // acts eight edges after, so step j puts the ABORT j edges after the read
    // that first found BUSY low.
    aborted = 0;
    dropped = 0;
    outcomes = "";
    for (int j = -24; j <= 2; j++) begin
      short_acquisition();
      at = low - 4 + j;
      ring_take();
      now = 0;
      ring_send_at(now, at - 9, make_frame(2'd0, NODE, REG_STATUS, 32'h0));
      ring_send_at(now, at, make_frame(2'd1, NODE, REG_CONTROL, ABORT));
      ring_send_at(now, now, make_frame(2'd0, NODE, REG_STATUS, 32'h0));
      ring_collect(read_before);
      ring_collect(frame);
      ring_collect(read_after);
      ring_give();
      wait_idle(50000.0, status);
      if (status[2] == status[6]) begin
        fail($sformatf("ABORT %0d ring cycles from the end: status %08h, expected ABORTED or ABORT_DROPPED (STATUS %08h before, %08h after the ABORT)",
                       j, status, read_before[47:16], read_after[47:16]));
        outcomes = {outcomes, "x"};
      end
      else if (status[2]) begin
        aborted++;
        outcomes = {outcomes, "A"};
      end
      else begin
        dropped++;
        outcomes = {outcomes, "D"};
      end
      if (!read_before[16] && !status[6]) begin
        fail($sformatf("ABORT %0d ring cycles from the end, after STATUS read %08h: status %08h, expected ABORT_DROPPED",
                       j, read_before[47:16], status));
      end
    end
    if (aborted == 0 || dropped == 0) begin
      fail($sformatf("bench: ABORT sweep around the end gave %0d ABORTED and %0d ABORT_DROPPED, so it missed the end",
                     aborted, dropped));
    end
    ring_write(REG_CONTROL, CLEAR);
    resume(L5, random_gap(L5), 1'b1);
    $display("ring: BUSY read low %0d ring cycles after the capture, ABORT outcomes from -24 to +2: %s", low, outcomes);
  endtask

  // STATUS in the first frame after a ring reset in dwell 0, its header taken
  // at the third ring_clk edge after the release, and a second read right
  // behind it. BUSY must read set in both, with core_clk running and with it
  // stopped. The core copies in STATUS may still read 0 in the first frame.
  task automatic busy_in_first_frame();
    logic [47:0] frame;
    logic [47:0] reads [2];
    logic [31:0] status;
    string situation;
    int dwells;
    int origin;
    dwells = $urandom_range(3, 5);
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(0, 64), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, dwells), l5_word(1'b0, 0));
    halt(L5);
    start_in_epoch(origin);
    frame = make_frame(2'd0, NODE, REG_STATUS, 32'h0);
    for (int k = 0; k < 4; k++) begin
      situation = k < 3 ? "core_clk running" : "core_clk stopped";
      #(real'($urandom_range(2000, 6000)));
      if (k == 3) begin
        halt(CORE);
      end
      ring_take();
      pulse_reset(RING, RESET_MIN);
      shadow_reset();
      while (ring_live < 2) begin
        @(negedge ring_clk);
      end
      for (int f = 0; f < 2; f++) begin
        for (int b = 0; b < 6; b++) begin
          ring_in = frame[8 * b +: 8];
          ring_in_valid = 1'b1;
          @(negedge ring_clk);
        end
      end
      ring_in_valid = 1'b0;
      ring_in = 8'h00;
      ring_collect(reads[0]);
      ring_collect(reads[1]);
      ring_give();
      for (int f = 0; f < 2; f++) begin
        if (reads[f][15:0] !== {REG_STATUS, 2'd2, NODE}) begin
          fail($sformatf("STATUS read %0d after a ring reset in dwell 0 came back as %012h", f + 1, reads[f]));
        end
        else if (!reads[f][16]) begin
          fail($sformatf("STATUS in frame %0d after a ring reset in dwell 0, %s: reads %08h, expected BUSY",
                         f + 1, situation, reads[f][47:16]));
        end
      end
      if (k == 3) begin
        resume(CORE, random_gap(CORE), 1'b1);
      end
    end
    expect_reg(REG_STATUS, 32'h0000_FF7F, 32'h0000_0001, "STATUS after the ring resets in dwell 0");

    // Dwell d replays epoch origin + 2d + 1, and core_clk stops while the
    // core only waits for it.
    for (int d = 0; d < dwells; d++) begin
      idle_core_until((origin + 2 * d + 2) * epoch_len - 300);
      wait_l1_sample((origin + 2 * d + 2) * epoch_len + 600);
    end
    wait_end($realtime + 400000.0, status);
    if (status[6:0] != 7'h02 || status[15:8] != 8'(dwells)) begin
      fail($sformatf("status %08h after ring resets in dwell 0, expected DONE after %0d dwells", status, dwells));
    end
    ring_write(REG_CONTROL, CLEAR);
    resume(L5, random_gap(L5), 1'b1);
    $display("ring: STATUS in the first two frames after a ring reset with core_clk stopped read %08h and %08h, %0d dwells ended with %08h",
             reads[0][47:16], reads[1][47:16], dwells, status);
  endtask

  // core_clk stopped through its handshake around the natural end of a
  // one-pass acquisition, with a ring reset inside the stop. An acquisition
  // that STATUS shows in progress 30 ring cycles after the release must end
  // with DONE once core_clk runs again. The stop request is placed a given
  // number of core cycles after the l1_clk edge that takes the last sample,
  // and running tells whether that STATUS read found BUSY set.
  task automatic ring_reset_in_stop(input int cycle, output bit running);
    logic [31:0] status;
    logic [31:0] during;
    realtime stopped;
    real hold;
    configure(window_word(0, 16), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, 1), l5_word(1'b0, 0));
    latch_configuration();
    short_acquisition();
    repeat (cycle) @(posedge core_clk);
    halt(CORE);
    stopped = $realtime;
    hold = real'($urandom_range(4000, 12000));

    ring_take();
    #(real'($urandom_range(500, 1500)));
    pulse_reset(RING, RESET_MIN);
    shadow_reset();
    wait (ring_live >= 3);
    repeat (27) @(posedge ring_clk);
    ring_give();
    reg_read(REG_STATUS, during);
    if ($realtime < stopped + hold) begin
      #(stopped + hold - $realtime);
    end
    resume(CORE, random_gap(CORE), 1'b1);
    wait_idle(50000.0, status);
    running = during[0];
    if (running && status[6:0] != 7'h02) begin
      fail($sformatf("core_clk stop requested %0d core cycles after the last sample, ring reset inside it: STATUS %08h in the stop, %08h at the end, expected DONE",
                     cycle, during, status));
    end
    ring_write(REG_CONTROL, CLEAR);
  endtask

  // Steps of 12 core cycles find the end from a first guess, then every
  // cycle between the last stop that found the acquisition running and the
  // first that found it ended is tried. An end lost to the ring reset lies in
  // the last few cycles of the running ones.
  task automatic ring_reset_in_stop_sweep();
    bit running;
    bit first_running;
    int cycle;
    int low;
    int high;
    string outcomes;
    halt(L5);
    cycle = 860;
    ring_reset_in_stop(cycle, first_running);
    running = first_running;
    for (int k = 0; k < 12 && running == first_running; k++) begin
      cycle += first_running ? 12 : -12;
      ring_reset_in_stop(cycle, running);
    end
    if (running == first_running) begin
      fail($sformatf("bench: core_clk stops up to %0d core cycles after the last sample all found the acquisition %s",
                     cycle, running ? "running" : "ended"));
    end
    low = first_running ? cycle - 12 : cycle;
    high = first_running ? cycle : cycle + 12;
    outcomes = "";
    for (int c = low + 1; c < high; c++) begin
      ring_reset_in_stop(c, running);
      outcomes = {outcomes, running ? "R" : "-"};
    end
    resume(L5, random_gap(L5), 1'b1);
    $display("ring: core_clk stops with a ring reset inside, requested %0d to %0d core cycles after the last sample: %s",
             low + 1, high - 1, outcomes);
  endtask

  // Ring reset with core_clk running, asserted a given number of core cycles
  // after the l1_clk edge that takes the last sample of a one-pass
  // acquisition. STATUS is read in every frame from the first one after the
  // release, so that the link to the core comes up and two status copies
  // pass inside the reads. Once a read finds BUSY low, no later read may find
  // it set, and an acquisition read as ended may show DONE and no other
  // status bit. late tells whether the end came after the reset.
  localparam int END_READS = 12;

  task automatic ring_reset_near_end(input int cycle, output bit late);
    logic [47:0] frame;
    logic [47:0] reads [END_READS];
    logic [31:0] last;
    logic [31:0] status;
    string busy;
    bit fell;
    bit rose;
    configure(window_word(0, 16), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, 1), l5_word(1'b0, 0));
    latch_configuration();
    short_acquisition();
    fork
      ring_take();
      repeat (cycle) @(posedge core_clk);
    join
    #1;
    set_reset(RING, 1'b0);
    #(RESET_MIN);
    set_reset(RING, 1'b1);
    shadow_reset();

    // Header of the first frame at the third ring_clk edge after the release
    frame = make_frame(2'd0, NODE, REG_STATUS, 32'h0);
    while (ring_live < 2) begin
      @(negedge ring_clk);
    end
    for (int f = 0; f < END_READS; f++) begin
      for (int b = 0; b < 6; b++) begin
        ring_in = frame[8 * b +: 8];
        ring_in_valid = 1'b1;
        @(negedge ring_clk);
      end
    end
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    foreach (reads[f]) begin
      ring_collect(reads[f]);
    end
    ring_give();

    busy = "";
    fell = 1'b0;
    rose = 1'b0;
    foreach (reads[f]) begin
      if (reads[f][15:0] !== {REG_STATUS, 2'd2, NODE}) begin
        fail($sformatf("STATUS read %0d after a ring reset %0d core cycles after the last sample came back as %012h",
                       f + 1, cycle, reads[f]));
      end
      busy = {busy, reads[f][16] ? "1" : "0"};
      if (fell && reads[f][16]) begin
        rose = 1'b1;
      end
      if (!reads[f][16]) begin
        fell = 1'b1;
      end
    end
    last = reads[END_READS - 1][47:16];
    $display("ring: ring reset %0d core cycles after the last sample, BUSY in frames 1 to %0d %s, STATUS %08h at the last read",
             cycle, END_READS, busy, last);
    if (rose) begin
      fail($sformatf("ring reset %0d core cycles after the last sample: BUSY rises again after reading low, frames 1 to %0d read %s",
                     cycle, END_READS, busy));
    end
    if (!last[0] && last[6:2] != 5'h0) begin
      fail($sformatf("ring reset %0d core cycles after the last sample: STATUS %08h at the last read, expected DONE or no status bit",
                     cycle, last));
    end
    late = last[0] || last[1];

    // An acquisition still running at the last read must end with DONE
    wait_idle(50000.0, status);
    if (last[0] && status[6:0] != 7'h02) begin
      fail($sformatf("ring reset %0d core cycles after the last sample: status %08h at the end, expected DONE",
                     cycle, status));
    end
    ring_write(REG_CONTROL, CLEAR);
  endtask

  // Steps of 12 core cycles find the end as ring_reset_in_stop_sweep does,
  // then every cycle between the last reset that the end followed and the
  // first that it preceded is tried.
  task automatic ring_reset_near_end_sweep();
    bit late;
    bit first_late;
    int cycle;
    int low;
    int high;
    halt(L5);
    cycle = 880;
    ring_reset_near_end(cycle, first_late);
    late = first_late;
    for (int k = 0; k < 12 && late == first_late; k++) begin
      cycle += first_late ? 12 : -12;
      ring_reset_near_end(cycle, late);
    end
    if (late == first_late) begin
      fail($sformatf("bench: ring resets up to %0d core cycles after the last sample all came %s the end",
                     cycle, late ? "before" : "after"));
    end
    low = first_late ? cycle - 12 : cycle;
    high = first_late ? cycle : cycle + 12;
    for (int c = low + 1; c < high; c++) begin
      ring_reset_near_end(c, late);
    end
    resume(L5, random_gap(L5), 1'b1);
  endtask

  // L5 front end switched off and on
  task automatic run_l5off();
    logic [31:0] value;
    logic [31:0] status;
    int l5_before;
    int l1_before;
    int expected;
    int checks_before;
    int adjust [2] = '{0, 16};
    logic [31:0] passes;
    int origin;
    int boundary_sample;
    int first;
    int stop_sample;
    real interval;
    release_resets();
    configure(window_word(40, 32), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 2, 3), l5_word(1'b1, 0));
    start_acquisition();
    polling = 1'b1;

    // Off across boundary 1 while the L5 buffer is free
    #(5000.0);
    halt(L5);
    #(3000.0);
    expect_reg(REG_L5_MONITOR, 32'h0100_0000, 32'h0100_0000, "L5 stopped flag");
    wait_l1_sample(epoch_len + 500);
    resume(L5, random_gap(L5), 1'b1);
    #(3000.0);
    expect_reg(REG_L5_MONITOR, 32'h01FF_0000, 32'h0001_0000, "L5_MONITOR after one stop");

    // Off in the middle of the next capture, which must be flagged
    wait_l1_sample(2 * epoch_len + 800);
    stop_domain(L5, 20000.0, random_gap(L5));

    // Off while a list dwell needs its L5 capture, so its evidence is skipped.
    // The stop follows the design's own progress: after the next L5 pass the
    // buffer is free, the following boundary starts a capture, and the clock
    // stays off until the dwell after that has run its L1 passes.
    reg_read(REG_CORE_PASSES, value);
    l5_before = value[31:16];
    while (value[31:16] == l5_before && $realtime < 2.0e6) begin
      #(5000.0);
      reg_read(REG_CORE_PASSES, value);
    end
    wait_l1_sample((l1_index / epoch_len + 1) * epoch_len + 300);
    reg_read(REG_CORE_PASSES, value);
    l1_before = value[15:0];
    halt(L5);
    reg_read(REG_STATUS, status);
    while (value[15:0] == l1_before && status[0]) begin
      #(5000.0);
      reg_read(REG_CORE_PASSES, value);
      reg_read(REG_STATUS, status);
    end
    #(30000.0);
    resume(L5, random_gap(L5), 1'b1);
    finish_acquisition(2.0e6);

    expected = -1;
    foreach (boundaries[k]) begin
      if (boundaries[k].epoch == 2) begin
        expected = boundaries[k].first;
      end
    end
    if (l5_starts.size() == 0) begin
      fail("no L5 capture after the L5 stops");
    end
    else if (l5_starts[0] != expected) begin
      fail($sformatf("first L5 capture after the stop starts at sample %0d, boundary 2 gives %0d", l5_starts[0], expected));
    end
    if (l5_flagged_seen == 0) begin
      fail("no L5 capture was flagged after a stop in its middle");
    end
    reg_read(REG_CORE_CAPTURES, value);
    if (value[31:24] == 0) begin
      fail("no L5 evidence was skipped while the L5 front end was off");
    end
    expect_reg(REG_L5_MONITOR, 32'h01FF_0000, 32'h0003_0000, "L5_MONITOR after three stops");
    $display("l5off: L5 captures from %p, %0d flagged, core captures %08h", l5_starts, l5_flagged_seen, value);

    // Phases 2045 and 0 put L5 lanes beyond both ends of the 20,460 L5 phases,
    // below 0 with L5_PHASE_ADJ 0 and above 20,459 with 16. With L5_START_DELAY
    // 200 the L5 capture of dwell 0's boundary completes after dwell 0's L1 pass.
    foreach (adjust[k]) begin
      checks_before = core_l5_checks;
      configure(window_word(2045, 2), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 200, 2),
                l5_word(1'b1, adjust[k]));
      start_acquisition();
      poll_resume();
      finish_acquisition(1.0e6);
      expect_reg(REG_STATUS, 32'h0000_00FF, 32'h0000_0082, "status after an acquisition of phases 2045 and 0");
      expect_reg(REG_CORE_PASSES, 32'hFFFF_FFFF, 32'h0001_0002, "passes over phases 2045 and 0");
      if (core_l5_checks == checks_before) begin
        fail($sformatf("no L5 capture was replayed with L5_PHASE_ADJ %0d", adjust[k]));
      end
    end

    // Off between the boundary sample and the first sample of the capture
    // that dwell 1 replays. The start waits for the restart, so the capture
    // must be flagged, replayed whole and counted as flagged by the core.
    configure(window_word(40, 25), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 200, 2),
              l5_word(1'b1, 0));
    start_acquisition();
    poll_resume();
    origin = l1_index / epoch_len;
    idle_core_until((origin + 2) * epoch_len - 300);
    wait_l1_sample((origin + 2) * epoch_len + 400);
    halt(CORE);
    wait_boundary_seen(origin + 3, boundary_sample);
    while (l5_index < boundary_sample + 60) begin
      @(posedge l5_clk);
    end
    stop_domain(L5, 10000.0, random_gap(L5));
    stop_sample = l5_stop_marks[$];
    wait_l1_sample((origin + 4) * epoch_len - 300);
    resume(CORE, random_gap(CORE), 1'b1);
    finish_acquisition(1.0e6);
    first = capture_of_boundary(origin + 3);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (first < 0) begin
      fail($sformatf("bench: no L5 capture of boundary %0d to stop before its first sample", origin + 3));
    end
    else begin
      if (!l5_start_flagged.exists(first) || !l5_start_flagged[first]) begin
        fail($sformatf("L5 capture from sample %0d not flagged, although l5_clk stopped after its boundary sample %0d",
                       first, boundary_sample));
      end
      if (!l5_replay_epoch.exists(first) || passes[31:16] != 1 || value[23:16] != 8'd1) begin
        fail($sformatf("L5 capture of boundary %0d stopped before its first sample: %0d L5 passes, %0d flagged captures read, expected one of each",
                       origin + 3, passes[31:16], value[23:16]));
      end
    end
    $display("l5off: l5_clk stopped at sample %0d, after boundary sample %0d, capture from %0d flag %0d, core captures %08h, passes %08h",
             stop_sample, boundary_sample, first, first >= 0 && l5_start_flagged.exists(first) && l5_start_flagged[first],
             value, passes);

    // Off across four boundaries while core_clk is stopped ahead of dwell 1,
    // so that the only L5 capture there when the core returns is from
    // boundary E+4 of the dwell's L1 epoch E. Its lag is 4, not 0, so the
    // dwell must skip its L5 evidence and run no L5 pass. The poller slows
    // down while the core is stopped, because the stop lasts six epochs.
    interval = poll_interval;
    configure(window_word(40, 25), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 2, 2), l5_word(1'b1, 0));
    start_acquisition();
    poll_resume();
    origin = l1_index / epoch_len;
    idle_core_until((origin + 2) * epoch_len - 300);
    wait_l1_sample((origin + 2) * epoch_len + 400);
    halt(CORE);
    poll_interval = 5.0 * interval;
    wait_l1_sample((origin + 3) * epoch_len - 400);
    halt(L5);
    wait_l1_sample((origin + 6) * epoch_len + 400);
    resume(L5, random_gap(L5), 1'b1);
    wait_l1_sample((origin + 8) * epoch_len + 400);
    poll_interval = interval;
    resume(CORE, random_gap(CORE), 1'b1);
    finish_acquisition(1.0e6);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (capture_of_boundary(origin + 7) < 0 || core_l1_epochs.size() == 0 || core_l1_epochs[$] != origin + 3) begin
      fail($sformatf("bench: dwell 1 did not meet an L5 capture four epochs newer than its L1 capture (epoch %0d)",
                     origin + 3));
    end
    if (passes[31:16] != 0 || value[31:24] != 8'd1) begin
      fail($sformatf("dwell of L1 epoch %0d with only the L5 capture of boundary %0d waiting: %0d L5 passes and %0d skips, expected none and one",
                     origin + 3, origin + 7, passes[31:16], value[31:24]));
    end
    $display("l5off: dwell of L1 epoch %0d beside the L5 capture of boundary %0d, core captures %08h, passes %08h",
             origin + 3, origin + 7, value, passes);

    l5_wait_with_l1_stopped();
    l5_capture_before_l1();
  endtask

  // Fault E6 of the design review. l5_clk is off across boundaries E and E+1
  // of the last dwell's L1 epoch E and back on before that dwell ends its L1
  // passes, so no capture can pair with it. l1_clk then stops before step
  // E+2. The dwell may wait 256N + 2,048 core cycles after it takes its L1
  // capture, and 20 us more cover the compaction and the status copy, so BUSY
  // must fall by then without waiting for l1_clk.
  task automatic l5_wait_with_l1_stopped();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    logic [31:0] replayed;
    logic [31:0] state;
    int origin;
    int epoch;
    realtime stopped_at;
    realtime deadline;
    configure(window_word(0, 72), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 40, 2), l5_word(1'b1, 0));
    origin = l1_index / epoch_len;
    if (l1_index > (origin + 1) * epoch_len - 500) begin
      wait_l1_sample((origin + 1) * epoch_len + 100);
    end
    start_acquisition();
    poll_resume();
    origin = l1_index / epoch_len;
    epoch = origin + 3;
    idle_core_until((origin + 2) * epoch_len - 300);

    // Dwell 0 gives back the L5 capture of its boundary, and the boundary
    // after it finds the buffer in use, so nothing is captured before the stop.
    wait_l1_sample((origin + 2) * epoch_len + 1200);
    halt(CORE);
    wait_l1_sample(epoch * epoch_len - 200);
    halt(L5);
    wait_l1_sample((epoch + 1) * epoch_len - 300);
    resume(CORE, random_gap(CORE), 1'b1);
    wait_l1_sample((epoch + 1) * epoch_len);
    deadline = $realtime + (256.0 * cap_words + 2048.0) * CORE_PERIOD + 20000.0;
    wait_l1_sample((epoch + 1) * epoch_len + 80);
    resume(L5, random_gap(L5), 1'b1);
    poll_pause();
    halt(L1);
    stopped_at = $realtime;
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < deadline) begin
      #(2000.0);
      reg_read(REG_STATUS, status);
    end
    reg_read(REG_CORE_L1_READ, replayed);
    reg_read(REG_CORE_STATE, state);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (replayed[31:16] != 16'(epoch)) begin
      fail($sformatf("bench: the last L1 pass read epoch %0d, expected %0d", replayed[31:16], epoch));
    end
    if (status[0]) begin
      fail($sformatf("BUSY still high %0.0f ns after l1_clk stopped, past the L5 wait limit, with no L5 capture of boundaries %0d and %0d for the dwell of L1 epoch %0d (status %08h, sequencer state %0d, core captures %08h, passes %08h)",
                     $realtime - stopped_at, epoch, epoch + 1, epoch, status, state[7:4], value, passes));
      ring_write(REG_CONTROL, ABORT);
      wait_idle(50000.0, state);
    end
    else if (status[3:1] != 3'b001 || passes[31:16] != 0 || value[31:24] != 8'd1) begin
      fail($sformatf("dwell of L1 epoch %0d without an L5 capture, l1_clk stopped: status %08h, %0d L5 passes and %0d skips, expected DONE, none and one",
                     epoch, status, passes[31:16], value[31:24]));
    end
    $display("l5off: l1_clk stopped in epoch %0d, status %08h %0.0f ns later, core captures %08h, passes %08h",
             epoch + 1, status, $realtime - stopped_at, value, passes);
    resume(L1, random_gap(L1), 1'b1);
    ring_write(REG_CONTROL, CLEAR);
  endtask

  // Fault D7 of the design review. l1_clk stops between the last sample of
  // epoch E, which list dwell 1 takes, and the first sample of E+1, until
  // dwell 1 has run its L5 pass, so both buffers are free at boundary E+1 and
  // dwell 2 takes L1 epoch E+1. A second stop late in epoch E+1 lets the L5
  // capture of boundary E+1 complete while dwell 2 still waits for its L1
  // capture. Dwell 2 must replay that L5 capture at lag 0.
  task automatic l5_capture_before_l1();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    int origin;
    int epoch;
    int first;
    realtime deadline;
    configure(window_word(40, 24), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 2, 3), l5_word(1'b1, 0));
    start_in_epoch(origin);
    poll_resume();
    epoch = origin + 3;
    idle_core_until((origin + 2) * epoch_len - 300);

    // The stop request goes up in the last word of epoch E, which holds 16
    // samples, so the acknowledge rises after its last sample. l1_clk keeps
    // running under the acknowledge, because the domain writes that word and
    // completes the capture one edge later.
    wait_l1_sample((epoch + 1) * epoch_len - 12);
    #1;
    stop_req[L1] = 1'b1;
    for (int k = 0; k < ack_limit(L1) + 4 && !stop_l1_ack; k++) begin
      @(negedge l1_clk);
    end
    l1_stop_marks.push_back(l1_index);
    if (l1_stop_marks[$] != (epoch + 1) * epoch_len) begin
      fail($sformatf("bench: l1_clk stopped after sample %0d, not after the last sample %0d of epoch %0d",
                     l1_stop_marks[$] - 1, (epoch + 1) * epoch_len - 1, epoch));
    end
    deadline = $realtime + 100000.0;
    reg_read(REG_STATUS, status);
    while (status[15:8] < 2 && $realtime < deadline) begin
      #(2000.0);
      reg_read(REG_STATUS, status);
    end
    reg_read(REG_CORE_PASSES, passes);
    if (status[15:8] != 2 || passes[31:16] != 1) begin
      fail($sformatf("bench: dwell 1 did not end with its L5 pass while l1_clk was stopped, status %08h, passes %08h",
                     status, passes));
    end
    @(posedge l1_clk);
    #1;
    stop_req[L1] = 1'b0;
    while (stop_l1_ack) begin
      @(negedge l1_clk);
    end
    idle_core_until((epoch + 2) * epoch_len - 250);
    wait_l1_sample((epoch + 2) * epoch_len - 200);
    stop_domain(L1, 30000.0, random_gap(L1));
    finish_acquisition(1.0e6);

    first = capture_of_boundary(epoch + 1);
    reg_read(REG_STATUS, status);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (core_l1_epochs.size() == 0 || core_l1_epochs[$] != epoch + 1) begin
      fail($sformatf("bench: dwell 2 did not replay L1 epoch %0d", epoch + 1));
    end
    if (first < 0) begin
      fail($sformatf("L5 capture of boundary %0d missing, although both buffers were free at that boundary",
                     epoch + 1));
    end
    else if (!l5_replay_epoch.exists(first) || l5_replay_epoch[first] != epoch + 1 || passes[31:16] != 2
             || value[31:24] != 0) begin
      fail($sformatf("L5 capture of boundary %0d completed before dwell 2 took L1 epoch %0d and was not replayed by it: status %08h, core captures %08h, passes %08h",
                     epoch + 1, epoch + 1, status, value, passes));
    end
    $display("l5off: l1_clk stopped after epoch %0d, L5 capture of boundary %0d from sample %0d, core captures %08h, passes %08h",
             epoch, epoch + 1, first, value, passes);
    ring_write(REG_CONTROL, CLEAR);
  endtask

  // Lag 1 below 512 words. With 64-word captures, 11 L5 passes and
  // L5_START_DELAY 200, the L5 passes of list dwell 1 still hold the buffer
  // at the boundary of dwell 2's L1 epoch, so the next L5 capture lags that
  // epoch by one. The poller fails any pair that is not of lag 0.
  task automatic run_short_pairing();
    logic [31:0] value;
    logic [31:0] passes;
    int checks_before;
    int origin;
    string replayed;
    string captured;
    realtime started;
    release_resets();
    started = $realtime;
    poll_interval = 4000.0;
    checks_before = l5_pair_checks;
    configure(window_word(100, 25), 32'h0, test_word(127, -128, 11, 0, 0), capture_word(64, 200, 3),
              l5_word(1'b1, 0));
    start_acquisition();
    poll_resume();
    origin = l1_index / epoch_len;
    idle_core_until((origin + 2) * epoch_len - 300);
    finish_acquisition(1.5e6);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (l5_pair_checks == checks_before || capture_of_boundary(origin + 3) < 0 || capture_of_boundary(origin + 6) < 0) begin
      fail($sformatf("bench: %0d pairs seen, L5 captures of boundaries %0d and %0d: %0d and %0d; the run needs dwell 1 paired and a capture one epoch after dwell 2's",
                     l5_pair_checks - checks_before, origin + 3, origin + 6, capture_of_boundary(origin + 3),
                     capture_of_boundary(origin + 6)));
    end
    foreach (core_l1_epochs[k]) begin
      replayed = {replayed, $sformatf(" %0d", core_l1_epochs[k])};
    end
    foreach (l5_starts[k]) begin
      captured = {captured, $sformatf(" %0d", boundary_of(l5_starts[k]))};
    end
    $display("evidence: 64-word pairing in %0.0f us, L1 epochs%s replayed, L5 captures of boundaries%s, core captures %08h, passes %08h",
             ($realtime - started) / 1000.0, replayed, captured, value, passes);
  endtask

  // A 20 us stop of l5_clk while list dwell 2 (L1 epoch E) waits for the L5
  // capture of boundary E+1. On 512-word captures, eleven L5 passes of dwell 1
  // hold the buffer at boundary E, so the dwells run one boundary behind. Dwell
  // 2 skips, and its flagged capture of E+1 completes after the dwell, at lag
  // 1, so it must be given back then. The buffer is still busy at E+2, and
  // dwell 3 (L1 epoch E+2) must pair the capture of E+3 and run its L5 passes.
  task automatic l5_stop_in_late_wait();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    logic [31:0] waiting;
    int origin;
    int epoch;
    int first;
    realtime started;
    release_resets();
    started = $realtime;
    poll_interval = 20000.0;
    configure(window_word(300, 200), 32'h0, test_word(127, -128, 11, 0, 0), capture_word(512, 2, 4),
              l5_word(1'b1, 0));
    start_in_epoch(origin);
    poll_resume();
    epoch = origin + 5;

    // Idle core until the captures of dwells 0 and 1
    idle_core_until((origin + 2) * epoch_len - 300);
    wait_l1_sample((origin + 2) * epoch_len + 6000);
    idle_core_until((origin + 4) * epoch_len - 300);

    // Idle again once dwell 1 has run its L5 passes
    wait_l1_sample((origin + 5) * epoch_len + 3000);
    reg_read(REG_CORE_PASSES, passes);
    while (passes[31:16] < 11 && l1_index < (origin + 6) * epoch_len - 2000) begin
      #(5000.0);
      reg_read(REG_CORE_PASSES, passes);
    end
    idle_core_until((origin + 6) * epoch_len - 300);

    // Stop in dwell 2's wait, after its L1 passes
    wait_l1_sample((epoch + 1) * epoch_len + 5000);
    reg_read(REG_CORE_PASSES, waiting);
    reg_read(REG_CORE_CAPTURES, value);
    if (waiting != {16'd11, 16'd27} || value[31:24] != 0) begin
      fail($sformatf("bench: dwell 1 did not run its L5 passes, or dwell 2 is not waiting after its L1 passes (passes %08h, core captures %08h)",
                     waiting, value));
    end
    stop_domain(L5, 20000.0, random_gap(L5));
    finish_acquisition(5.0e6);

    reg_read(REG_STATUS, status);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    first = capture_of_boundary(epoch + 1);
    if (capture_of_boundary(epoch) >= 0 || first < 0 || !l5_start_flagged.exists(first) || !l5_start_flagged[first]) begin
      fail($sformatf("bench: the L5 captures do not lag dwell 2's L1 epoch %0d by one, or the stop missed the capture of boundary %0d",
                     epoch, epoch + 1));
    end
    if (value[31:24] != 1 || passes[31:16] != 22 || status[3:1] != 3'b001) begin
      fail($sformatf("l5_clk stopped in the L5 wait of the dwell of L1 epoch %0d: %0d skips and %0d L5 passes, status %08h, expected one skip, 22 passes and DONE",
                     epoch, value[31:24], passes[31:16], status));
    end
    first = capture_of_boundary(epoch + 3);
    if (first < 0 || !l5_replay_epoch.exists(first) || l5_replay_epoch[first] != epoch + 2) begin
      fail($sformatf("dwell of L1 epoch %0d did not replay the L5 capture of boundary %0d", epoch + 2, epoch + 3));
    end
    $display("evidence: l5_clk stopped in the L5 wait of L1 epoch %0d, %0.0f us, core captures %08h, passes %08h",
             epoch, ($realtime - started) / 1000.0, value, passes);
  endtask

  // Waits until the L5 side sees the boundary of an epoch, and gives the sample
  // index taken at that edge
  task automatic wait_boundary_seen(input int epoch, output int sample);
    realtime deadline;
    deadline = $realtime + 4.0 * epoch_len * L1_PERIOD;
    sample = -1;
    while (sample < 0 && $realtime < deadline) begin
      @(posedge l5_clk);
      #2;
      foreach (boundaries[k]) begin
        if (boundaries[k].epoch == epoch && boundaries[k].first >= 0) begin
          sample = boundaries[k].first - start_delay;
        end
      end
    end
    if (sample < 0) begin
      fail($sformatf("bench: the L5 side never saw boundary %0d", epoch));
    end
  endtask

  function automatic int capture_of_boundary(input int epoch);
    int first;
    first = -1;
    foreach (l5_starts[k]) begin
      if (boundary_of(l5_starts[k]) == epoch) begin
        first = l5_starts[k];
      end
    end
    return first;
  endfunction

  // Starts an acquisition away from the end of an epoch, so that its first
  // capture is that of the next epoch, and gives the epoch of the START
  task automatic start_in_epoch(output int origin);
    if (l1_index % epoch_len > epoch_len - 200) begin
      wait_l1_sample((l1_index / epoch_len + 1) * epoch_len + 50);
    end
    start_acquisition();
    origin = l1_index / epoch_len;
  endtask

  // Waits until BUSY reads low or the time is past deadline
  task automatic wait_end(input realtime deadline, output logic [31:0] status);
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < deadline) begin
      #(2000.0);
      reg_read(REG_STATUS, status);
    end
  endtask

  // Waits until the core's own copy of its state shows it busy
  task automatic wait_core_busy(input string situation);
    logic [31:0] state;
    realtime deadline;
    deadline = $realtime + 10000.0;
    reg_read(REG_CORE_STATE, state);
    while (!state[0] && $realtime < deadline) begin
      reg_read(REG_CORE_STATE, state);
    end
    if (!state[0]) begin
      fail($sformatf("bench: %s: the core did not take the START within 10 us", situation));
    end
  endtask

  // Time of the l1_clk edge that will take sample index, with l1_clk running
  task automatic l1_edge_time(input int index, output realtime at);
    @(negedge l1_clk);
    at = $realtime + 30.547 + real'(index - l1_index) * L1_PERIOD;
  endtask

  // Writes START so that the ring takes its last byte at the first ring_clk
  // edge from at - 20 ns on, and gives the time of that edge
  task automatic start_at(input realtime at, output realtime taken);
    logic [47:0] frame;
    latch_configuration();
    ring_take();
    @(posedge ring_clk);
    while ($realtime + 7.0 * RING_PERIOD < at - 20.0) begin
      @(posedge ring_clk);
    end
    taken = $realtime + 7.0 * RING_PERIOD;
    ring_send(make_frame(2'd1, NODE, REG_CONTROL, START), 0);
    ring_collect(frame);
    ring_give();
    if (frame !== make_frame(2'd3, NODE, REG_CONTROL, START)) begin
      fail($sformatf("write of START came back as frame %012h", frame));
    end
  endtask

  // An acquisition ends and the next START is written inside one stop of a
  // capture clock. For l1_clk the stop follows the count of dwell 0's capture,
  // for l5_clk it falls in the middle of an L5 capture. The new acquisition
  // must take the first capture after the restart, run its two dwells (with
  // L5 passes in dwell 1) and end.
  task automatic end_and_start_in_stop(input int domain);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    logic [31:0] count_before;
    string situation;
    realtime stopped_at;
    int origin;
    int dwell_base;
    int boundary;
    bit l5_on;
    situation = {"end and START inside one ", domain_name(domain), "_clk stop"};
    l5_on = domain == L5;
    configure(window_word(300, 25), 32'h0, test_word(127, -128, l5_on ? 4 : 0, 0, 0), capture_word(64, 0, 1),
              l5_word(l5_on, 0));
    start_in_epoch(origin);
    poll_resume();
    halt(CORE);
    if (domain == L1) begin
      wait_l1_sample((origin + 2) * epoch_len - 300);
      resume(CORE, random_gap(CORE), 1'b1);
      poll_pause();
      reg_read(REG_L1_CAPTURE, count_before);
      reg_read(REG_L1_CAPTURE, value);
      while (value[7:0] == count_before[7:0] && l1_index < (origin + 2) * epoch_len + 300) begin
        reg_read(REG_L1_CAPTURE, value);
      end
      if (value[7:0] == count_before[7:0]) begin
        fail($sformatf("bench: %s: L1_CAPTURE did not count the capture of epoch %0d", situation, origin + 1));
      end
      halt(L1);
      stopped_at = $realtime;
    end
    else begin
      wait_l1_sample((origin + 1) * epoch_len + epoch_len / 2);
      boundary = -1;
      foreach (boundaries[k]) begin
        if (boundaries[k].epoch == origin + 1 && boundaries[k].first >= 0) begin
          boundary = boundaries[k].first;
        end
      end
      if (boundary < 0 || boundary > l5_index || boundary + l5_len < l5_index + 100) begin
        fail($sformatf("bench: %s: no L5 capture of boundary %0d in progress", situation, origin + 1));
      end
      halt(L5);
      stopped_at = $realtime;
      wait_l1_sample((origin + 2) * epoch_len - 300);
      resume(CORE, random_gap(CORE), 1'b1);
      poll_pause();
    end

    // End during the stop, then the next START
    wait_end(stopped_at + 90000.0, status);
    if (status[1:0] != 2'b10) begin
      fail($sformatf("bench: %s: the one-dwell acquisition did not end during the stop, status %08h", situation,
                     status));
    end
    dwell_base = core_l1_epochs.size();
    reg_write(REG_CAPTURE, capture_word(64, 0, 2));
    start_acquisition();
    wait_core_busy(situation);
    halt(CORE);
    if ($realtime < stopped_at + 100000.0) begin
      #(stopped_at + 100000.0 - $realtime);
    end
    resume(domain, random_gap(domain), 1'b1);
    poll_resume();

    // Dwell 0 takes the next L1 capture, and dwell 1 the one two epochs on
    origin = l1_index / epoch_len;
    wait_l1_sample((origin + 2) * epoch_len - 300);
    resume(CORE, random_gap(CORE), 1'b1);
    wait_l1_sample((origin + 2) * epoch_len + 500);
    idle_core_until((origin + 4) * epoch_len - 300);
    wait_end($realtime + 1.5 * epoch_len * L1_PERIOD, status);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (status[0]) begin
      fail($sformatf("%s: BUSY still high %0d epochs after the restart (status %08h, core captures %08h, passes %08h), the first capture after the restart must belong to the new acquisition, which runs its dwells and ends",
                     situation, l1_index / epoch_len - origin, status, value, passes));
      ring_write(REG_CONTROL, ABORT);
      wait_idle(50000.0, status);
    end
    else begin
      if (status[6:0] != 7'b000_0010 || status[15:8] != 8'd2) begin
        fail($sformatf("%s: status %08h, expected DONE alone after 2 dwells", situation, status));
      end
      if (core_l1_epochs.size() <= dwell_base || core_l1_epochs[dwell_base] != origin + 1) begin
        fail($sformatf("%s: dwell 0 did not replay epoch %0d, the first capture after the restart", situation,
                       origin + 1));
      end
      if (l5_on && passes[31:16] == 0) begin
        fail($sformatf("%s: dwell 1 ran no L5 pass (core captures %08h, passes %08h)", situation, value, passes));
      end
    end
    poll_pause();
    poll_once();
    ring_write(REG_CONTROL, CLEAR);
    $display("stale: %s, status %08h, core captures %08h, passes %08h", situation, status, value, passes);
  endtask

  // An acquisition that ends while the L1 domain writes a capture, then a
  // START just before that capture's last sample. Dwell 1 of two runs eleven
  // L5 passes after it gives back u_l1_buf, so the capture of the epoch after
  // next is in progress at the end. The START is written so that the ring
  // takes its last byte ahead ns before the capture's last sample, or, with
  // core_stopped, while core_clk is stopped, and core_clk restarts ahead ns
  // before that sample. Dwell 0 must replay an epoch that began after the START.
  // The arming meets the last word of the capture when the last byte is taken
  // 160 to 240 ns ahead or core_clk restarts 150 to 200 ns ahead, so the runs
  // use the middle of each span.
  task automatic start_at_capture_end(input bit core_stopped, input real ahead);
    logic [31:0] status;
    logic [31:0] value;
    realtime last_at;
    realtime taken;
    int origin;
    int epoch;
    int dwell_base;
    string situation;
    if (core_stopped) begin
      situation = $sformatf("START with core_clk stopped until %0.0f ns before the last sample of a capture of the previous arming",
                            ahead);
    end
    else begin
      situation = $sformatf("START %0.0f ns before the last sample of a capture of the previous arming", ahead);
    end
    configure(window_word(300, 25), 32'h0, test_word(127, -128, 11, 0, 0), capture_word(64, 0, 2), l5_word(1'b1, 0));
    start_in_epoch(origin);
    poll_resume();
    idle_core_until((origin + 2) * epoch_len - 300);
    wait_l1_sample((origin + 2) * epoch_len + 500);
    idle_core_until((origin + 4) * epoch_len - 300);
    wait_end($realtime + 3.0 * epoch_len * L1_PERIOD, status);
    epoch = l1_index / epoch_len;
    if (status[0] || core_l1_epochs.size() == 0 || core_l1_epochs[$] != epoch - 2) begin
      fail($sformatf("bench: %s: no L1 capture in progress at the end (status %08h, epoch %0d)", situation, status,
                     epoch));
      ring_write(REG_CONTROL, ABORT);
      wait_idle(50000.0, status);
      return;
    end
    l1_edge_time((epoch + 1) * epoch_len - 1, last_at);
    dwell_base = core_l1_epochs.size();
    reg_write(REG_CAPTURE, capture_word(64, 0, 1));
    halt(CORE);
    if (!core_stopped) begin
      wait_l1_sample((epoch + 1) * epoch_len - 300);
      resume(CORE, random_gap(CORE), 1'b1);
      #(last_at - ahead - 2000.0 - $realtime);
      start_at(last_at - ahead, taken);
    end
    else begin
      #(last_at - 20000.0 - $realtime);
      start_at(last_at - 20000.0, taken);
      #(last_at - ahead - half_low(CORE) - $realtime);
      resume(CORE, half_low(CORE), 1'b1);
    end
    poll_resume();
    #(2000.0);
    idle_core_until((epoch + 2) * epoch_len - 300);
    while (core_l1_epochs.size() == dwell_base && l1_index < (epoch + 4) * epoch_len) begin
      #(2000.0);
    end
    if (core_l1_epochs.size() == dwell_base) begin
      fail($sformatf("%s: dwell 0 read no L1 capture within three epochs", situation));
    end
    else if (core_l1_epochs[dwell_base] <= epoch) begin
      fail($sformatf("%s (epoch %0d): dwell 0 replays epoch %0d, which began before the START, expected a millisecond that began after it",
                     situation, epoch, core_l1_epochs[dwell_base]));
    end
    wait_idle(50000.0, status);
    poll_pause();
    poll_once();
    $display("stale: %s, START taken %0.0f ns ahead, epoch %0d, dwell 0 replays epoch %0d", situation,
             last_at - taken, epoch, core_l1_epochs.size() > dwell_base ? core_l1_epochs[dwell_base] : -1);
  endtask

  // A capture of the previous arming longer than the new CAP_WORDS: an
  // acquisition on 128-word captures is aborted about 100 words into the
  // capture of dwell 0, and CAPTURE is written at once with 64 words before
  // the START. The L1 reset puts the 128-word epochs on the bench's grid, but
  // the new length moves them off it, so the poller stays off and the checks
  // read the registers themselves.
  task automatic start_shorter_capture();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] passes;
    int aborted_epoch;
    int counted;
    realtime deadline;
    pulse_reset(L1, RESET_MIN);
    configure(window_word(300, 25), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(128, 0, 2), l5_word(1'b0, 0));
    start_acquisition();
    aborted_epoch = l1_index / epoch_len + 1;
    idle_core_until(aborted_epoch * epoch_len + 100 * 32 - 300);
    wait_l1_sample(aborted_epoch * epoch_len + 100 * 32);
    reg_read(REG_L1_CAPTURE, count_before);
    ring_write(REG_CONTROL, ABORT);
    wait_idle(20000.0, status);
    reg_write(REG_CAPTURE, capture_word(64, 0, 1));
    start_acquisition();

    // Every capture counted from here on holds 64 words
    counted = 0;
    deadline = $realtime + 3.0 * epoch_len * L1_PERIOD;
    reg_read(REG_CORE_PASSES, passes);
    while (passes[15:0] < 2 && $realtime < deadline) begin
      reg_read(REG_L1_CAPTURE, value);
      if (value[7:0] != count_before[7:0]) begin
        counted++;
        if (value[25:16] != 10'd64) begin
          fail($sformatf("START with CAP_WORDS 64 after an abort in a 128-word capture: L1_CAPTURE reads %08h, %0d words, which is no CAP_WORDS",
                         value, value[25:16]));
        end
        count_before = value;
      end
      #(2000.0);
      reg_read(REG_CORE_PASSES, passes);
    end
    reg_read(REG_CORE_L1_READ, value);
    if (passes[15:0] < 2) begin
      fail($sformatf("START with CAP_WORDS 64 after an abort in a 128-word capture: dwell 0 ran %0d L1 passes in three epochs",
                     passes[15:0]));
    end
    else if (value[9:0] != 10'd64 || value[31:16] <= 16'(aborted_epoch)) begin
      fail($sformatf("START with CAP_WORDS 64 after an abort in a 128-word capture of epoch %0d: dwell 0 read %0d words of epoch %0d, expected 64 words of a millisecond that began after the START",
                     aborted_epoch, value[9:0], value[31:16]));
    end
    wait_idle(50000.0, status);
    $display("stale: abort in a 128-word capture of epoch %0d, START with 64 words, dwell 0 read %08h, %0d captures counted",
             aborted_epoch, value, counted);
  endtask

  // Follows an acquisition after the restart of a capture clock until it
  // ends. Once the core has run a pass of the band, and a snapshot later, the
  // band's capture register must show the CAP_WORDS of the latest START. At the
  // end a capture counted after the stop must hold that length, the dwells must
  // have run and the end must be DONE alone.
  task automatic follow_new_arming(input int domain, input string situation, input int words, input int dwells,
                                   input logic [31:0] count_before);
    logic [31:0] status;
    logic [31:0] passes;
    logic [31:0] value;
    logic [7:0] address;
    realtime deadline;
    realtime passed_at;
    int expected;
    int held;
    bit wrong;
    address = domain == L1 ? REG_L1_CAPTURE : REG_L5_CAPTURE;
    expected = domain == L1 ? words : (40 * words - 20 + 15) / 16;
    deadline = $realtime + real'(dwells + 3) * real'(32 * words - 16) * L1_PERIOD;
    passed_at = -1.0;
    wrong = 1'b0;
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < deadline) begin
      reg_read(REG_CORE_PASSES, passes);
      if (passed_at < 0 && (domain == L1 ? passes[15:0] : passes[31:16]) != 0) begin
        passed_at = $realtime;
      end

      // the snapshot of the capture side may lag the core's by one refresh
      if (passed_at >= 0 && $realtime > passed_at + 3000.0 && !wrong) begin
        reg_read(address, value);
        held = domain == L1 ? int'(value[25:16]) : int'(value[26:16]);
        if (held != expected) begin
          fail($sformatf("%s: %s_CAPTURE reads %08h after the first pass, %0d words, expected %0d from the latest START",
                         situation, domain == L1 ? "L1" : "L5", value, held, expected));
          wrong = 1'b1;
        end
      end
      #(2000.0);
      reg_read(REG_STATUS, status);
    end

    // end of the acquisition
    reg_read(REG_CORE_PASSES, passes);
    reg_read(address, value);
    held = domain == L1 ? int'(value[25:16]) : int'(value[26:16]);
    if (status[0]) begin
      fail($sformatf("%s: BUSY still high %0.0f us after the restart (status %08h, passes %08h)", situation,
                     real'(dwells + 3) * real'(32 * words - 16) * L1_PERIOD / 1000.0, status, passes));
      ring_write(REG_CONTROL, ABORT);
      wait_idle(50000.0, status);
    end
    else if (status[6:0] != 7'b000_0010 || status[15:8] != 8'(dwells)) begin
      fail($sformatf("%s: status %08h, expected DONE alone after %0d dwells", situation, status, dwells));
    end
    if (value[7:0] == count_before[7:0]) begin
      fail($sformatf("%s: %s_CAPTURE counted no capture after the restart (%08h)", situation,
                     domain == L1 ? "L1" : "L5", value));
    end
    else if (held != expected && !wrong) begin
      fail($sformatf("%s: %s_CAPTURE reads %08h at the end, %0d words, expected %0d from the latest START",
                     situation, domain == L1 ? "L1" : "L5", value, held, expected));
    end
    if (domain == L5 && passes[31:16] == 0) begin
      fail($sformatf("%s: dwell 1 ran no L5 pass (passes %08h)", situation, passes));
    end
    ring_write(REG_CONTROL, CLEAR);
    $display("stale: %s, status %08h, passes %08h, %s_CAPTURE %08h", situation, status, passes,
             domain == L1 ? "L1" : "L5", value);
  endtask

  // First acquisition of the next two cases, with the capture side of domain
  // armed when its clock stops. L5 evidence needs a list, so the L5 cases run
  // two dwells.
  task automatic arm_and_halt(input int domain, input int words, output logic [31:0] count_before);
    bit l5_on;
    l5_on = domain == L5;
    configure(window_word(300, 25), 32'h0, test_word(127, -128, l5_on ? 4 : 0, 0, 0),
              capture_word(words, 0, l5_on ? 2 : 1), l5_word(l5_on, 0));
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    wait_core_busy("first acquisition before a capture clock stop");
    #(1000.0);
    reg_read(domain == L1 ? REG_L1_CAPTURE : REG_L5_CAPTURE, count_before);
    halt(domain);
  endtask

  // A core reset and a START with another CAP_WORDS inside one stop of a
  // capture clock. The reset before the first acquisition fixes the parity of
  // the core's arm generation, so that the START in the stop brings back the
  // generation of the arming that the capture side holds.
  task automatic core_reset_in_stop(input int domain, input int words_before, input int words_after);
    logic [31:0] count_before;
    string situation;
    situation = $sformatf("core reset and START with CAP_WORDS %0d (armed with %0d) inside one %s_clk stop",
                          words_after, words_before, domain_name(domain));
    pulse_reset(CORE, RESET_MIN);
    #(2000.0);
    arm_and_halt(domain, words_before, count_before);

    // inside the stop
    #(2000.0);
    pulse_reset(CORE, RESET_MIN);
    #(2000.0);
    reg_write(REG_CAPTURE, capture_word(words_after, 0, domain == L5 ? 2 : 1));
    start_acquisition();
    #(3000.0);
    resume(domain, random_gap(domain), 1'b1);
    follow_new_arming(domain, situation, words_after, domain == L5 ? 2 : 1, count_before);
  endtask

  // ABORT, CAPTURE with another CAP_WORDS, START, ABORT and START inside one
  // stop of a capture clock, with the capture side armed when it stops. The
  // last START may be taken, or dropped with START_DROPPED; if dropped, a
  // START after the restart must take the new length instead.
  task automatic start_abort_start_in_stop(input int domain, input int words_before, input int words_after);
    logic [31:0] count_before;
    logic [31:0] status;
    string situation;
    string last;
    situation = $sformatf("START, ABORT, START with CAP_WORDS %0d (armed with %0d) inside one %s_clk stop",
                          words_after, words_before, domain_name(domain));
    arm_and_halt(domain, words_before, count_before);

    // inside the stop
    ring_write(REG_CONTROL, ABORT);
    wait_end($realtime + 50000.0, status);
    if (status[0]) begin
      fail($sformatf("%s: the first ABORT did not end the acquisition, status %08h", situation, status));
    end
    reg_write(REG_CAPTURE, capture_word(words_after, 0, domain == L5 ? 2 : 1));
    start_acquisition();
    #(3000.0);
    ring_write(REG_CONTROL, ABORT);
    wait_end($realtime + 50000.0, status);
    if (status[0]) begin
      fail($sformatf("%s: the second ABORT did not end the acquisition, status %08h", situation, status));
    end
    start_acquisition();
    #(3000.0);
    resume(domain, random_gap(domain), 1'b1);

    // last START taken or dropped
    reg_read(REG_STATUS, status);
    last = "taken";
    if (!status[0]) begin
      if (!status[5]) begin
        fail($sformatf("%s: the last START was neither taken nor dropped, status %08h", situation, status));
      end
      last = "dropped";
      latch_configuration();
      ring_write(REG_CONTROL, CLEAR | START);
    end
    follow_new_arming(domain, {situation, ", last START ", last}, words_after, domain == L5 ? 2 : 1,
                      count_before);
  endtask

  // A capture of an older arming with the parity of the latest one. An L1
  // capture of acquisition A is in progress when l1_clk stops. Inside the
  // stop: ABORT, START (B) with 64 words, ABORT, START (C). core_clk then
  // stops, l1_clk restarts and the capture of A completes while core_clk is
  // stopped, after which core_clk restarts. Dwell 0 of C must not replay the
  // capture of A, which began before the START and holds 128 words.
  real stop_at = 0.0;

  task automatic old_capture_after_stop(input bit core_stopped);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] read;
    realtime seen;
    realtime deadline;
    string situation;
    situation = $sformatf("capture of A completing after START, ABORT, START in one l1_clk stop%s",
                          core_stopped ? ", core_clk stopped" : "");
    configure(window_word(300, 25), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(128, 0, 8), l5_word(1'b0, 0));
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    wait_core_busy(situation);
    reg_read(REG_L1_CAPTURE, count_before);
    reg_read(REG_L1_CAPTURE, value);
    deadline = $realtime + 3.0e6;
    while ((value[7:0] == count_before[7:0] || value[25:16] != 10'd128) && $realtime < deadline) begin
      #(1000.0);
      reg_read(REG_L1_CAPTURE, value);
    end
    if (value[25:16] != 10'd128) begin
      fail($sformatf("%s: no 128-word capture of A counted, L1_CAPTURE %08h", situation, value));
    end
    seen = $realtime;
    $display("review: first capture of A counted at %0.0f ns, L1_CAPTURE %08h", seen, value);
    // the next capture runs over the following epoch of 4,080 samples
    if (stop_at > 0.0) begin
      #(stop_at - $realtime);
    end
    else begin
      #(4080.0 * L1_PERIOD + 2000.0 * L1_PERIOD - ($realtime - seen));
    end
    reg_read(REG_L1_CAPTURE, count_before);
    halt(L1);
    $display("review: l1_clk stopped at %0.0f ns, sample %0d, L1_CAPTURE %08h", $realtime, l1_index, count_before);

    ring_write(REG_CONTROL, ABORT);
    wait_end($realtime + 50000.0, status);
    reg_write(REG_CAPTURE, capture_word(64, 0, 1));
    start_acquisition();
    wait_core_busy(situation);
    ring_write(REG_CONTROL, ABORT);
    wait_end($realtime + 50000.0, status);
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    wait_core_busy(situation);
    if (core_stopped) begin
      halt(CORE);
    end
    resume(L1, random_gap(L1), 1'b1);
    #(2500.0 * L1_PERIOD);
    reg_read(REG_L1_CAPTURE, value);
    $display("review: after the l1_clk restart L1_CAPTURE %08h", value);
    if (core_stopped) begin
      resume(CORE, random_gap(CORE), 1'b1);
    end
    wait_end($realtime + 3.0e6, status);
    reg_read(REG_CORE_L1_READ, read);
    reg_read(REG_L1_CAPTURE, value);
    $display("review: status %08h, CORE_L1_READ %08h, L1_CAPTURE %08h", status, read, value);
    if (status[0]) begin
      fail($sformatf("%s: still busy, status %08h", situation, status));
    end
    if (read[9:0] != 10'd64) begin
      fail($sformatf("%s: dwell 0 read %0d words of epoch %0d, expected a 64-word capture begun after the START",
                     situation, read[9:0], read[31:16]));
    end
    if (value[25:16] != 10'd64 || value[8]) begin
      fail($sformatf("%s: L1_CAPTURE reads %08h at the end (%0d words, flagged %0d), dwell 0 read epoch %0d; the acquisition must take a 64-word capture begun after its START",
                     situation, value, value[25:16], value[8], read[31:16]));
    end
  endtask

  // Start after a long idle interval, satellite moved at the start
  task automatic run_stale();
    logic [31:0] counted;
    logic [31:0] value;
    logic [31:0] passes;
    int epoch_at_start;
    int base;
    int origin;
    int dwell_base;
    int start_base;
    real interval;
    sat_on = 1'b1;
    sat_chip_before = 10;
    sat_chip_after = 10;
    sat_switch = 0;
    release_resets();
    // The first search takes two dwells with ACCEPT_TH 127, so the satellite
    // cell is accepted at the clamped value 127 after its second increment.
    configure(window_word(0, 128), 32'h0, test_word(127, -32, 0, 0, 0), capture_word(64, 0, 2), l5_word(1'b0, 0));
    start_acquisition();
    polling = 1'b1;
    finish_acquisition(1.0e6);
    if (!reported_near(0, 20, 1)) begin
      fail("the satellite at phase 20 was not reported before the move");
    end
    foreach (reports[k]) begin
      if (reports[k][15:8] != 8'd127 || reports[k][7:0] != 8'd1) begin
        fail($sformatf("report %08h, expected the value 127 in dwell 1", reports[k]));
      end
    end

    // Idle through epochs a capture could have used
    poll_resume();
    wait_l1_sample(6 * epoch_len + epoch_len / 2);
    epoch_at_start = l1_index / epoch_len;
    sat_switch = (epoch_at_start + 1) * epoch_len;
    sat_chip_after = 45;
    base = reports.size();
    dwell_epoch_base = l1_epochs.size();
    reg_write(REG_TEST, test_word(64, -32, 0, 0, 0));
    reg_write(REG_CAPTURE, capture_word(64, 0, 1));
    start_acquisition();
    if (l1_index / epoch_len != epoch_at_start) begin
      fail("bench: START crossed an epoch boundary");
    end
    finish_acquisition(1.0e6);
    if (l1_epochs.size() <= dwell_epoch_base || l1_epochs[dwell_epoch_base] != epoch_at_start + 1) begin
      fail($sformatf("first capture after the start is not epoch %0d", epoch_at_start + 1));
    end
    if (last_core_l1[31:16] != 16'(epoch_at_start + 1)) begin
      fail($sformatf("first dwell read epoch %0d, expected %0d", last_core_l1[31:16], epoch_at_start + 1));
    end
    if (!reported_near(base, 90, 1)) begin
      fail("the moved satellite at phase 90 was not reported");
    end
    if (reported_near(base, 20, 2)) begin
      fail("a report at the old phase 20 shows a capture from before the start");
    end
    reg_read(REG_CORE_CAPTURES, value);
    $display("stale: start in epoch %0d, first capture epoch %0d, core captures %08h, %0d reports", epoch_at_start,
             last_core_l1[31:16], value, reports.size() - base);

    // An L5 capture two epochs newer than its dwell is kept for the next
    // dwell. core_clk stops in the L5 passes of dwell 1, after u_l1_buf is
    // released, until two more boundaries have passed. L1 captures the first
    // of them for dwell 2, and L5 only the boundary after the second.
    dwell_base = core_l1_epochs.size();
    start_base = l5_starts.size();
    reg_write(REG_WINDOW, window_word(300, 25));
    reg_write(REG_TEST, test_word(127, -128, 4, 0, 0));
    reg_write(REG_CAPTURE, capture_word(64, 0, 4));
    reg_write(REG_L5, l5_word(1'b1, 0));
    start_acquisition();
    poll_resume();
    origin = l1_index / epoch_len;
    idle_core_until((origin + 2) * epoch_len - 300);
    wait_l1_sample((origin + 2) * epoch_len + 500);
    idle_core_until((origin + 4) * epoch_len - 300);
    reg_read(REG_CORE_PASSES, passes);
    while (passes[31:16] == 0 && $realtime < 1.0e7) begin
      reg_read(REG_CORE_PASSES, passes);
    end
    halt(CORE);
    interval = poll_interval;
    poll_interval = 5.0 * interval;
    wait_l1_sample((origin + 6) * epoch_len + 300);
    poll_interval = interval;
    resume(CORE, random_gap(CORE), 1'b1);
    finish_acquisition(1.5e6);
    if (core_l1_epochs.size() < dwell_base + 3
        || capture_of_boundary(core_l1_epochs[dwell_base + 2] + 2) < 0) begin
      fail("bench: dwell 2 met no L5 capture two epochs newer than its L1 capture");
    end
    check_l5_kept(dwell_base, start_base);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    $display("stale: newer L5 capture kept, L1 epochs from %0d, core captures %08h, passes %08h", origin, value, passes);

    // An end and the next START inside one stop of l1_clk, then of l5_clk
    ring_write(REG_CONTROL, CLEAR);
    end_and_start_in_stop(L1);
    end_and_start_in_stop(L5);

    // Starts that meet a capture of the previous arming
    start_at_capture_end(1'b0, 200.0);
    start_at_capture_end(1'b1, 175.0);
    start_shorter_capture();

    // Arming of the latest START after a core reset, or after START, ABORT
    // and START, inside one stop of a capture clock
    core_reset_in_stop(L1, 64, 128);
    start_abort_start_in_stop(L1, 128, 64);
    core_reset_in_stop(L5, 128, 64);
    start_abort_start_in_stop(L5, 128, 64);
    old_capture_after_stop(1'b1);
  endtask

  // Every L5 capture of boundary B is replayed by the first dwell whose L1
  // epoch is B - 1 or more, when that epoch is B - 1 or B. Dwells of the
  // acquisition are core_l1_epochs from dwell_base on, and dwell 0, which
  // builds the list, takes no L5 evidence.
  task automatic check_l5_kept(input int dwell_base, input int start_base);
    int boundary;
    int dwell;
    for (int k = start_base; k < l5_starts.size(); k++) begin
      boundary = boundary_of(l5_starts[k]);
      dwell = -1;
      for (int d = core_l1_epochs.size() - 1; d >= dwell_base; d--) begin
        if (core_l1_epochs[d] >= boundary - 1) begin
          dwell = d;
        end
      end
      if (dwell > dwell_base && core_l1_epochs[dwell] <= boundary) begin
        if (!l5_replay_epoch.exists(l5_starts[k]) || l5_replay_epoch[l5_starts[k]] != core_l1_epochs[dwell]) begin
          fail($sformatf("L5 capture of boundary %0d (sample %0d) was not replayed by dwell %0d of L1 epoch %0d",
                         boundary, l5_starts[k], dwell - dwell_base, core_l1_epochs[dwell]));
        end
      end
    end
  endtask

  // Ring reset in the middle of a frame, then a frame at the first cycle the
  // node takes bytes again (the third ring_clk edge after release)
  task automatic ring_reset_mid_frame(output logic [31:0] status);
    logic [47:0] frame;
    ring_take();
    frame = make_frame(2'd0, NODE, REG_STATUS, 32'h0);
    for (int k = 0; k < 3; k++) begin
      @(posedge ring_clk);
      #1;
      ring_in = frame[8 * k +: 8];
      ring_in_valid = 1'b1;
    end
    #(7.3);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    #(RESET_MIN);
    ring_rst_n = 1'b1;

    // Bytes are driven at the falling edge, half a cycle ahead of the edge
    // that takes them, so the first one meets the third edge after release.
    while (ring_live < 2) begin
      @(negedge ring_clk);
    end
    for (int k = 0; k < 6; k++) begin
      ring_in = frame[8 * k +: 8];
      ring_in_valid = 1'b1;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    ring_collect(frame);
    ring_give();
    if (frame[15:0] !== {REG_STATUS, 2'd2, NODE}) begin
      fail($sformatf("first frame after the ring reset came back as %012h", frame));
    end
    status = frame[47:16];
  endtask

  // With no L5 pass in an acquisition, list dwell d is the d-th to skip its L5
  // evidence. Waits for that count in CORE_CAPTURES[31:24] up to L1 sample limit.
  task automatic wait_l5_skip(input string situation, input int dwell, input int limit);
    logic [31:0] status;
    logic [31:0] state;
    logic [31:0] value;
    logic [31:0] passes;
    reg_read(REG_CORE_CAPTURES, value);
    while (value[31:24] < dwell && l1_index < limit) begin
      #(2000.0);
      reg_read(REG_CORE_CAPTURES, value);
    end
    if (value[31:24] < dwell) begin
      reg_read(REG_STATUS, status);
      reg_read(REG_CORE_STATE, state);
      reg_read(REG_CORE_PASSES, passes);
      fail($sformatf("%s: list dwell %0d did not skip its L5 evidence, an epoch after its L1 capture the core is in dwell %0d, sequencer state %0d, core captures %08h, passes %08h",
                     situation, dwell, status[15:8], state[7:4], value, passes));
    end
  endtask

  // L1 reset while core_clk is stopped in an L1 pass, then four core_clk
  // cycles inside the same stop request before a stop of two epochs. The
  // acknowledge stays high throughout, so the core may be stopped again at any
  // edge. The aborted acquisition must arm nothing and capture nothing more,
  // and the pass in flight must still read its capture whole.
  task automatic l1_reset_before_core_burst();
    logic [31:0] status;
    int epoch;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(200, 64), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 1, 255), l5_word(1'b1, 0));
    start_acquisition();
    epoch = l1_index / epoch_len + 1;
    wait_l1_sample((epoch + 1) * epoch_len + 30);
    halt(CORE);
    pulse_reset(L1, RESET_MIN);
    wait_l1_sample(8);

    // four rising edges with stop_core_req still high
    set_gap(CORE, random_gap(CORE));
    clock_run[CORE] = 1'b1;
    repeat (4) @(posedge core_clk);
    clock_run[CORE] = 1'b0;
    while (!clock_halted(CORE)) begin
      @(negedge core_clk);
    end
    if (!stop_ack[CORE]) begin
      fail("stop_core_ack fell during four core_clk cycles with stop_core_req high");
    end

    wait_l1_sample(2 * epoch_len + epoch_len / 2);
    resume(CORE, random_gap(CORE), 1'b1);
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0008,
               "L1 reset before four core_clk cycles in one stop aborts with L1_RESET_ABORT");
    expect_reg(REG_L1_CAPTURE, 32'h0000_03FF, 32'h0,
               "no capture after an L1 reset before four core_clk cycles in one stop");
    expect_reg(REG_CORE_L1_READ, 32'hFFFF_03FF, {16'(epoch), 16'(cap_words)},
               "L1 pass that met an L1 reset before four core_clk cycles in one stop");
    expect_reg(REG_CORE_L1_CHECKSUM, 32'hFFFF_FFFF, l1_checksum(epoch),
               "words read by the L1 pass that met an L1 reset before four core_clk cycles in one stop");

    // Epochs back on the bench's grid
    ring_write(REG_CONTROL, CLEAR);
    pulse_reset(L1, RESET_MIN);
    start_acquisition();
    #(20000.0);
    ring_write(REG_CONTROL, ABORT);
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0004, "abort of the start that puts the L1 epochs back on the grid");
  endtask

  // Each reset alone in mid-traffic, at its minimum length
  task automatic run_reset_each();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    int restart_epoch;
    realtime ring_back;
    realtime deadline;
    release_resets();
    configure(window_word(200, 64), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 1, 255), l5_word(1'b1, 0));
    start_acquisition();
    polling = 1'b1;

    // L5 reset in the middle of the capture dwell 1 needs
    wait_l1_sample(3 * epoch_len + 600);
    poll_pause();
    pulse_reset(L5, RESET_MIN);
    #(3000.0);
    expect_reg(REG_L5_CAPTURE, 32'h0000_00FF, 32'h0, "L5 capture count after the L5 reset");
    expect_reg(REG_STATUS, 32'h0000_000F, 32'h0000_0001, "status after the L5 reset");
    poll_resume();
    wait_l1_sample(4 * epoch_len + 400);
    reg_read(REG_CORE_CAPTURES, value);
    if (value[31:24] == 0) begin
      fail("dwell 1 did not skip its L5 evidence after the L5 reset");
    end

    // Ring reset in the middle of a frame while the acquisition runs
    wait_l1_sample(4 * epoch_len + 700);
    poll_pause();
    ring_reset_mid_frame(status);
    #(40.0 * RING_PERIOD);
    reg_read(REG_STATUS, status);
    if (!status[0] || status[6:4] != 0) begin
      fail($sformatf("status %08h after the ring reset, expected busy and no sticky bit", status));
    end
    expect_reg(REG_CAPTURE, 32'hFFFF_FFFF, 32'h0800_0200, "CAPTURE after the ring reset");
    expect_reg(REG_WINDOW, 32'hFFFF_FFFF, 32'h0400_0000, "WINDOW after the ring reset");
    shadow_reset();
    poll_resume();

    // Core reset in the middle of a replay, then a new start
    wait_l1_sample(6 * epoch_len + 20);
    poll_pause();
    pulse_reset(CORE, RESET_MIN);
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h03FF_FF8F, 32'h0, "status after the core reset");
    expect_reg(REG_CORE_REPORTS, 32'h0000_FFFF, 32'h0, "report count after the core reset");
    configure(window_word(200, 64), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 1, 255), l5_word(1'b1, 0));
    start_acquisition();
    restart_epoch = l1_index / epoch_len;
    poll_resume();

    // L1 reset in the middle of a capture
    wait_l1_sample(9 * epoch_len + 500);
    poll_pause();
    poll_once();
    if (!has_epoch(restart_epoch + 1)) begin
      fail($sformatf("no capture of epoch %0d, the first boundary after the restart", restart_epoch + 1));
    end
    if (last_core_l1[31:16] != 16'(restart_epoch + 1) && last_core_l1[31:16] != 16'(restart_epoch + 3)) begin
      fail($sformatf("after the core reset the core replayed epoch %0d", last_core_l1[31:16]));
    end
    pulse_reset(L1, RESET_MIN);
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h0000_0009, 32'h0000_0008, "L1 reset aborts with L1_RESET_ABORT");
    expect_reg(REG_L1_CAPTURE, 32'h0000_00FF, 32'h0, "L1 capture count after the L1 reset");
    ring_write(REG_CONTROL, CLEAR);
    expect_reg(REG_CAPTURE, 32'hFFFF_FFFF, capture_word(64, 1, 255), "CAPTURE kept through the L1 reset");
    start_acquisition();
    poll_resume();

    // L1 reset in the middle of a replay
    wait_l1_sample(2 * epoch_len + 20);
    poll_pause();
    poll_once();
    if (!has_epoch(1)) begin
      fail("no capture of epoch 1 after the L1 reset");
    end
    pulse_reset(L1, RESET_MIN);
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h0000_0009, 32'h0000_0008, "L1 reset in a replay aborts with L1_RESET_ABORT");

    // The block still starts and aborts
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0001, "start after the second L1 reset");
    ring_write(REG_CONTROL, ABORT);
    wait_idle(50000.0, status);
    if (!status[2] || status[6:3] != 0) begin
      fail($sformatf("status %08h after the final abort", status));
    end

    // An L1 reset while the ring is held in reset ends the acquisition, and
    // the end must show once the ring is back.
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    #(3000.0);
    ring_take();
    ring_rst_n = 1'b0;
    #(2000.0);
    pulse_reset(L1, RESET_MIN);
    #(20000.0);
    ring_rst_n = 1'b1;
    wait (ring_live >= 3);
    ring_give();
    shadow_reset();
    ring_back = $realtime;
    reg_read(REG_STATUS, status);
    while (!status[3] && $realtime < ring_back + 10000.0) begin
      reg_read(REG_STATUS, status);
    end
    if (status[6:0] != 7'b000_1000) begin
      fail($sformatf("status %08h after an L1 reset during a ring reset, expected L1_RESET_ABORT alone", status));
    end

    // L1 reset while core_clk is stopped in an L1 pass. The core sees the
    // reset only when its clock returns, and it is stopped again after a few
    // cycles for two epochs. The pass in flight must still read its capture
    // whole, and the aborted acquisition must capture nothing more.
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(200, 64), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 1, 255), l5_word(1'b1, 0));
    start_acquisition();
    restart_epoch = l1_index / epoch_len + 1;
    wait_l1_sample((restart_epoch + 1) * epoch_len + 30);
    halt(CORE);
    pulse_reset(L1, RESET_MIN);
    wait_l1_sample(8);
    resume(CORE, random_gap(CORE), 1'b1);
    repeat (6) @(posedge core_clk);
    halt(CORE);
    wait_l1_sample(2 * epoch_len + epoch_len / 2);
    resume(CORE, random_gap(CORE), 1'b1);
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0008, "L1 reset with core_clk stopped aborts with L1_RESET_ABORT");
    expect_reg(REG_L1_CAPTURE, 32'h0000_00FF, 32'h0, "no capture after an L1 reset with core_clk stopped");
    expect_reg(REG_CORE_L1_READ, 32'hFFFF_03FF, {16'(restart_epoch), 16'(cap_words)},
               "L1 pass that met an L1 reset with core_clk stopped");
    expect_reg(REG_CORE_L1_CHECKSUM, 32'hFFFF_FFFF, l1_checksum(restart_epoch),
               "words read by the L1 pass that met an L1 reset with core_clk stopped");

    // No start has armed the L1 domain since the L1 reset above, so its epochs
    // are of 512 words (block plan, L1 capture). A start and an abort just
    // after another L1 reset arm it with 64 words inside its first epoch, which
    // puts its epochs back on the bench's grid.
    ring_write(REG_CONTROL, CLEAR);
    pulse_reset(L1, RESET_MIN);
    start_acquisition();
    #(20000.0);
    ring_write(REG_CONTROL, ABORT);
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h0000_007F, 32'h0000_0004, "abort of the start that puts the L1 epochs on the grid");
    l1_reset_before_core_burst();

    // L5 reset in epoch 6 before dwell 0 has its L1 capture, then an L5
    // reset in dwell 1 of the next acquisition after its L1 pass
    l5_reset_before_release();
    l5_reset_in_l5_wait();

    // L1 reset while armed with u_l5_buf0..2 free. The L1 count clears at
    // once, and an L5 capture that follows must still start at a boundary.
    reg_write(REG_CAPTURE, capture_word(64, 1, 1));
    ring_write(REG_CONTROL, CLEAR);
    start_acquisition();
    poll_resume();
    #(20000.0);
    poll_pause();
    pulse_reset(L1, RESET_MIN);
    poll_resume();
    wait_idle(50000.0, status);
    expect_reg(REG_STATUS, 32'h0000_000F, 32'h0000_0008, "L1 reset while L5 is armed aborts with L1_RESET_ABORT");
    idle_core_until(epoch_len + 300);
    poll_pause();
    poll_once();
    $display("reset_each: %0d L1 and %0d L5 captures checked, %0d core L1 reads", l1_captures_seen, l5_captures_seen,
             core_l1_checks);

    // An acquisition with L5 on while the L5 domain is down, held in reset
    // with l5_clk running for list dwell 1, then released with l5_clk stopped
    // since the reset for list dwell 2. The domain raises no stop acknowledge,
    // so each list dwell must find the L5 link down and skip its L5 evidence.
    // The L1 reset puts the L1 epochs back on the bench's grid, because after
    // the last one the L1 domain counts 512-word epochs until it is armed.
    ring_write(REG_CONTROL, CLEAR);
    set_reset(L5, 1'b0);
    pulse_reset(L1, RESET_MIN);
    configure(window_word(200, 25), 32'h0, test_word(127, -128, 4, 0, 0), capture_word(64, 0, 3), l5_word(1'b1, 0));
    start_acquisition();
    poll_resume();
    #(2000.0);
    idle_core_until(2 * epoch_len - 300);
    wait_l1_sample(2 * epoch_len + 500);
    idle_core_until(4 * epoch_len - 300);
    wait_l5_skip("L5 held in reset", 1, 5 * epoch_len);

    clock_run[L5] = 1'b0;
    while (!clock_halted(L5)) begin
      #(5.0);
    end
    set_reset(L5, 1'b1);
    idle_core_until(6 * epoch_len - 300);
    wait_l5_skip("l5_clk stopped since the L5 reset", 2, 7 * epoch_len);

    deadline = $realtime + 20000.0;
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < deadline) begin
      #(2000.0);
      reg_read(REG_STATUS, status);
    end
    if (status[0]) begin
      fail($sformatf("BUSY still high with the L5 domain down, status %08h, only ABORT ends the acquisition", status));
      ring_write(REG_CONTROL, ABORT);
      wait_idle(50000.0, status);
    end
    else if (status[6:0] != 7'b000_0010 || status[15:8] != 8'd3) begin
      fail($sformatf("status %08h after an acquisition with the L5 domain down, expected DONE alone after 3 dwells",
                     status));
    end
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (passes[31:16] != 0 || value[31:24] != 8'd2) begin
      fail($sformatf("%0d L5 passes and %0d skips with the L5 domain down, expected none and two", passes[31:16],
                     value[31:24]));
    end
    poll_pause();
    clock_run[L5] = 1'b1;
    $display("reset_each: L5 domain down in both list dwells, status %08h, core captures %08h, passes %08h", status,
             value, passes);

    // L5 reset early, in the middle and late in 250 us from the start of dwell 4
    l5_reset_in_dwell(real'($urandom_range(0, 100000)));
    l5_reset_in_dwell(real'($urandom_range(100000, 200000)));
    l5_reset_in_dwell(real'($urandom_range(200000, 250000)));

    // L1 reset early in the cell store clear, which lasts about 4 us
    l1_reset_in_clear(real'($urandom_range(1000, 2500)), real'($urandom_range(500000, 900000)));
  endtask

  // Fault D13 of the design review. An acquisition of twelve dwells on
  // 64-word captures, one L1 and one L5 pass a dwell and nothing decided,
  // with an L5 reset the given time after dwell 4 begins. Only the dwell
  // current at the reset may lack its L5 pass.
  task automatic l5_reset_in_dwell(input real after);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    int origin;
    int delay;
    int dwell;
    delay = $urandom_range(0, 20);
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(200, 24), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, delay, 12),
              l5_word(1'b1, 0));
    start_in_epoch(origin);
    poll_resume();

    // STATUS shows the dwell number of the last acquisition until the next core copy
    #(5000.0);
    reg_read(REG_STATUS, status);
    while (status[0] && status[15:8] < 4) begin
      #(1000.0);
      reg_read(REG_STATUS, status);
    end
    #(after);
    reg_read(REG_STATUS, status);
    dwell = status[15:8];

    // CORE_L5_READ still shows a capture from before the reset, which the
    // poller must not check again against the restarted L5 samples
    poll_pause();
    pulse_reset(L5, RESET_MIN);
    l5_last_count = -1;
    polling = 1'b1;
    finish_acquisition(4.0e6);

    reg_read(REG_STATUS, status);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (status[6:0] != 7'b000_0010 || status[15:8] != 8'd12) begin
      fail($sformatf("L5 reset in dwell %0d: status %08h, expected DONE alone after 12 dwells", dwell, status));
    end
    if (passes[31:16] < 10 || value[31:24] > 1) begin
      fail($sformatf("L5 reset %0.1f us after dwell 4 began (in dwell %0d, L5_START_DELAY %0d): %0d L5 passes and %0d skips in 11 list dwells, expected a skip at most for the dwell at the reset",
                     after / 1000.0, dwell, delay, passes[31:16], value[31:24]));
    end
    $display("reset_each: L5 reset %0.1f us into dwell 4 (dwell %0d), L5_START_DELAY %0d, core captures %08h, passes %08h",
             after / 1000.0, dwell, delay, value, passes);
  endtask

  // L5 reset in epoch 6, while dwell 0 of a two-dwell acquisition waits for
  // its L1 capture of epoch 7 and u_l5_buf0..2 are free. The L5 domain must
  // stay unarmed until dwell 0 releases u_l1_buf, so that its first capture
  // is that of dwell 1's L1 epoch, and dwell 1 must pair it.
  task automatic l5_reset_before_release();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    realtime deadline;
    int first_epoch;
    int next_epoch;
    int released;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(200, 25), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 1, 2), l5_word(1'b1, 0));
    idle_core_until(6 * epoch_len + 100);
    wait_l1_sample(6 * epoch_len + 200);
    start_acquisition();
    first_epoch = l1_index / epoch_len + 1;
    poll_resume();
    wait_l1_sample(6 * epoch_len + 600);
    poll_pause();
    pulse_reset(L5, RESET_MIN);
    poll_resume();
    wait_l1_sample(6 * epoch_len + 700);
    idle_core_until(8 * epoch_len - 300);

    // u_l1_buf is released once the L1 pass has read the capture
    wait_l1_sample((first_epoch + 1) * epoch_len + 20);
    poll_pause();
    deadline = $realtime + 20000.0;
    reg_read(REG_CORE_L1_READ, value);
    while ((value[31:16] != 16'(first_epoch) || value[9:0] != cap_words[9:0]) && $realtime < deadline) begin
      reg_read(REG_CORE_L1_READ, value);
    end
    released = l5_index;
    if (value[31:16] != 16'(first_epoch)) begin
      fail($sformatf("bench: dwell 0 read no L1 capture of epoch %0d, CORE_L1_READ %08h", first_epoch, value));
    end
    poll_resume();
    #(5000.0);
    idle_core_until((first_epoch + 3) * epoch_len - 300);
    finish_acquisition(1.0e6);

    reg_read(REG_STATUS, status);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    next_epoch = core_l1_epochs[$];
    if (next_epoch <= first_epoch) begin
      fail($sformatf("bench: no L1 pass of dwell 1 seen after the L5 reset in epoch 6, last L1 epoch read %0d",
                     next_epoch));
    end
    if (l5_starts.size() == 0) begin
      fail("no L5 capture after an L5 reset in epoch 6");
    end
    else begin
      foreach (l5_starts[k]) begin
        if (l5_starts[k] < released) begin
          fail($sformatf("L5 capture from sample %0d (boundary %0d) began before dwell 0 released u_l1_buf at sample %0d",
                         l5_starts[k], boundary_of(l5_starts[k]), released));
        end
      end
      if (boundary_of(l5_starts[0]) != next_epoch) begin
        fail($sformatf("first L5 capture after an L5 reset in epoch 6 starts at sample %0d, boundary %0d, expected boundary %0d of dwell 1",
                       l5_starts[0], boundary_of(l5_starts[0]), next_epoch));
      end
      else if (!l5_replay_epoch.exists(l5_starts[0]) || l5_replay_epoch[l5_starts[0]] != next_epoch) begin
        fail($sformatf("dwell 1 of L1 epoch %0d did not replay the L5 capture of its boundary (sample %0d)", next_epoch,
                       l5_starts[0]));
      end
    end
    if (status[6:0] != 7'b000_0010 || status[15:8] != 8'd2 || passes[31:16] != 1 || value[31:24] != 0) begin
      fail($sformatf("L5 reset in epoch 6: status %08h, %0d L5 passes and %0d skips, expected DONE after 2 dwells, one L5 pass and no skip",
                     status, passes[31:16], value[31:24]));
    end
    if (l5_starts.size() > 0) begin
      $display("reset_each: L5 reset in epoch 6, u_l1_buf released at L5 sample %0d, first L5 capture from sample %0d, boundary %0d, dwell 1 of L1 epoch %0d, core captures %08h, passes %08h",
               released, l5_starts[0], boundary_of(l5_starts[0]), next_epoch, value, passes);
    end
  endtask

  // L5 reset while dwell 1 of a three-dwell acquisition waits for its L5
  // capture after its L1 pass. The domain stays armed, and the reset drops the
  // capture in progress, so u_l5_buf0..2 are free. The count synchronizers
  // refill with a code other than the cleared one, which is no boundary, so
  // the first capture must start at the next step of the L1 epoch, and dwell 2
  // must pair it. L5_START_DELAY 200 holds the L5 capture of dwell 1 about
  // 10 us past its L1 capture, which leaves room for the reset.
  task automatic l5_reset_in_l5_wait();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] passes;
    realtime deadline;
    int origin;
    int reset_epoch;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(200, 25), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 200, 3),
              l5_word(1'b1, 0));
    start_in_epoch(origin);
    poll_resume();
    idle_core_until((origin + 2) * epoch_len - 300);
    wait_l1_sample((origin + 2) * epoch_len + 500);
    idle_core_until((origin + 4) * epoch_len - 300);

    // Reset once the L1 pass of dwell 1 has read its capture
    wait_l1_sample((origin + 4) * epoch_len + 20);
    poll_pause();
    deadline = $realtime + 8000.0;
    reg_read(REG_CORE_L1_READ, value);
    while ((value[31:16] != 16'(origin + 3) || value[9:0] != cap_words[9:0]) && $realtime < deadline) begin
      reg_read(REG_CORE_L1_READ, value);
    end
    if (value[31:16] != 16'(origin + 3)) begin
      fail($sformatf("bench: dwell 1 read no L1 capture of epoch %0d, CORE_L1_READ %08h", origin + 3, value));
    end
    reset_epoch = l1_index / epoch_len;
    pulse_reset(L5, RESET_MIN);

    // CORE_L5_READ still shows the pass of the last acquisition
    l5_last_count = -1;
    polling = 1'b1;
    wait_l1_sample((origin + 4) * epoch_len + 500);
    idle_core_until((origin + 6) * epoch_len - 300);
    finish_acquisition(1.0e6);

    reg_read(REG_STATUS, status);
    reg_read(REG_CORE_CAPTURES, value);
    reg_read(REG_CORE_PASSES, passes);
    if (l5_starts.size() == 0) begin
      fail($sformatf("no L5 capture after an L5 reset in epoch %0d, in the L5 wait of dwell 1", reset_epoch));
    end
    else begin
      if (boundary_of(l5_starts[0]) != reset_epoch + 1) begin
        fail($sformatf("first L5 capture after an L5 reset in epoch %0d starts at sample %0d, boundary %0d, expected boundary %0d",
                       reset_epoch, l5_starts[0], boundary_of(l5_starts[0]), reset_epoch + 1));
      end
      else if (!l5_replay_epoch.exists(l5_starts[0]) || l5_replay_epoch[l5_starts[0]] != reset_epoch + 1) begin
        fail($sformatf("dwell 2 did not replay the L5 capture of boundary %0d (sample %0d) beside its L1 epoch",
                       reset_epoch + 1, l5_starts[0]));
      end
    end
    if (status[6:0] != 7'b000_0010 || status[15:8] != 8'd3 || passes[31:16] != 1 || value[31:24] != 1) begin
      fail($sformatf("L5 reset in the L5 wait of dwell 1: status %08h, %0d L5 passes and %0d skips, expected DONE after 3 dwells, one L5 pass and one skip",
                     status, passes[31:16], value[31:24]));
    end
    if (l5_starts.size() > 0) begin
      $display("reset_each: L5 reset in epoch %0d, in the L5 wait of dwell 1, first L5 capture from sample %0d, boundary %0d, core captures %08h, passes %08h",
               reset_epoch, l5_starts[0], boundary_of(l5_starts[0]), value, passes);
    end
  endtask

  // Fault D12 of the design review. An L1 reset the given time after a START,
  // while the core clears its cell store, ends the acquisition. No start arms
  // the L1 domain after that reset, so it counts 512-word epochs, and a START
  // gap ns later ends epoch 0 at once. Dwell 0 must replay epoch 1 or 2.
  task automatic l1_reset_in_clear(input real after, input real gap);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] earlier;
    realtime deadline;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(200, 24), 32'h0, test_word(127, -128, 1, 0, 0), capture_word(64, 1, 2), l5_word(1'b0, 0));

    // The bench's epoch grid does not hold until the L1 domain is armed again
    poll_pause();
    start_acquisition();
    #(after);
    set_reset(L1, 1'b0);
    #(RESET_MIN);
    set_reset(L1, 1'b1);
    wait_idle(50000.0, status);
    if (status[6:0] != 7'b000_1000) begin
      fail($sformatf("L1 reset %0.1f us after START: status %08h, expected L1_RESET_ABORT alone", after / 1000.0,
                     status));
    end
    #(gap);
    ring_write(REG_CONTROL, CLEAR);
    reg_read(REG_CORE_L1_READ, earlier);
    start_acquisition();
    deadline = $realtime + 400000.0;
    reg_read(REG_CORE_L1_READ, value);
    while ((value == earlier || value == 0) && $realtime < deadline) begin
      #(2000.0);
      reg_read(REG_CORE_L1_READ, value);
    end
    if (value[31:16] != 1 && value[31:16] != 2) begin
      fail($sformatf("START %0.0f us after an L1 reset that fell %0.1f us after the previous START: dwell 0 read CORE_L1_READ %08h, epoch %0d, expected epoch 1 or 2 of 64 words after one of 512",
                     gap / 1000.0, after / 1000.0, value, value[31:16]));
    end
    $display("reset_each: L1 reset %0.1f us after START, next START %0.0f us later, dwell 0 read %08h", after / 1000.0,
             gap / 1000.0, value);
    ring_write(REG_CONTROL, ABORT);
    wait_idle(50000.0, status);

    // Epochs back on the bench's grid
    ring_write(REG_CONTROL, CLEAR);
    pulse_reset(L1, RESET_MIN);
    start_acquisition();
    #(20000.0);
    ring_write(REG_CONTROL, ABORT);
    wait_idle(50000.0, status);
    ring_write(REG_CONTROL, CLEAR);
  endtask

  // Resets across crossings, together, and while core_clk is stopped
  task automatic run_reset_cross();
    logic [31:0] status;
    int epoch;
    logic [31:0] value;
    logic [47:0] frame;
    int taken_at;
    real wait_ns;
    int checks_before;
    logic [31:0] count_before;
    logic [31:0] capture_origin;
    logic [31:0] capture_sum;
    release_resets();

    // Core reset while core_clk is stopped, START before the clock returns
    configure(window_word(0, 25), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 0, 255), l5_word(1'b1, 0));
    halt(CORE);
    pulse_reset(CORE, RESET_MIN);
    start_acquisition();
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "BUSY after START with the core in reset");
    #(2000.0);
    resume(CORE, random_gap(CORE), 1'b0);
    polling = 1'b1;
    wait_l1_sample(2 * epoch_len + 300);
    poll_pause();
    poll_once();
    reg_read(REG_CORE_PASSES, value);
    if (value[15:0] == 0 || !has_epoch(1)) begin
      fail("the START written while the core was in reset had no effect");
    end
    ring_write(REG_CONTROL, ABORT);
    wait_idle(20000.0, status);
    ring_write(REG_CONTROL, CLEAR);

    // Ring reset swept across the START transfer
    taken_at = -1;
    for (int k = 0; k < 10; k++) begin
      configure(window_word(0, 25), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 0, 255), l5_word(1'b1, 0));
      latch_configuration();
      ring_take();
      ring_send(make_frame(2'd1, NODE, REG_CONTROL, START), 0);
      repeat (k) @(posedge ring_clk);
      #(3.7);
      ring_rst_n = 1'b0;
      #(RESET_MIN);
      ring_rst_n = 1'b1;
      ring_give();
      shadow_reset();
      wait (ring_live >= 3);
      #(40.0 * RING_PERIOD);
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        if (taken_at < 0) begin
          taken_at = k;
        end
        if (k == 0) begin
          fail("START took effect although the ring reset came before its write");
        end
        ring_write(REG_CONTROL, ABORT);
        wait_idle(20000.0, status);
        if (!status[2]) begin
          fail($sformatf("status %08h after aborting the start that survived a ring reset", status));
        end
        ring_write(REG_CONTROL, CLEAR);
      end
      else begin
        if (taken_at >= 0) begin
          fail($sformatf("START taken with the ring reset %0d cycles later but dropped at %0d", taken_at, k));
        end
        if (status[6:1] != 0) begin
          fail($sformatf("status %08h after a dropped START", status));
        end
      end
    end
    if (taken_at < 0) begin
      fail("START never reached the core in the ring reset sweep");
    end

    // Core reset swept across the START transfer
    configure(window_word(0, 25), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 0, 255), l5_word(1'b1, 0));
    for (int k = 0; k < 16; k++) begin
      latch_configuration();
      ring_take();
      ring_send(make_frame(2'd1, NODE, REG_CONTROL, START), 0);
      ring_collect(frame);
      ring_give();
      repeat (k) @(posedge core_clk);
      #(1.3);
      core_rst_n = 1'b0;
      #(RESET_MIN);
      core_rst_n = 1'b1;
      #(3000.0);
      reg_read(REG_STATUS, status);
      if (status[5]) begin
        fail($sformatf("START_DROPPED after a core reset %0d cycles behind the START", k));
      end
      if (status[0]) begin
        ring_write(REG_CONTROL, ABORT);
        wait_idle(20000.0, status);
        if (!status[2]) begin
          fail($sformatf("status %08h after aborting a start that met a core reset", status));
        end
      end
      else if (status[3:1] != 0) begin
        fail($sformatf("status %08h after a core reset %0d cycles behind the START", status, k));
      end
      ring_write(REG_CONTROL, CLEAR);
    end

    // Core reset swept across the hand-over of a finished L1 capture: in the
    // middle of each of the two l1_clk cycles before the edge that takes the
    // last sample of the epoch, then in steps of 50 ns from that edge. Each new
    // START asks for the next boundary, and the last capture must be replayed whole.
    configure(window_word(0, 25), 32'h0, test_word(12, -40, 0, 0, 0), capture_word(64, 0, 255), l5_word(1'b0, 0));
    start_acquisition();
    epoch = l1_index / epoch_len;
    poll_resume();
    for (int k = -2; k < 5; k++) begin
      wait_l1_sample((epoch + 2) * epoch_len - 400);
      poll_pause();
      reg_read(REG_L1_CAPTURE, count_before);
      if (k < 0) begin
        while (l1_index < (epoch + 2) * epoch_len + k) begin
          @(negedge l1_clk);
        end
        #(0.37);
      end
      else begin
        wait_l1_sample((epoch + 2) * epoch_len);
        #(0.37 + 50.0 * k);
      end
      core_rst_n = 1'b0;
      #(RESET_MIN);
      core_rst_n = 1'b1;
      wait_idle(50000.0, status);
      if (status[3:1] != 0) begin
        fail($sformatf("status %08h after a core reset at step %0d of the hand-over", status, k));
      end

      // The L1 side may count the capture or drop it, but a counted one is the whole epoch
      #(3000.0);
      reg_read(REG_L1_CAPTURE, value);
      if (value[7:0] == count_before[7:0] + 8'd1) begin
        reg_read(REG_L1_EPOCH, capture_origin);
        reg_read(REG_L1_CHECKSUM, capture_sum);
        if (capture_origin[23:0] != 24'(epoch + 1) || capture_sum !== l1_checksum(epoch + 1)
            || value[25:16] != cap_words[9:0]) begin
          fail($sformatf("core reset at step %0d of the hand-over: L1 capture %0d counted as epoch %0d, %0d words, checksum %08h, expected epoch %0d",
                         k, value[7:0], capture_origin[23:0], value[25:16], capture_sum, epoch + 1));
        end
      end
      else if (value[7:0] != count_before[7:0]) begin
        fail($sformatf("core reset at step %0d of the hand-over: L1 capture count went from %0d to %0d", k,
                       count_before[7:0], value[7:0]));
      end
      start_acquisition();
      epoch = l1_index / epoch_len;
      poll_resume();
    end
    wait_l1_sample((epoch + 2) * epoch_len + 300);
    poll_pause();
    poll_once();
    if (!has_epoch(epoch + 1) || last_core_l1[31:16] != 16'(epoch + 1)) begin
      fail($sformatf("epoch %0d, the first boundary after the last start, was not captured and replayed", epoch + 1));
    end
    ring_write(REG_CONTROL, ABORT);
    wait_idle(50000.0, status);
    ring_write(REG_CONTROL, CLEAR);

    // All four resets together at a random point of a running acquisition
    start_acquisition();
    polling = 1'b1;
    poll_restart();
    wait_ns = real'($urandom_range(20, 180)) * 1000.0;
    #(wait_ns);
    poll_pause();
    #(0.37 + real'($urandom_range(0, 997)) / 100.0);
    core_rst_n = 1'b0;
    l1_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    l1_rst_n = 1'b1;
    l5_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    shadow_reset();
    wait (ring_live >= 3);
    #(2000.0);
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after all resets");
    expect_reg(REG_L1_CAPTURE, 32'h0000_00FF, 32'h0, "L1_CAPTURE after all resets");
    expect_reg(REG_L5_CAPTURE, 32'h0000_00FF, 32'h0, "L5_CAPTURE after all resets");
    expect_reg(REG_CAPTURE, 32'hFFFF_FFFF, 32'h0800_0200, "CAPTURE after all resets");

    // A second L5 reset while the L5 crossing comes back up from the first,
    // swept in 60 ns steps over the link-up
    for (int k = 0; k < 20; k++) begin
      pulse_reset(L5, RESET_MIN);
      #(60.0 * k);
      pulse_reset(L5, RESET_MIN);
      #(2000.0);
    end

    // The last acquisition uses both crossings, L5 through one L5 pass
    checks_before = core_l5_checks;
    configure(window_word(0, 25), 32'h0, test_word(12, -40, 1, 0, 0), capture_word(64, 0, 2), l5_word(1'b1, 0));
    start_acquisition();
    poll_resume();
    finish_acquisition(2.0e6);
    if (!has_epoch(1) || !has_epoch(3)) begin
      fail("the acquisition after all resets did not capture epochs 1 and 3");
    end
    if (core_l5_checks == checks_before) begin
      fail("no L5 capture was replayed after the repeated L5 resets");
    end
    $display("reset_cross: START survives ring resets from %0d cycles, all resets after %0.0f ns", taken_at, wait_ns);

    start_after_ring_reset();
    aborts_in_core_stop();
    control_sweep_at_core_reset();
  endtask

  // Ring reset while core_clk is stopped in dwell 0, a START in the first
  // frame the node takes after the release and STATUS in the next. The
  // acquisition goes on, so the START must either run after it or end as
  // START_DROPPED, and STATUS must not show the acquisition as idle. l5_clk
  // stays stopped, as the acquisition has L5 off, to keep the run short.
  task automatic start_after_ring_reset();
    logic [47:0] frame;
    logic [47:0] frames [2];
    logic [31:0] status;
    int origin;
    realtime released;
    realtime deadline;
    real hold;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(0, 64), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, 3), l5_word(1'b0, 0));
    halt(L5);
    origin = l1_index / epoch_len;
    if (l1_index > (origin + 1) * epoch_len - 500) begin
      wait_l1_sample((origin + 1) * epoch_len + 100);
    end
    start_acquisition();
    origin = l1_index / epoch_len;
    idle_core_until((origin + 2) * epoch_len - 300);
    wait_l1_sample((origin + 2) * epoch_len + 50);
    halt(CORE);

    // Reset, then bytes from the third ring_clk edge after the release
    ring_take();
    #(0.37 + real'($urandom_range(0, 997)) / 1000.0 * RING_PERIOD);
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    ring_rst_n = 1'b1;
    released = $realtime;
    shadow_reset();
    frames[0] = make_frame(2'd1, NODE, REG_CONTROL, START);
    frames[1] = make_frame(2'd0, NODE, REG_STATUS, 32'h0);
    while (ring_live < 2) begin
      @(negedge ring_clk);
    end
    for (int f = 0; f < 2; f++) begin
      for (int k = 0; k < 6; k++) begin
        ring_in = frames[f][8 * k +: 8];
        ring_in_valid = 1'b1;
        @(negedge ring_clk);
      end
    end
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    ring_collect(frame);
    if (frame !== make_frame(2'd3, NODE, REG_CONTROL, START)) begin
      fail($sformatf("START in the first frame after a ring reset came back as %012h", frame));
    end
    ring_collect(frame);
    ring_give();
    #(20000.0);
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0001,
               "STATUS 20 us after a START taken in the first frame after a ring reset, core_clk stopped in dwell 0");
    hold = real'($urandom_range(40, 80)) * 1000.0;
    if ($realtime < released + hold) begin
      #(released + hold - $realtime);
    end
    resume(CORE, random_gap(CORE), 1'b1);

    // The latched acquisition runs dwells 1 and 2 on epochs origin + 3 and
    // origin + 5, with core_clk stopped while the core only waits.
    wait_l1_sample((origin + 2) * epoch_len + 2100);
    idle_core_until((origin + 4) * epoch_len - 300);
    wait_l1_sample((origin + 4) * epoch_len + 600);
    idle_core_until((origin + 6) * epoch_len - 300);
    deadline = $realtime + 60000.0;
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < deadline) begin
      #(2000.0);
      reg_read(REG_STATUS, status);
    end
    if (!status[0]) begin
      if (!status[5]) begin
        fail($sformatf("START taken in the first frame after a ring reset, core_clk stopped in dwell 0: status %08h at the end, so the START neither ran nor set START_DROPPED",
                       status));
      end
      if (status[3:1] != 3'b001 || status[15:8] != 8'd3) begin
        fail($sformatf("status %08h after a ring reset in dwell 0, expected DONE after the 3 dwells latched", status));
      end
    end
    else if (status[15:8] != 8'd0) begin
      fail($sformatf("status %08h 60 us after the last dwell latched before the ring reset should have ended", status));
    end
    else begin
      ring_write(REG_CONTROL, ABORT);
      wait_idle(50000.0, status);
    end
    ring_write(REG_CONTROL, CLEAR);
    resume(L5, random_gap(L5), 1'b1);
    $display("reset_cross: START in the first frame after a ring reset read back %08h, core_clk restarted after %0.0f ns, status %08h",
             frame[47:16], hold, status);
  endtask

  // ABORTs written while the core cannot take them: one, two and three inside
  // a core_clk stop, then two while the link to the core is down after a ring
  // reset. The first ends the acquisition as ABORTED and every later one meets
  // an ABORT that still waits for the core, so it sets ABORT_DROPPED. l5_clk
  // stays stopped, as the acquisitions have L5 off, to keep the run short.
  task automatic aborts_in_core_stop();
    string situation;
    realtime restarted;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(0, 16), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, 255), l5_word(1'b0, 0));
    halt(L5);
    for (int count = 1; count <= 3; count++) begin
      situation = $sformatf("%0d ABORTs in one core_clk stop", count);
      start_acquisition();
      #(3000.0 + 1000.0 * count);
      halt(CORE);
      for (int k = 0; k < count; k++) begin
        ring_write(REG_CONTROL, ABORT);
      end
      expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0001, {situation, ": STATUS before the restart"});
      #(1000.0);
      resume(CORE, random_gap(CORE), 1'b1);
      restarted = $realtime;
      abort_outcome(situation, restarted, count > 1);
    end

    // Ring reset with core_clk stopped keeps the link down until the restart
    situation = "2 ABORTs with the link to the core down after a ring reset";
    start_acquisition();
    #(4000.0);
    halt(CORE);
    ring_take();
    #(0.37 + real'($urandom_range(0, 997)) / 1000.0 * RING_PERIOD);
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    ring_rst_n = 1'b1;
    ring_give();
    shadow_reset();
    wait (ring_live >= 3);
    #(10.0 * RING_PERIOD);
    ring_write(REG_CONTROL, ABORT);
    ring_write(REG_CONTROL, ABORT);
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0001, {situation, ": STATUS before the restart"});
    #(1000.0);
    resume(CORE, random_gap(CORE), 1'b1);
    restarted = $realtime;
    abort_outcome(situation, restarted, 1'b1);
    resume(L5, random_gap(L5), 1'b1);
  endtask

  // BUSY must fall within 60 us of the restart, which covers the drain of a
  // running pass. A BUSY that stays set is failed, then ended by one more ABORT.
  task automatic abort_outcome(input string situation, input realtime restarted, input bit dropped);
    logic [31:0] status;
    logic [31:0] expected;
    reg_read(REG_STATUS, status);
    while (status[0] && $realtime < restarted + 60000.0) begin
      #(1000.0);
      reg_read(REG_STATUS, status);
    end
    if (status[0]) begin
      fail($sformatf("%s: BUSY still set 60 us after core_clk restarted, status %08h", situation, status));
      ring_write(REG_CONTROL, ABORT);
      reg_read(REG_STATUS, status);
      while (status[0] && $realtime < restarted + 120000.0) begin
        #(1000.0);
        reg_read(REG_STATUS, status);
      end
      if (status[0]) begin
        fail($sformatf("%s: BUSY still set after one more ABORT, status %08h", situation, status));
      end
    end
    else begin
      expected = dropped ? 32'h0000_0044 : 32'h0000_0004;
      if ((status & 32'h0000_007F) != expected) begin
        fail($sformatf("%s: status %08h, expected ABORTED%s", situation, status,
                       dropped ? " and ABORT_DROPPED" : " alone"));
      end
      $display("reset_cross: %s, BUSY low %0.0f ns after the restart, status %08h", situation,
               $realtime - restarted, status);
    end
    ring_write(REG_CONTROL, CLEAR);
  endtask

  // A CONTROL write placed by hand against a core reset. core_rst_n falls at
  // a random point after ring_clk edge 11 of the case, and the write of offset
  // k acts at edge 11 + k, so offset 0 is the last edge before the fall and
  // offset 1 the first after it. A frame that ring_send_at aims at edge N has
  // its last byte taken at edge N + 7 and acts in the next cycle, at N + 8.
  task automatic control_at_core_reset(input logic [31:0] control, input int offset, output logic [31:0] status,
                                       output real hold);
    logic [47:0] frame;
    realtime released;
    int now;
    hold = 125.0 + real'($urandom_range(0, 375));
    ring_take();
    now = 0;
    fork
      begin
        repeat (11) @(posedge ring_clk);
        #(1.0 + real'($urandom_range(0, 380)) / 10.0);
        core_rst_n = 1'b0;
        #(hold);
        core_rst_n = 1'b1;
        released = $realtime;
      end
      begin
        ring_send_at(now, 3 + offset, make_frame(2'd1, NODE, REG_CONTROL, control));
        ring_collect(frame);
      end
    join
    ring_give();
    if (frame !== make_frame(2'd3, NODE, REG_CONTROL, control)) begin
      fail($sformatf("CONTROL %0h at offset %0d of a core reset came back as frame %012h", control, offset, frame));
    end
    if ($realtime < released + 3000.0) begin
      #(released + 3000.0 - $realtime);
    end
    reg_read(REG_STATUS, status);
  endtask

  // Waits out a boundary that is less than margin samples ahead
  task automatic clear_of_boundary(input int margin);
    int next;
    next = (l1_index / epoch_len + 1) * epoch_len;
    if (next - l1_index < margin) begin
      wait_l1_sample(next + 50);
    end
  endtask

  // Ends a one-dwell acquisition that the core took less than 3 us ago and
  // that waits for the next boundary. core_clk stops until its capture ends.
  task automatic finish_to_done(input string situation, output logic [31:0] status);
    #(3000.0);
    halt(CORE);
    wait_l1_sample((l1_index / epoch_len + 2) * epoch_len - 100);
    resume(CORE, random_gap(CORE), 1'b1);
    wait_idle(50000.0, status);
    if (status[6:0] != 7'h02) begin
      fail($sformatf("%s: status %08h at the end, expected DONE alone", situation, status));
    end
  endtask

  task automatic acquisition_to_done(output logic [31:0] status);
    ring_write(REG_CONTROL, CLEAR);
    clear_of_boundary(300);
    start_acquisition();
    finish_to_done("bench: acquisition ahead of a CONTROL write at a core reset", status);
  endtask

  // Ends anything still busy, so that one failed case does not spoil the next
  task automatic settle(inout logic [31:0] status);
    if (status[0]) begin
      ring_write(REG_CONTROL, ABORT);
      wait_idle(60000.0, status);
    end
  endtask

  // START, CLEAR and ABORT acting at each ring_clk edge from three before the
  // fall of core_rst_n to eight after it, first with the core idle after DONE,
  // then with an acquisition running. l5_clk stays stopped, as the
  // acquisitions have L5 off, to keep the run short. The outcome strings hold
  // one letter per offset: R a START that ran (to DONE when idle, aborted by
  // the bench when busy), E a START or ABORT whose acquisition the reset
  // ended without a status bit, S START_DROPPED, C cleared, A ABORTED,
  // D ABORT_DROPPED, x failed. An ABORT written before the fall while busy may
  // end as E: a core reset that meets an acquisition which the ring node still
  // shows busy sets no status bit, even when the core has just ended it.
  task automatic control_sweep_at_core_reset();
    logic [31:0] status;
    logic [31:0] busy_status;
    logic [31:0] control;
    real hold;
    string kind;
    string idle_start;
    string idle_clear;
    string idle_abort;
    string busy_start;
    string busy_clear;
    string busy_abort;
    string letter;
    string expected;
    ring_write(REG_CONTROL, CLEAR);
    configure(window_word(0, 16), 32'h0, test_word(127, -128, 0, 0, 0), capture_word(64, 0, 1), l5_word(1'b0, 0));
    halt(L5);

    // Core idle after DONE
    status = '0;
    for (int offset = -3; offset <= 8; offset++) begin
      if (status[6:0] != 7'h02) begin
        acquisition_to_done(status);
      end
      control_at_core_reset(ABORT, offset, status, hold);
      if (status[6:0] != 7'h42) begin
        fail($sformatf("idle ABORT at offset %0d of a core reset held %0.0f ns: STATUS %08h, expected DONE and ABORT_DROPPED",
                       offset, hold, status));
        idle_abort = {idle_abort, "x"};
      end
      else begin
        idle_abort = {idle_abort, "D"};
      end
      settle(status);

      if (!status[1] || status[0]) begin
        acquisition_to_done(status);
      end
      control_at_core_reset(CLEAR, offset, status, hold);
      if (status[6:0] != 7'h00) begin
        fail($sformatf("idle CLEAR at offset %0d of a core reset held %0.0f ns: STATUS %08h, expected DONE cleared and no status bit",
                       offset, hold, status));
        idle_clear = {idle_clear, "x"};
      end
      else begin
        idle_clear = {idle_clear, "C"};
      end
      settle(status);

      // A START taken must run at once, so it goes in well ahead of a boundary
      acquisition_to_done(status);
      clear_of_boundary(800);
      latch_configuration();
      control_at_core_reset(START, offset, status, hold);
      if (status[0] && status[6:1] == 0) begin
        finish_to_done($sformatf("idle START at offset %0d of a core reset held %0.0f ns", offset, hold), status);
        letter = status[6:0] == 7'h02 ? "R" : "x";
      end
      else if (!status[0] && status[6:0] == 7'h00 && offset <= 0) begin
        letter = "E";
      end
      else begin
        if (!status[0] && status[1]) begin
          fail($sformatf("idle START at offset %0d of a core reset held %0.0f ns: STATUS %08h, so the START was neither taken nor dropped and DONE of the earlier acquisition is still set",
                         offset, hold, status));
        end
        else if (offset <= 0) begin
          fail($sformatf("idle START at offset %0d of a core reset held %0.0f ns: STATUS %08h, expected BUSY or no status bit",
                         offset, hold, status));
        end
        else begin
          fail($sformatf("idle START at offset %0d of a core reset held %0.0f ns: STATUS %08h, expected BUSY",
                         offset, hold, status));
        end
        letter = "x";
        settle(status);
      end
      idle_start = {idle_start, letter};
    end

    // Acquisition running. The CLEAR case first has a configuration write
    // dropped, so that CFG_DROPPED shows whether the CLEAR acted.
    for (int offset = -3; offset <= 8; offset++) begin
      for (int k = 0; k < 3; k++) begin
        case (k)
          0: begin
            control = START;
            kind = "START";
            expected = "START_DROPPED, or BUSY and then ABORTED after an ABORT";
          end
          1: begin
            control = CLEAR;
            kind = "CLEAR";
            expected = "BUSY low and no status bit";
          end
          default: begin
            control = ABORT;
            kind = "ABORT";
            expected = "BUSY low with ABORTED or ABORT_DROPPED, or no status bit if written before the fall";
          end
        endcase
        ring_write(REG_CONTROL, CLEAR);
        start_acquisition();
        #(2000.0);
        if (k == 1) begin
          ring_write(REG_CAPTURE, reg_capture);
        end
        reg_read(REG_STATUS, busy_status);
        if (!busy_status[0] || (k == 1 && !busy_status[4])) begin
          fail($sformatf("bench: STATUS %08h before the busy %s at offset %0d of a core reset", busy_status, kind, offset));
        end
        if (k == 0) begin
          latch_configuration();
        end
        control_at_core_reset(control, offset, status, hold);
        letter = "x";
        if (k == 0 && status[0] && status[6:1] == 0) begin
          ring_write(REG_CONTROL, ABORT);
          wait_idle(60000.0, status);
          if (status[6:0] == 7'h04) begin
            letter = "R";
          end
        end
        else if (!status[0]) begin
          case (k)
            0: letter = status[6:0] == 7'h20 ? "S" : "x";
            1: letter = status[6:0] == 7'h00 ? "C" : "x";
            default: begin
              if (status[6:0] == 7'h04) begin
                letter = "A";
              end
              else if (status[6:0] == 7'h40) begin
                letter = "D";
              end
              else if (status[6:0] == 7'h00 && offset <= 0) begin
                letter = "E";
              end
            end
          endcase
        end
        if (letter == "x") begin
          fail($sformatf("busy %s at offset %0d of a core reset held %0.0f ns: outcome STATUS %08h (%08h before), expected %s",
                         kind, offset, hold, status, busy_status, expected));
          settle(status);
        end
        case (k)
          0: busy_start = {busy_start, letter};
          1: busy_clear = {busy_clear, letter};
          default: busy_abort = {busy_abort, letter};
        endcase
      end
    end
    ring_write(REG_CONTROL, CLEAR);
    resume(L5, random_gap(L5), 1'b1);
    $display("reset_cross: CONTROL at offsets -3 to +8 of a core reset, idle START %s CLEAR %s ABORT %s, busy START %s CLEAR %s ABORT %s",
             idle_start, idle_clear, idle_abort, busy_start, busy_clear, busy_abort);
  endtask

  // L5 increments by the definition (block plan, Doppler power and L5
  // evidence), computed from the samples the bench drove
  localparam int L5_INCREMENT [64] = '{-28, -25, -23, -21, -19, -17, -15, -14, -12, -11, -10, -9, -8, -6, -5, -4,
                                       -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13,
                                       14, 15, 16, 17, 19, 20, 21, 22, 23, 24, 26, 27, 28, 29, 30, 31,
                                       32, 33, 34, 35, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 52};
  localparam int DFT_COS [16] = '{64, 59, 45, 24, 0, -24, -45, -59, -64, -59, -45, -24, 0, 24, 45, 59};
  localparam int DFT_SIN [16] = '{0, 24, 45, 59, 64, 59, 45, 24, 0, -24, -45, -59, -64, -59, -45, -24};
  localparam int L5_LOW [16] = '{0, 0, 1, 2, 2, 3, 4, 5, 10, 10, 11, 12, 13, 13, 14, 15};
  localparam int OCTANT_COS [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int OCTANT_SIN [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  bit l5_chips [10230];
  int l5_wiped_i [];
  int l5_wiped_q [];

  function automatic void make_l5_code(input logic [12:0] xb_init);
    logic [12:0] xa;
    logic [12:0] xb;
    xa = 13'h1FFF;
    xb = xb_init;
    for (int c = 0; c < 10230; c++) begin
      if (c == 8190) begin
        xa = 13'h1FFF;
      end
      l5_chips[c] = xa[12] ^ xb[12];
      xa = {xa[11:0], xa[8] ^ xa[9] ^ xa[11] ^ xa[12]};
      xb = {xb[11:0], xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12]};
    end
  endfunction

  // Sign bits of the capture from sample first, with the L5 carrier wiped off
  function automatic void wipe_l5_capture(input int first, input logic [31:0] doppler);
    logic [31:0] word;
    logic [31:0] phase;
    logic [3:0] nibble;
    int i;
    int q;
    word = 32'((longint'($signed(doppler)) * 39151) >>> 18);
    l5_wiped_i = new[l5_len];
    l5_wiped_q = new[l5_len];
    for (int s = 0; s < l5_len; s++) begin
      nibble = l5_raw(first + s);
      i = nibble[3] ? -1 : 1;
      q = nibble[1] ? -1 : 1;
      phase = 32'(s) * word;
      l5_wiped_i[s] = i * OCTANT_COS[phase[31:29]] + q * OCTANT_SIN[phase[31:29]];
      l5_wiped_q[s] = q * OCTANT_COS[phase[31:29]] - i * OCTANT_SIN[phase[31:29]];
    end
  endfunction

  function automatic longint dft_power(input int psum_i [16], input int psum_q [16], input int k);
    longint re;
    longint im;
    re = 0;
    im = 0;
    for (int n = 0; n < 16; n++) begin
      re += psum_i[n] * DFT_COS[(n * k) % 16] + psum_q[n] * DFT_SIN[(n * k) % 16];
      im += psum_q[n] * DFT_COS[(n * k) % 16] - psum_i[n] * DFT_SIN[(n * k) % 16];
    end
    re = re >>> 6;
    im = im >>> 6;
    return re * re + im * im;
  endfunction

  // Increments of one L5 pass over the L1 phases given, one group each: the
  // noise scale from the first sweep of all its lanes, then for each group
  // and bin the largest power over ten lanes, both sweeps and bins lo, lo+1
  function automatic void l5_pass_increments(input int l1_phases [$], input int adjust, input int shift,
                                             output int increments [$]);
    int lanes;
    int phase;
    int start;
    int epoch;
    int interval;
    int psum_i [16];
    int psum_q [16];
    int flip_i [16];
    int flip_q [16];
    longint acc_i [16];
    longint acc_q [16];
    longint as_read [][16];
    longint both [][16];
    longint total;
    longint scale;
    longint best [16];
    longint z5;
    longint index;
    int chip;
    lanes = 10 * l1_phases.size();
    interval = 5 * cap_words / 2;
    as_read = new[lanes];
    both = new[lanes];
    total = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      phase = (10 * l1_phases[lane / 10] + adjust + lane % 10 - 5 + 20460) % 20460;
      foreach (acc_i[n]) begin
        acc_i[n] = 0;
        acc_q[n] = 0;
      end
      for (int s = 0; s < l5_len; s++) begin
        chip = l5_chips[((s + phase) / 2) % 10230] ? -1 : 1;
        acc_i[s / interval] += chip * l5_wiped_i[s];
        acc_q[s / interval] += chip * l5_wiped_q[s];
      end
      start = (20460 - phase) % 20460;
      epoch = start < l5_len ? start / interval : 15;
      for (int n = 0; n < 16; n++) begin
        acc_i[n] = acc_i[n] >>> shift;
        acc_q[n] = acc_q[n] >>> shift;
        psum_i[n] = int'(acc_i[n] > 127 ? 127 : acc_i[n] < -128 ? -128 : acc_i[n]);
        psum_q[n] = int'(acc_q[n] > 127 ? 127 : acc_q[n] < -128 ? -128 : acc_q[n]);
        flip_i[n] = n > epoch ? -psum_i[n] : psum_i[n];
        flip_q[n] = n > epoch ? -psum_q[n] : psum_q[n];
      end
      for (int k = 0; k < 16; k++) begin
        as_read[lane][k] = dft_power(psum_i, psum_q, k);
        both[lane][k] = dft_power(flip_i, flip_q, k);
        if (as_read[lane][k] > both[lane][k]) begin
          both[lane][k] = as_read[lane][k];
        end
        total += as_read[lane][k];
      end
    end
    scale = (longint'(lanes) << 26) / (total > 0 ? total : 1);
    if (scale > 65535) begin
      scale = 65535;
    end
    increments.delete();
    for (int g = 0; g < l1_phases.size(); g++) begin
      foreach (best[k]) begin
        best[k] = 0;
        for (int lane = 10 * g; lane < 10 * g + 10; lane++) begin
          if (both[lane][k] > best[k]) begin
            best[k] = both[lane][k];
          end
        end
      end
      for (int b = 0; b < 16; b++) begin
        z5 = best[L5_LOW[b]] > best[(L5_LOW[b] + 1) % 16] ? best[L5_LOW[b]] : best[(L5_LOW[b] + 1) % 16];
        index = (z5 * scale) >>> 20;
        increments.push_back(L5_INCREMENT[index > 63 ? 63 : index]);
      end
    end
  endfunction

  // Stops l1_clk for a moment in the middle of every epoch, so that every L1
  // capture is flagged and makes no update
  bit l1_flagging = 1'b0;
  int flag_series = 0;

  task automatic flag_l1_epochs(input int series);
    int epoch;
    while (l1_flagging && series == flag_series) begin
      epoch = l1_index / epoch_len;
      wait_l1_sample(epoch * epoch_len + epoch_len / 2);
      if (!l1_flagging || series != flag_series) begin
        break;
      end
      stop_domain(L1, 150.0, random_gap(L1));
      wait_l1_sample((epoch + 1) * epoch_len + 20);
    end
  endtask

  // L5 increments at 32 lanes. Each acquisition has a flagged full-window
  // dwell 0 and one list dwell whose L5 passes take the phases in window
  // order, since every cell is still 0. L5_PHASE_ADJ puts chip 0 of every
  // lane inside the capture, so the epoch index of each lane counts. With
  // ACCEPT_TH 0 a cell is reported exactly when its increment is 0 or more.
  int lanes32_groups = 3;
  int lanes32_runs = 8;

  task automatic run_lanes32();
    logic [31:0] value;
    logic [31:0] passes;
    logic [31:0] counted;
    logic [12:0] xb_init;
    int l5_passes;
    int window_start;
    int window;
    int origin;
    int first;
    int adjust;
    int phases [$];
    int increments [$];
    int expected [int];
    int got;
    int key;
    int wrong;
    int failed_runs;
    int cells;
    int base;
    int group_wrong [$];
    string differ;
    void'($value$plusargs("groups=%d", lanes32_groups));
    void'($value$plusargs("runs=%d", lanes32_runs));
    l5_passes = 11;
    window = lanes32_groups * l5_passes;
    failed_runs = 0;
    cells = 0;
    release_resets();
    for (int run = 0; run < lanes32_runs; run++) begin
      window_start = $urandom_range(0, 2045);
      adjust = (20460 * 2 - 10 * window_start - 10 * window - 10 - $urandom_range(0, 2540 - 10 * window - 40)) % 20460;
      xb_init = 13'($urandom_range(1, 8191));
      reg_write(REG_CODE, {3'd0, xb_init, 16'h03FF});
      configure(window_word(window_start, window), 32'h0, test_word(0, -128, l5_passes, 0, 0), capture_word(64, 200, 2),
                l5_word(1'b1, adjust));
      make_l5_code(xb_init);
      base = reports.size();
      start_acquisition();
      poll_resume();
      origin = l1_index / epoch_len;
      l1_flagging = 1'b1;
      flag_series++;
      fork
        flag_l1_epochs(flag_series);
      join_none
      idle_core_until((origin + 2) * epoch_len - 300);
      wait_l1_sample((origin + 2) * epoch_len + 500);
      idle_core_until((origin + 4) * epoch_len - 300);
      finish_acquisition(2.0e6);
      l1_flagging = 1'b0;
      reg_read(REG_CORE_CAPTURES, value);
      reg_read(REG_CORE_PASSES, passes);
      reg_read(REG_CORE_REPORTS, counted);
      check_reports(base, counted, 1'b1);
      first = l5_from_low(last_core_l5[31:16]);
      if (value[7:0] != 2 || value[23:16] != 2 || passes[31:16] != l5_passes || counted[31:16] != 0
          || first < 0 || boundary_of(first) != origin + 3) begin
        fail($sformatf("bench: lanes32 acquisition %0d ran with core captures %08h, passes %08h, reports %08h, L5 capture of boundary %0d; it needs two flagged L1 captures, %0d L5 passes from boundary %0d and no deferral",
                       run, value, passes, counted, first < 0 ? -1 : boundary_of(first), l5_passes, origin + 3));
        continue;
      end

      // expected reports of the list dwell, keyed by cell
      wipe_l5_capture(first, 32'h0);
      expected.delete();
      for (int pass = 0; pass < l5_passes; pass++) begin
        phases.delete();
        for (int g = 0; g < lanes32_groups; g++) begin
          phases.push_back((window_start + lanes32_groups * pass + g) % 2046);
        end
        l5_pass_increments(phases, adjust, 0, increments);
        foreach (increments[k]) begin
          expected[phases[k / 16] * 16 + k % 16] = increments[k];
        end
      end

      wrong = 0;
      group_wrong.delete();
      for (int g = 0; g < lanes32_groups; g++) begin
        group_wrong.push_back(0);
      end
      for (int k = base; k < reports.size(); k++) begin
        key = int'(reports[k][30:16]);
        got = int'($signed(reports[k][15:8]));
        if (!reports[k][31] || reports[k][7:0] != 8'd1 || !expected.exists(key)) begin
          fail($sformatf("lanes32 acquisition %0d: report %08h is no L5 report of a candidate of dwell 1", run,
                         reports[k]));
          wrong++;
        end
        else begin
          if (got != expected[key]) begin
            fail($sformatf("lanes32 acquisition %0d: cell (phase %0d, bin %0d), window index %0d, L5 pass %0d, group %0d, reported with %0d where the definition gives %0d",
                           run, key / 16, key % 16, (key / 16 - window_start + 2046) % 2046,
                           (key / 16 - window_start + 2046) % 2046 / lanes32_groups,
                           (key / 16 - window_start + 2046) % 2046 % lanes32_groups, got, expected[key]));
            wrong++;
            group_wrong[(key / 16 - window_start + 2046) % 2046 % lanes32_groups]++;
          end
          expected[key] = -1000;
        end
      end
      foreach (expected[key]) begin
        if (expected[key] >= 0) begin
          fail($sformatf("lanes32 acquisition %0d: cell (phase %0d, bin %0d), window index %0d, L5 pass %0d, group %0d, not reported although the definition gives %0d",
                         run, key / 16, key % 16, (key / 16 - window_start + 2046) % 2046,
                         (key / 16 - window_start + 2046) % 2046 / lanes32_groups,
                         (key / 16 - window_start + 2046) % 2046 % lanes32_groups, expected[key]));
          wrong++;
          group_wrong[(key / 16 - window_start + 2046) % 2046 % lanes32_groups]++;
        end
      end
      cells += window * 16;
      if (wrong > 0) begin
        failed_runs++;
      end
      differ = "";
      foreach (group_wrong[g]) begin
        differ = {differ, $sformatf(" %0d", group_wrong[g])};
      end
      $display("lanes32: acquisition %0d, WIN_START %0d, L5_PHASE_ADJ %0d, L5 capture from sample %0d, %0d reports, cells that differ by group:%s",
               run, window_start, adjust, first, reports.size() - base, differ);
    end
    $display("lanes32: %0d of %0d acquisitions with cells that differ from the definition, %0d cells compared",
             failed_runs, lanes32_runs, cells);
  endtask

  // Run selection and watchdog
  real watchdog_ns = 2.0e7;

  initial begin
    make_ca_code(10'h3FF);
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("poll_ns=%f", poll_interval));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "lanes32") begin
      watchdog_ns = 1.0e8;
    end
    fork
      poll_loop();
    join_none
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not finish", test_name));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": begin
        run_case("workload");
        $display("FIGURE pass_cycles %0d", pass_figure);
        if (pass_figure == 0 || pass_figure > 4 * cap_words + 52) begin
          fail($sformatf("L1 pass took %0d cycles, limit %0d", pass_figure, 4 * cap_words + 52));
        end
      end
      "list": begin
        run_case("list");
        $display("FIGURE compaction_cycles %0d", compaction_figure);
        if (compaction_figure == 0 || compaction_figure > 520) begin
          fail($sformatf("compaction took %0d cycles, limit 520", compaction_figure));
        end
        reset_for_case();
        all_dismissed_in_first_dwell();
      end
      "noise": begin
        run_case("noise");
        reset_for_case();
        run_case("quiet");
      end
      "window": run_case("window");
      "evidence": begin
        run_case("evidence");
        reset_for_case();
        run_case("epoch");
        reset_for_case();
        run_short_pairing();
        reset_for_case();
        l5_stop_in_late_wait();
      end
      "restart": run_restart();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "l5off": run_l5off();
      "stale": run_stale();
      "reset_each": run_reset_each();
      "reset_cross": run_reset_cross();
      "lanes32": run_lanes32();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

endmodule
