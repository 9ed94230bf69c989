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

  always @(negedge l5_clk) begin
    l5_ack_seen = stop_l5_ack;
  end

  always @(negedge l5_rst_n) begin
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
    hits = stops_inside(l5_stop_marks, first, first + l5_len, 20, unsure);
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
    logic [31:0] l1_read;
    int boundary_epoch;
    int epoch;
    if (l5_paired.exists(first)) begin
      return;
    end
    l5_paired[first] = 1'b1;
    reg_read(REG_CORE_L1_READ, l1_read);
    boundary_epoch = -1;
    foreach (boundaries[k]) begin
      if (boundaries[k].first == first) begin
        boundary_epoch = boundaries[k].epoch;
      end
    end
    epoch = epoch_from_low(l1_read[31:16]);
    if (!pair_epoch_valid || l1_read[31:16] != pair_epoch_low) begin
      fail($sformatf("L5 capture from sample %0d replayed while the L1 pass moved to epoch %0d, pairing undecided",
                     first, epoch));
      return;
    end
    l5_pair_checks++;
    if (verbose) begin
      $display("%0.0f ns: L5 capture of boundary %0d replayed beside L1 epoch %0d", $realtime, boundary_epoch, epoch);
    end
    if (boundary_epoch < epoch || boundary_epoch > epoch + 1) begin
      fail($sformatf("dwell of L1 epoch %0d replays the L5 capture of boundary %0d (sample %0d)", epoch,
                     boundary_epoch, first));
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
        if (verbose) begin
          $display("%0.0f ns: core read %0d L5 words from sample %0d, checksum %08h", $realtime, value[10:0], first, sum);
        end
        if (value[10:0] != l5_words[10:0]) begin
          fail($sformatf("core read %0d words in an L5 pass, expected %0d", value[10:0], l5_words));
        end
        if (first < 0) begin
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
  endtask

  // Start after a long idle interval, satellite moved at the start
  task automatic run_stale();
    logic [31:0] counted;
    logic [31:0] value;
    int epoch_at_start;
    int base;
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

  // Each reset alone in mid-traffic, at its minimum length
  task automatic run_reset_each();
    logic [31:0] status;
    logic [31:0] value;
    int restart_epoch;
    realtime ring_back;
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
    $display("reset_each: %0d L1 and %0d L5 captures checked, %0d core L1 reads", l1_captures_seen, l5_captures_seen,
             core_l1_checks);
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
      end
      "noise": run_case("noise");
      "window": run_case("window");
      "evidence": begin
        run_case("evidence");
        reset_for_case();
        run_case("epoch");
      end
      "restart": run_restart();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "l5off": run_l5off();
      "stale": run_stale();
      "reset_each": run_reset_each();
      "reset_cross": run_reset_cross();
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
