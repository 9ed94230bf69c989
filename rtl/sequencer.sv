// Acquisition sequencer: dwells, passes, capture ownership and the end of an acquisition
//
// A start latches the configuration, clears the cell store and arms both captures with a
// new generation. Each dwell takes an L1 capture of that generation and runs its L1
// passes, the DFT and test of one pass overlapping the next pass; a list dwell with L5
// on then takes an L5 capture and runs the L5 passes over the best candidates. The list
// is committed or compacted between dwells. An abort or an L1 reset stops the issue of
// passes, lets the running pass and test finish, and releases the capture buffers.
module sequencer
  import karajo_pkg::*;
  #(parameter int LANES = 32)
  (
  input  logic        clk,
  input  logic        rst_n,

  // ring link
  input  acq_cfg_t    cfg_in,
  input  logic        start,
  input  logic        abort_req,
  output logic        busy,
  output logic        end_done,
  output logic        end_aborted,
  output logic        end_l1_reset,
  output logic        start_dropped,
  output logic        abort_dropped,
  output acq_cfg_t    cfg,
  output logic [3:0]  state_code,
  output logic [7:0]  dwell,

  // capture links
  output logic        arm_new,
  output logic        l1_arm,
  output logic        l5_arm,
  input  logic        l1_full,
  input  logic        l1_current,
  input  logic        l1_flagged,
  input  logic [23:0] l1_boundary,
  output logic        l1_release,
  input  logic        l1_lost,
  output logic        l1_in_use,
  input  logic        l5_full,
  input  logic        l5_current,
  input  logic        l5_flagged,
  input  logic [23:0] l5_boundary,
  output logic        l5_release,
  input  logic        l5_lost,
  input  logic        l5_stopped,
  input  logic        l5_linked,
  output logic        l5_in_use,

  // front
  output logic        pass_start,
  output logic        pass_band,
  output logic [31:0] pass_nco,
  output logic [2:0]  pass_shift,
  output logic        pass_half,
  output logic        epoch_load,
  input  logic        pass_busy,
  input  logic        pass_done,
  input  logic        load_done,

  // phase loader
  output logic        load_go,
  output logic        load_go_band,
  output logic        load_go_list,
  output logic [10:0] load_go_base,
  output logic [10:0] load_go_total,
  input  logic        load_fed,
  input  logic        load_idle,

  // back
  output logic        clear_start,
  input  logic        clear_done,
  output logic        fft_start,
  output logic        fft_band,
  output logic        fft_half,
  output logic        fft_flagged,
  output logic [5:0]  fft_lanes,
  input  logic        fft_free,
  input  logic        test_done,
  output logic        test_band,
  output logic        test_list,
  output logic [9:0]  test_base,

  // survivor list and candidate table
  output logic        list_clear,
  output logic        build_clear,
  output logic        build_commit,
  output logic        compact_start,
  output logic        compact_stop,
  input  logic        compact_done,
  input  logic        list_mode,
  input  logic [9:0]  list_len,
  input  logic        list_overflow,
  input  logic        list_idle,
  output logic        select_clear,
  output logic [5:0]  select_limit,
  input  logic [5:0]  select_count,

  // status events
  output logic        l1_taken,
  output logic        l5_taken,
  output logic        l1_unread,
  output logic        l5_unread,
  output logic        l5_skipped,
  output logic        pass_follows,
  output logic        read_done,
  output logic        read_band
  );

  localparam int GROUPS = LANES / 10;

  localparam logic [10:0] L1_STEP = 11'(LANES);
  localparam logic [10:0] L5_STEP = 11'(GROUPS);

  // L5 carrier scale 39151 / 2^18, applied a bit at a time
  localparam logic [15:0] L5_SCALE = 16'd39151;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETUP,
    S_WAIT_L1,
    S_L1,
    S_WAIT_L5,
    S_L5,
    S_PRE_COMPACT,
    S_COMPACT,
    S_DWELL_END,
    S_DRAIN,
    S_FINISH
  } seq_state_t;

  seq_state_t  state;
  logic        stopped;
  logic        stop_l1;
  logic        arm_l5;

  // capture ownership
  logic        l1_owned;
  logic        l5_owned;
  logic        l1_gone;
  logic        l5_gone;
  logic        l5_skip;
  logic        l1_use_flagged;
  logic        l5_use_flagged;
  logic        l1_free_now;
  logic        l5_free_now;
  logic        l1_unread_now;
  logic        l5_unread_now;
  logic        l1_accept;
  logic        l5_accept;
  logic        l5_available;
  logic        l5_drop;
  logic [23:0] dwell_boundary;
  logic [23:0] l5_lag;
  logic        l5_next;
  logic        l5_previous;
  logic        l5_short;
  logic        l5_keep;
  logic        l5_fits;
  logic        l5_newer;
  logic        l5_wanted;
  logic        l5_stale;
  logic        l5_held;
  logic        l5_absent;
  logic [17:0] l5_wait_count;
  logic        l5_overdue;
  logic        l5_rejoin;

  // passes of the current phase
  logic        phase_band;
  logic        phase_list;
  logic [10:0] phase_total;
  logic [10:0] issue_base;
  logic [10:0] remaining;
  logic        more_passes;
  logic        last_pass;
  logic [5:0]  pass_lanes;
  logic        clear_busy;
  logic        half;
  logic [1:0]  half_free;
  logic        issue_go;
  logic        run_ending;
  logic        fft_go;
  logic        stop_now;
  logic        engine_empty;
  logic        phase_complete;
  logic        to_l5;
  logic        l1_seen;

  // pass in the front, pass waiting for the DFT, pass under test
  logic        run_valid;
  logic        run_band;
  logic        run_list;
  logic [9:0]  run_base;
  logic [5:0]  run_lanes;
  logic        run_last;
  logic        run_half;
  logic        run_flagged;
  logic        wait_valid;
  logic        wait_band;
  logic        wait_list;
  logic [9:0]  wait_base;
  logic [5:0]  wait_lanes;
  logic        wait_half;
  logic        wait_flagged;
  logic        test_busy;
  logic        test_half;

  // L5 carrier word
  logic [32:0] scale_acc;
  logic [33:0] scale_addend;
  // bit 0 is the product bit shifted out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] scale_low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] scale_high_sum;
  logic [15:0] scale_low;
  logic        scale_carry;
  logic [5:0]  scale_step;
  logic [31:0] w5;

  logic [7:0]  dwell_next;

  assign state_code = state;

  // the carrier word and shift follow the band, from values held while busy
  assign pass_nco   = pass_band ? w5 : cfg.doppler;
  assign pass_shift = pass_band ? cfg.psum_shift_l5 : cfg.psum_shift_l1;
  assign fft_band   = test_band;
  assign fft_half   = test_half;

  // The arm levels fall as soon as the acquisition stops, so that a capture domain
  // whose link comes up again during the drain keeps its reset capture length.
  assign l1_arm = busy && !stopped;
  assign l5_arm = arm_l5 && !stopped && !l5_rejoin;

  // the list is cleared with the start itself, so the first dwell set-up sees it empty
  assign list_clear = state == S_IDLE && start && !abort_req;
  assign stop_now   = abort_req || l1_lost;

  // capture rules
  // An L5 capture pairs with the dwell's L1 capture of epoch E when it began at
  // boundary E, or at E+1 with 512-word captures. Below 512 words an epoch is no
  // code period, so a capture of E+1 is off the planned L5 phases by 40N-20 half
  // chips. While the dwell can still take L5 evidence, an older capture or one
  // of E+1 that does not pair is given back unread, and a newer one makes the
  // dwell skip but stays for a later dwell. After that, a capture of boundary E
  // or older is given back too. Below 512 words one of E+1 stays until the next
  // dwell takes its L1 capture, which is of epoch E+1 when l1_clk stopped just
  // before that epoch. At 512 words the next capture pairs at lag 1 anyway.
  // The lag is exact while a capture waits less than 2^23 epochs.
  assign l5_short     = cfg.cap_words != 10'd512;
  assign l5_lag       = l5_boundary - dwell_boundary;
  assign l5_next      = l5_lag == 24'd1;
  assign l5_keep      = l5_next && l5_short;
  assign l5_previous  = l5_lag == 24'hffffff;
  assign l5_fits      = l5_lag == 24'd0 || (l5_next && !l5_short);
  assign l5_newer     = !l5_lag[23] && l5_lag[23:1] != 23'd0;
  assign l5_wanted    = state == S_L1 || state == S_WAIT_L5;
  assign l5_stale     = busy && l5_full && !l5_gone && !l5_release && !l5_owned && l5_current
                     && (l5_wanted ? !l5_fits && !l5_newer : !l5_newer && !l5_keep);
  assign l5_held      = busy && l5_full && !l5_gone && !l5_release && !l5_owned && l5_current
                     && l5_newer;
  // The L5 domain in reset, or never out of it because l5_clk has not run, raises no
  // stop acknowledge, so the link being down counts as absent as well as a stop.
  assign l5_absent    = l5_stopped || !l5_linked;
  // The L1 domain steps to epoch E+1 before the core sees the L1 capture of E
  // complete, unless l1_clk stopped just before the first sample of E+1. An L5
  // capture of boundary E or E+1, if one began, is then seen complete within
  // 235N + 1,420 cycles (start delay, 40N-20 samples, synchronizers) while l5_clk
  // runs. So the dwell skips 256N + 2,048 cycles after it took its L1 capture,
  // and never waits on a stopped l1_clk for a later step.
  assign l5_overdue   = l5_wait_count >= {cfg.cap_words, 8'd0} + 18'd2048;
  assign l5_available = l5_full && !l5_gone && !l5_release && !l5_owned && l5_current && l5_fits;
  assign l1_accept    = state == S_WAIT_L1 && !stop_now && l1_full && !l1_gone && !l1_release
                     && !l1_owned && l1_current;
  assign l5_accept    = state == S_WAIT_L5 && !stop_now && !l5_lost && !l5_skip && l5_available;

  assign l1_unread_now = l1_full && !l1_gone && !l1_release && !l1_owned
                      && (!busy || !l1_current || state == S_FINISH);
  assign l5_unread_now = l5_full && !l5_gone && !l5_release && !l5_owned
                      && (!busy || !l5_current || state == S_FINISH || l5_drop || l5_stale);
  assign l1_free_now   = l1_owned && !l1_lost
                      && ((run_ending && run_last && !run_band) || state == S_FINISH);
  assign l5_free_now   = l5_owned && !l5_lost
                      && ((run_ending && run_last && run_band) || state == S_FINISH);

  assign l1_in_use = l1_owned || (run_valid && !run_band);
  assign l5_in_use = l5_owned || (run_valid && run_band);

  // size of the next pass
  assign remaining   = phase_total - issue_base;
  assign more_passes = issue_base < phase_total;
  always_comb begin
    if (phase_band) begin
      last_pass = remaining <= L5_STEP;
      if (remaining >= L5_STEP) begin
        pass_lanes = 6'(10 * GROUPS);
      end else if (remaining == 11'd2) begin
        pass_lanes = 6'd20;
      end else begin
        pass_lanes = 6'd10;
      end
    end else begin
      last_pass = remaining <= L1_STEP;
      if (remaining >= L1_STEP) begin
        pass_lanes = 6'(LANES);
      end else begin
        pass_lanes = remaining[5:0];
      end
    end
  end

  // pass and DFT issue
  assign run_ending = run_valid && pass_done;
  assign fft_go   = wait_valid && !test_busy && !stop_now && state != S_DRAIN;
  assign issue_go = (state == S_L1 || state == S_L5) && !stop_now && more_passes
                 && !(phase_band && l5_skip) && !clear_busy
                 && load_fed && load_done && !load_go && (!pass_busy || pass_done)
                 && (!run_valid || run_ending) && !pass_start && (!wait_valid || fft_go)
                 && half_free[half];

  // lane epoch load
  // The second sweep of an L5 DFT reads the lane epochs while the next pass runs,
  // and at 30 lanes it can outlast that pass. The lanes load the epochs of a pass
  // once it has ended and the DFT before it has left the other half of u_psum_buf,
  // so the epochs change with their half. A pass issued in the same cycle clears
  // its lanes' epochs two cycles after the load, because its start has two more
  // register stages.
  assign epoch_load = (run_ending && (half_free[!run_half] || fft_free)) || (fft_free && wait_valid);

  assign engine_empty   = !run_valid && !wait_valid && !test_busy;
  assign phase_complete = engine_empty && load_idle && list_idle
                       && (!more_passes || (phase_band && l5_skip));

  // after the L1 passes of a list dwell
  assign to_l5   = arm_l5 && select_count != 6'd0 && !l5_skip;
  assign l5_drop = state == S_L1 && phase_complete && !to_l5 && !l5_newer && !l5_keep;

  assign dwell_next = (dwell == 8'd255) ? dwell : dwell + 8'd1;

  // W5 = floor(DOPPLER * 39151 / 2^18), one multiplier bit in two cycles
  // The 34-bit add is split at bit 17 with a registered carry, because a full-width
  // add does not fit one cycle and W5 is needed only at the first L5 pass.
  assign scale_addend   = L5_SCALE[scale_step[4:1]] ? {{2{cfg.doppler[31]}}, cfg.doppler} : 34'd0;
  assign scale_low_sum  = {1'b0, scale_acc[16:0]} + {1'b0, scale_addend[16:0]};
  assign scale_high_sum = {scale_acc[32], scale_acc[32:17]} + scale_addend[33:17] + 17'(scale_carry);
  assign w5             = {scale_acc[32], scale_acc[32:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_acc   <= '0;
      scale_low   <= '0;
      scale_carry <= 1'b0;
      scale_step  <= 6'd32;
    end else if (state == S_IDLE && start && !abort_req) begin
      scale_acc  <= '0;
      scale_step <= 6'd0;
    end else if (!scale_step[5]) begin
      if (!scale_step[0]) begin
        scale_low   <= scale_low_sum[16:1];
        scale_carry <= scale_low_sum[17];
      end else begin
        scale_acc <= {scale_high_sum, scale_low};
      end
      scale_step <= scale_step + 6'd1;
    end
  end

  // capture links
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_owned       <= 1'b0;
      l5_owned       <= 1'b0;
      l1_gone        <= 1'b0;
      l5_gone        <= 1'b0;
      l1_release     <= 1'b0;
      l5_release     <= 1'b0;
      l1_use_flagged <= 1'b0;
      l5_use_flagged <= 1'b0;
      dwell_boundary <= '0;
      l5_wait_count  <= '0;
      l5_rejoin      <= 1'b0;
      l1_taken       <= 1'b0;
      l5_taken       <= 1'b0;
      l1_unread      <= 1'b0;
      l5_unread      <= 1'b0;
    end else begin
      l1_release <= l1_unread_now || l1_free_now;
      l5_release <= l5_unread_now || l5_free_now;
      l1_unread  <= l1_unread_now;
      l5_unread  <= l5_unread_now;
      l1_taken   <= l1_accept;
      l5_taken   <= l5_accept;

      // a lost capture is forgotten until the crossing has cleared it
      if (l1_lost) begin
        l1_gone <= 1'b1;
      end else if (!l1_full) begin
        l1_gone <= 1'b0;
      end
      if (l5_lost) begin
        l5_gone <= 1'b1;
      end else if (!l5_full) begin
        l5_gone <= 1'b0;
      end

      // Below 512 words, an L5 reset before the dwell gives u_l1_buf back, or a
      // capture given back one epoch off the dwell's own, leaves the L5 domain a
      // boundary out of step with the L1 captures, and a capture of lag 1 does not
      // pair. Its arm level then stays low until the next u_l1_buf release, so that
      // both domains start at the boundary of the next dwell.
      if (!busy || l1_free_now) begin
        l5_rejoin <= 1'b0;
      end else if (l5_short && ((l5_lost && (state == S_SETUP || state == S_WAIT_L1 || l1_owned))
                                || (l5_stale && (l5_next || l5_previous)))) begin
        l5_rejoin <= 1'b1;
      end

      if (l1_accept) begin
        l5_wait_count <= '0;
      end else if (busy && !l5_overdue) begin
        l5_wait_count <= l5_wait_count + 18'd1;
      end

      if (l1_lost || l1_free_now) begin
        l1_owned <= 1'b0;
      end else if (l1_accept) begin
        l1_owned       <= 1'b1;
        l1_use_flagged <= l1_flagged;
        dwell_boundary <= l1_boundary;
      end
      if (l5_lost || l5_free_now) begin
        l5_owned <= 1'b0;
      end else if (l5_accept) begin
        l5_owned       <= 1'b1;
        l5_use_flagged <= l5_flagged;
      end
    end
  end

  // pass engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half         <= 1'b0;
      half_free    <= 2'b11;
      pass_start   <= 1'b0;
      pass_band    <= 1'b0;
      pass_half    <= 1'b0;
      run_valid    <= 1'b0;
      run_band     <= 1'b0;
      run_list     <= 1'b0;
      run_base     <= '0;
      run_lanes    <= '0;
      run_last     <= 1'b0;
      run_half     <= 1'b0;
      run_flagged  <= 1'b0;
      wait_valid   <= 1'b0;
      wait_band    <= 1'b0;
      wait_list    <= 1'b0;
      wait_base    <= '0;
      wait_lanes   <= '0;
      wait_half    <= 1'b0;
      wait_flagged <= 1'b0;
      test_busy    <= 1'b0;
      test_band    <= 1'b0;
      test_list    <= 1'b0;
      test_base    <= '0;
      test_half    <= 1'b0;
      fft_start    <= 1'b0;
      fft_flagged  <= 1'b0;
      fft_lanes    <= '0;
      read_done    <= 1'b0;
      read_band    <= 1'b0;
      pass_follows <= 1'b0;
      l1_seen      <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      fft_start  <= 1'b0;
      read_done  <= 1'b0;

      if (state == S_IDLE && start && !abort_req) begin
        half      <= 1'b0;
        half_free <= 2'b11;
      end

      if (state == S_SETUP) begin
        l1_seen <= 1'b0;
      end

      // DFT of the waiting pass
      if (fft_go) begin
        fft_start   <= 1'b1;
        fft_flagged <= wait_flagged;
        fft_lanes   <= wait_lanes;
        test_busy   <= 1'b1;
        test_band   <= wait_band;
        test_list   <= wait_list;
        test_base   <= wait_base;
        test_half   <= wait_half;
        wait_valid  <= 1'b0;
      end

      // a pass that finished after an abort gets no DFT
      if (run_ending) begin
        run_valid    <= 1'b0;
        read_done    <= 1'b1;
        read_band    <= run_band;
        wait_valid   <= state != S_DRAIN;
        wait_band    <= run_band;
        wait_list    <= run_list;
        wait_base    <= run_base;
        wait_lanes   <= run_lanes;
        wait_half    <= run_half;
        wait_flagged <= run_flagged;
      end else if (state == S_DRAIN) begin
        wait_valid <= 1'b0;
      end

      // next pass, possibly in the cycle in which the last one ends
      if (issue_go) begin
        pass_start   <= 1'b1;
        pass_band    <= phase_band;
        pass_half    <= half;
        pass_follows <= !phase_band && l1_seen;
        l1_seen      <= !phase_band;
        half         <= !half;
        half_free[half] <= 1'b0;
        run_valid    <= 1'b1;
        run_band     <= phase_band;
        run_list     <= phase_list;
        run_base     <= issue_base[9:0];
        run_lanes    <= pass_lanes;
        run_last     <= last_pass;
        run_half     <= half;
        run_flagged  <= phase_band ? l5_use_flagged : l1_use_flagged;
      end

      if (test_done) begin
        test_busy <= 1'b0;
      end
      if (fft_free) begin
        half_free[test_half] <= 1'b1;
      end
    end
  end

  // Requests that the sequencer drops go back to the ring: a start that finds
  // it busy, and an abort that finds it idle, already stopping or ending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_dropped <= 1'b0;
      abort_dropped <= 1'b0;
    end else begin
      start_dropped <= start && (state != S_IDLE || abort_req);
      abort_dropped <= abort_req && (!busy || state == S_DRAIN || state == S_FINISH);
    end
  end

  // Latched configuration. It has no reset, so a core reset never changes the
  // capture length that a capture domain may be sampling with a late arm level.
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start && !abort_req) begin
      cfg <= cfg_in;
    end
  end

  // dwell sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      busy          <= 1'b0;
      stopped       <= 1'b0;
      stop_l1       <= 1'b0;
      arm_new       <= 1'b0;
      arm_l5        <= 1'b0;
      dwell         <= '0;
      end_done      <= 1'b0;
      end_aborted   <= 1'b0;
      end_l1_reset  <= 1'b0;
      clear_start   <= 1'b0;
      clear_busy    <= 1'b0;
      build_clear   <= 1'b0;
      build_commit  <= 1'b0;
      compact_start <= 1'b0;
      compact_stop  <= 1'b0;
      select_clear  <= 1'b0;
      select_limit  <= '0;
      l5_skip       <= 1'b0;
      l5_skipped    <= 1'b0;
      phase_band    <= 1'b0;
      phase_list    <= 1'b0;
      phase_total   <= '0;
      issue_base    <= '0;
      load_go       <= 1'b0;
      load_go_band  <= 1'b0;
      load_go_list  <= 1'b0;
      load_go_base  <= '0;
      load_go_total <= '0;
    end else begin
      end_done      <= 1'b0;
      end_aborted   <= 1'b0;
      end_l1_reset  <= 1'b0;
      arm_new       <= 1'b0;
      clear_start   <= 1'b0;
      build_clear   <= 1'b0;
      build_commit  <= 1'b0;
      compact_start <= 1'b0;
      compact_stop  <= 1'b0;
      select_clear  <= 1'b0;
      l5_skipped    <= 1'b0;
      load_go       <= 1'b0;

      if (clear_done) begin
        clear_busy <= 1'b0;
      end
      if (busy && (l5_lost || l5_rejoin)) begin
        l5_skip <= 1'b1;
      end
      // no capture of E or E+1 can follow one of E+1
      if (l5_stale && l5_wanted && l5_next) begin
        l5_skip <= 1'b1;
      end

      // next pass: its load follows its start at once
      if (issue_go) begin
        issue_base <= issue_base + (phase_band ? L5_STEP : L1_STEP);
        if (!last_pass) begin
          load_go      <= 1'b1;
          load_go_base <= issue_base + (phase_band ? L5_STEP : L1_STEP);
        end
      end

      if (busy && stop_now && state != S_DRAIN && state != S_FINISH) begin
        // compaction and waits stop here, a running pass and test finish in S_DRAIN
        stopped      <= 1'b1;
        stop_l1      <= l1_lost;
        compact_stop <= state == S_COMPACT;
        state        <= S_DRAIN;
      end else begin
        case (state)
          S_IDLE: begin
            if (start && !abort_req) begin
              busy         <= 1'b1;
              stopped      <= 1'b0;
              stop_l1      <= 1'b0;
              arm_new      <= 1'b1;
              arm_l5       <= cfg_in.l5_enable && cfg_in.l5_passes != 4'd0;
              select_limit <= 6'(GROUPS) * {2'b00, cfg_in.l5_passes};
              dwell        <= '0;
              clear_start  <= 1'b1;
              clear_busy   <= 1'b1;
              state        <= S_SETUP;
            end
          end

          S_SETUP: begin
            phase_band    <= 1'b0;
            phase_list    <= list_mode;
            phase_total   <= list_mode ? {1'b0, list_len} : cfg.win_len;
            issue_base    <= '0;
            load_go       <= 1'b1;
            load_go_band  <= 1'b0;
            load_go_list  <= list_mode;
            load_go_base  <= '0;
            load_go_total <= list_mode ? {1'b0, list_len} : cfg.win_len;
            build_clear   <= !list_mode;
            select_clear  <= 1'b1;
            l5_skip       <= 1'b0;
            state         <= S_WAIT_L1;
          end

          S_WAIT_L1: begin
            if (l1_accept) begin
              state <= S_L1;
            end
          end

          S_L1: begin
            if (phase_complete) begin
              if (!phase_list) begin
                build_commit <= 1'b1;
                state        <= S_DWELL_END;
              end else if (to_l5) begin
                phase_band    <= 1'b1;
                phase_total   <= {5'd0, select_count};
                issue_base    <= '0;
                load_go       <= 1'b1;
                load_go_band  <= 1'b1;
                load_go_base  <= '0;
                load_go_total <= {5'd0, select_count};
                state         <= S_WAIT_L5;
              end else begin
                l5_skipped <= arm_l5 && select_count != 6'd0;
                state      <= S_PRE_COMPACT;
              end
            end
          end

          S_WAIT_L5: begin
            if (l5_accept) begin
              state <= S_L5;
            end else if (l5_skip || l5_stale || l5_held || (!l5_available && (l5_absent || l5_overdue))) begin
              l5_skipped <= 1'b1;
              state      <= S_PRE_COMPACT;
            end
          end

          S_L5: begin
            if (phase_complete) begin
              l5_skipped <= more_passes;
              state      <= S_PRE_COMPACT;
            end
          end

          S_PRE_COMPACT: begin
            if (load_idle && list_idle) begin
              compact_start <= 1'b1;
              state         <= S_COMPACT;
            end
          end

          S_COMPACT: begin
            if (compact_done) begin
              state <= S_DWELL_END;
            end
          end

          S_DWELL_END: begin
            dwell <= dwell_next;
            if ((list_len == 10'd0 && !list_overflow) || dwell_next == cfg.max_dwells) begin
              state <= S_FINISH;
            end else begin
              state <= S_SETUP;
            end
          end

          S_DRAIN: begin
            if (!run_valid && !test_busy && !clear_busy && load_idle && list_idle) begin
              state <= S_FINISH;
            end
          end

          S_FINISH: begin
            busy         <= 1'b0;
            arm_l5       <= 1'b0;
            end_done     <= !stopped;
            end_aborted  <= stopped && !stop_l1;
            end_l1_reset <= stopped && stop_l1;
            state        <= S_IDLE;
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

endmodule
