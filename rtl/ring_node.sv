// Register ring node 0x2B
//
// Every byte taken from ring_in leaves on ring_out two cycles later. A read
// request for this node leaves as a read response carrying the register value
// sampled in the cycle after the address byte; a write request leaves as a
// write response and takes effect in the cycle after its last byte. The node
// holds the configuration, which it offers to the core with each start, the
// sticky status bits and copies of the capture and core status.
module ring_node
  import karajo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         hold,

  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,

  // core crossing
  input  logic         core_rst_n,
  input  logic [1:0]   core_state,
  output logic [1:0]   link_state,
  output logic         start_toggle,
  output logic         abort_toggle,
  output acq_cfg_t     cfg,
  input  logic         busy_level,
  input  logic         done_toggle,
  input  logic         aborted_toggle,
  input  logic         l1_reset_toggle,
  input  logic         start_dropped_toggle,
  input  logic         abort_dropped_toggle,

  // status copies
  input  core_status_t core_status,
  input  logic         core_status_update,
  input  logic [99:0]  l1_status,
  input  logic [100:0] l5_status,
  input  logic         l5_stopped
);

  localparam logic [5:0]  NODE = 6'h2B;
  localparam logic [31:0] ID   = 32'h4B41_5101;

  // byte pipeline
  logic [7:0]  in_byte;
  logic        in_valid;
  logic [2:0]  in_position;
  logic [2:0]  next_position;
  logic        header_ours;
  logic        frame_read;
  logic        frame_write;
  logic [7:0]  address;
  logic [23:0] write_low;
  logic [31:0] write_data;
  logic [31:0] read_value;
  logic [31:0] response;
  logic [7:0]  out_byte;
  logic        write_now;

  // configuration
  logic        loaded;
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

  // normalized write values
  logic [10:0] new_win_start;
  logic [10:0] new_win_len;
  logic [3:0]  new_l5_passes;
  logic [9:0]  new_cap_words;
  logic [14:0] new_l5_phase_adj;
  logic [7:0]  new_max_dwells;

  // status
  logic        busy;
  logic        busy_flag;
  logic        busy_seen;
  logic        busy_unlinked;
  logic        busy_held;
  logic        start_unlinked;
  logic        end_stale;
  logic        abort_wait;
  logic        done;
  logic        aborted;
  logic        l1_reset_abort;
  logic        cfg_dropped;
  acq_cfg_t    live;
  logic        start_dropped;
  logic        abort_dropped;
  logic        end_pending;
  logic        end_done;
  logic        end_aborted;
  logic        end_l1_reset;
  logic [1:0]  updates_left;
  logic        start_take;
  logic        abort_send;
  logic [1:0]  start_take_before;
  logic [1:0]  abort_send_before;

  // core crossing
  logic        clear;
  logic        clear_seen;
  logic        restart;
  logic        linked;
  logic        core_rst_held_n;
  logic        busy_sync;
  logic [2:0]  busy_late;
  logic [2:0]  end_sync;
  logic [2:0]  end_seen;
  logic [2:0]  end_reference;
  logic [2:0]  end_change;
  logic [1:0]  dropped_sync;
  logic [1:0]  dropped_seen;
  logic [1:0]  dropped_reference;
  logic [1:0]  dropped_change;

  // capture status fields
  logic [7:0]  l1_count;
  logic        l1_flagged;
  logic        l1_waiting;
  logic [9:0]  l1_words;
  logic [31:0] l1_checksum;
  logic [23:0] l1_epoch;
  logic [15:0] l1_level;
  logic [7:0]  l1_stops;
  logic [7:0]  l5_count;
  logic        l5_flagged;
  logic        l5_waiting;
  logic [10:0] l5_words;
  logic [31:0] l5_checksum;
  logic [23:0] l5_start;
  logic [15:0] l5_level;
  logic [7:0]  l5_stops;

  assign {l1_stops, l1_level, l1_epoch, l1_checksum, l1_words, l1_waiting, l1_flagged, l1_count} = l1_status;
  assign {l5_stops, l5_level, l5_start, l5_checksum, l5_words, l5_waiting, l5_flagged, l5_count} = l5_status;

  // bytes in, position in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_byte <= '0;
      in_valid <= 1'b0;
      in_position <= '0;
      next_position <= '0;
    end else begin
      in_byte <= ring_in;
      in_valid <= ring_in_valid & ~hold;
      if (ring_in_valid && !hold) begin
        in_position <= next_position;
        next_position <= (next_position == 3'd5) ? 3'd0 : next_position + 3'd1;
      end
    end
  end

  assign header_ours = (in_byte[5:0] == NODE) & ~in_byte[7];

  // frame decode, read sampling and write data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      address <= '0;
      write_low <= '0;
      response <= '0;
    end else if (in_valid) begin
      case (in_position)
        3'd0: begin
          frame_read <= header_ours & ~in_byte[6];
          frame_write <= header_ours & in_byte[6];
        end
        3'd1: begin
          address <= in_byte;
          if (frame_read) begin
            response <= read_value;
          end
        end
        3'd2: write_low[7:0] <= in_byte;
        3'd3: write_low[15:8] <= in_byte;
        3'd4: write_low[23:16] <= in_byte;
        default: ;
      endcase
    end
  end

  assign write_now = in_valid & (in_position == 3'd5) & frame_write;
  assign write_data = {in_byte, write_low};

  // bytes out
  always_comb begin
    out_byte = in_byte;
    if (in_position == 3'd0) begin
      if (header_ours) begin
        out_byte[7] = 1'b1;
      end
    end else if (in_position >= 3'd2 && frame_read) begin
      out_byte = response[8*(in_position-3'd2) +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= out_byte;
      ring_out_valid <= in_valid;
    end
  end

  // register map
  always_comb begin
    read_value = '0;
    case (in_byte)
      8'h00: read_value = ID;
      8'h02: read_value = {6'd0, core_status[0][25:16], core_status[0][15:8], core_status[0][1],
                           abort_dropped, start_dropped, cfg_dropped, l1_reset_abort, aborted, done, busy};
      8'h03: read_value = {5'd0, win_len, 5'd0, win_start};
      8'h04: read_value = doppler;
      8'h05: read_value = {3'd0, l5_xb_init, 6'd0, ca_g2_init};
      8'h06: read_value = {5'd0, psum_shift_l5, 1'b0, psum_shift_l1, l5_passes, dismiss_th, accept_th};
      8'h07: read_value = {max_dwells, l5_start_delay, 6'd0, cap_words};
      8'h08: read_value = {15'd0, l5_enable, 1'b0, l5_phase_adj};
      8'h10: read_value = {6'd0, l1_words, 6'd0, l1_waiting, l1_flagged, l1_count};
      8'h11: read_value = l1_checksum;
      8'h12: read_value = {8'd0, l1_epoch};
      8'h13: read_value = {8'd0, l1_stops, l1_level};
      8'h14: read_value = {5'd0, l5_words, 6'd0, l5_waiting, l5_flagged, l5_count};
      8'h15: read_value = l5_checksum;
      8'h16: read_value = {8'd0, l5_start};
      8'h17: read_value = {7'd0, l5_stopped, l5_stops, l5_level};
      8'h20: read_value = core_status[0];
      8'h21: read_value = core_status[1];
      8'h22: read_value = core_status[2];
      8'h23: read_value = core_status[3];
      8'h24: read_value = core_status[4];
      8'h25: read_value = core_status[5];
      8'h26: read_value = core_status[6];
      8'h27: read_value = core_status[7];
      8'h28: read_value = core_status[8];
      default: read_value = '0;
    endcase
  end

  // field ranges
  always_comb begin
    new_win_start = (write_data[10:0] >= 11'd2046) ? write_data[10:0] - 11'd2046 : write_data[10:0];
    new_win_len = (write_data[26:16] == 11'd0 || write_data[26:16] > 11'd1024) ? 11'd1024 : write_data[26:16];
    new_l5_passes = (write_data[19:16] > 4'd11) ? 4'd11 : write_data[19:16];
    new_cap_words = {write_data[9:4], 4'd0};
    if (new_cap_words < 10'd64) begin
      new_cap_words = 10'd64;
    end else if (new_cap_words > 10'd512) begin
      new_cap_words = 10'd512;
    end
    new_l5_phase_adj = (write_data[14:0] >= 15'd20460) ? write_data[14:0] - 15'd20460 : write_data[14:0];
    new_max_dwells = (write_data[31:24] == 8'd0) ? 8'd1 : write_data[31:24];
  end

  // The configuration has no asynchronous reset: the core samples it at a
  // start, and a ring reset must not change it under the core. It loads the
  // reset values in the first cycle after the ring reset instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!loaded) begin
      win_start <= 11'd0;
      win_len <= 11'd1024;
      doppler <= 32'd0;
      ca_g2_init <= 10'h3FF;
      l5_xb_init <= 13'd0;
      accept_th <= 8'h64;
      dismiss_th <= 8'hE0;
      l5_passes <= 4'd4;
      psum_shift_l1 <= 3'd2;
      psum_shift_l5 <= 3'd2;
      cap_words <= 10'd512;
      l5_start_delay <= 8'd0;
      max_dwells <= 8'd8;
      l5_phase_adj <= 15'd0;
      l5_enable <= 1'b1;
    end else if (write_now && !busy) begin
      case (address)
        8'h03: begin
          win_start <= new_win_start;
          win_len <= new_win_len;
        end
        8'h04: begin
          doppler <= write_data;
        end
        8'h05: begin
          ca_g2_init <= write_data[9:0];
          l5_xb_init <= write_data[28:16];
        end
        8'h06: begin
          accept_th <= write_data[7:0];
          dismiss_th <= write_data[15:8];
          l5_passes <= new_l5_passes;
          psum_shift_l1 <= write_data[22:20];
          psum_shift_l5 <= write_data[26:24];
        end
        8'h07: begin
          cap_words <= new_cap_words;
          l5_start_delay <= write_data[23:16];
          max_dwells <= new_max_dwells;
        end
        8'h08: begin
          l5_phase_adj <= new_l5_phase_adj;
          l5_enable <= write_data[16];
        end
        default: ;
      endcase
    end
  end

  // Launch copy of the configuration, taken by the START write. It has no
  // reset so that a ring reset right after a START cannot change what the core
  // latches when the request reaches it.
  always_ff @(posedge clk) begin
    if (write_now && address == 8'h01 && write_data[0] && !write_data[1] && !busy) begin
      cfg <= live;
    end
  end

  assign live.win_start = win_start;
  assign live.win_len = win_len;
  assign live.doppler = doppler;
  assign live.ca_g2_init = ca_g2_init;
  assign live.l5_xb_init = l5_xb_init;
  assign live.accept_th = accept_th;
  assign live.dismiss_th = dismiss_th;
  assign live.l5_passes = l5_passes;
  assign live.psum_shift_l1 = psum_shift_l1;
  assign live.psum_shift_l5 = psum_shift_l5;
  assign live.cap_words = cap_words;
  assign live.l5_start_delay = l5_start_delay;
  assign live.max_dwells = max_dwells;
  assign live.l5_phase_adj = l5_phase_adj;
  assign live.l5_enable = l5_enable;

  // core crossing
  link_handshake u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .partner_rst_n (core_rst_n),
    .partner_state (core_state),
    .hold_down     (1'b0),
    .state         (link_state),
    .clear         (clear),
    .linked        (linked)
  );

  // The busy synchronizer is cleared by the core reset, like busy_level, and
  // not by ours. It keeps sampling through a ring reset, so that a read in the
  // first frame after it finds the core's level.
  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_held_n)
  );

  sync_3ff u_busy_sync (
    .clk   (clk),
    .rst_n (core_rst_held_n),
    .d     (busy_level),
    .q     (busy_sync)
  );

  sync_3ff u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_toggle),
    .q     (end_sync[0])
  );

  sync_3ff u_aborted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (aborted_toggle),
    .q     (end_sync[1])
  );

  sync_3ff u_l1_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (l1_reset_toggle),
    .q     (end_sync[2])
  );

  sync_3ff u_start_dropped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_dropped_toggle),
    .q     (dropped_sync[0])
  );

  sync_3ff u_abort_dropped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_dropped_toggle),
    .q     (dropped_sync[1])
  );

  // Busy takes two stages more than the end toggles. Both leave the core in
  // one cycle, and their synchronizers can resolve one sample apart, so busy
  // still never falls before the end that goes with it is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b1;
      busy_late <= '0;
      busy_held <= 1'b0;
      end_seen <= '0;
      end_reference <= '0;
      dropped_seen <= '0;
      dropped_reference <= '0;
    end else begin
      clear_seen <= clear;
      busy_late <= {busy_late[1:0], busy_sync};
      busy_held <= busy_unlinked | (busy_held & ~linked & ~clear);
      end_seen <= end_sync;
      dropped_seen <= dropped_sync;
      if (!linked) begin
        end_reference <= '0;
        dropped_reference <= '0;
      end else begin
        end_reference <= end_seen;
        dropped_reference <= dropped_seen;
      end
    end
  end

  assign end_change = linked ? (end_seen ^ end_reference) : 3'd0;
  assign dropped_change = linked ? (dropped_seen ^ dropped_reference) : 2'd0;
  assign busy_seen = linked & busy_late[2];

  // While the link to the core is down after a ring reset, busy follows the
  // core's level from its first synchronized value and is held until the link
  // is up, so that an end made meanwhile is seen before it falls.
  assign busy_unlinked = ~linked & ~clear & busy_sync;

  // BUSY is set by the start itself. At an end it falls together with the
  // end's status bit, after two status copies, so a read that finds it low
  // also finds the final dwell number and list length. An abort sent to the
  // core holds it and the end's status bit until the end or the drop that
  // answers the abort.
  assign busy = busy_flag | end_pending | busy_seen | busy_unlinked | busy_held | abort_wait;

  // A START taken while the link is down reaches the core only after the link
  // is up, so every end that the first linked cycle brings in was made before
  // it, for example one made during the ring reset, and belongs to no request
  // that BUSY shows.
  assign end_stale = start_unlinked & linked;

  // first cycle that sees a core reset
  assign restart = clear & ~clear_seen;

  // Requests of this cycle that go to the core: a START taken while idle and
  // an ABORT sent while busy.
  assign start_take = write_now & (address == 8'h01) & write_data[0] & ~write_data[1] & ~busy;
  assign abort_send = write_now & (address == 8'h01) & write_data[1] & busy & ~abort_wait;

  // The clear comes two edges after a core reset reaches us, or after ring_clk
  // restarts, so the requests of those two edges and of the clearing edge were
  // made after the reset. The clear ends the acquisition that the core was
  // running and restarts the request toggles with those requests only, which
  // reach the core once the link is up again; an older request that the core
  // had not taken is dropped with its acquisition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_take_before <= '0;
      abort_send_before <= '0;
    end else begin
      start_take_before <= {start_take_before[0], start_take};
      abort_send_before <= {abort_send_before[0], abort_send};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_flag <= 1'b0;
      end_pending <= 1'b0;
      end_done <= 1'b0;
      end_aborted <= 1'b0;
      end_l1_reset <= 1'b0;
      updates_left <= '0;
      done <= 1'b0;
      aborted <= 1'b0;
      l1_reset_abort <= 1'b0;
      cfg_dropped <= 1'b0;
      start_dropped <= 1'b0;
      abort_dropped <= 1'b0;
      abort_wait <= 1'b0;
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
      start_unlinked <= 1'b0;
    end else begin
      if (linked) begin
        start_unlinked <= 1'b0;
      end

      if (end_change != 3'd0 && !end_stale) begin
        busy_flag <= 1'b0;
        if (busy_flag || busy_seen || busy_held || abort_wait) begin
          end_pending <= 1'b1;
          end_done <= end_change[0];
          end_aborted <= end_change[1];
          end_l1_reset <= end_change[2];
          updates_left <= 2'd2;
        end else begin
          // An end that the core made just before it saw a ring reset comes
          // in once the link is up, when BUSY already reads the core idle.
          // Its bit is set at once, so that BUSY does not rise again.
          done <= done | end_change[0];
          aborted <= aborted | end_change[1];
          l1_reset_abort <= l1_reset_abort | end_change[2];
        end
      end else if (end_pending && core_status_update && (updates_left != 2'd1 || !abort_wait) && !restart) begin
        updates_left <= updates_left - 2'd1;
        if (updates_left == 2'd1) begin
          end_pending <= 1'b0;
          done <= done | end_done;
          aborted <= aborted | end_aborted;
          l1_reset_abort <= l1_reset_abort | end_l1_reset;
        end
      end

      if (((end_change[1] || end_change[2]) && !end_stale) || dropped_change[1]) begin
        abort_wait <= 1'b0;
      end

      if (write_now && address == 8'h01) begin
        if (write_data[2]) begin
          done <= 1'b0;
          aborted <= 1'b0;
          l1_reset_abort <= 1'b0;
          cfg_dropped <= 1'b0;
          start_dropped <= 1'b0;
          abort_dropped <= 1'b0;
        end
        if (write_data[1]) begin
          // A second toggle before the answer would cancel the first in the
          // core's view, so an abort already on its way takes this one too.
          if (busy && !abort_wait) begin
            abort_toggle <= ~abort_toggle;
            abort_wait <= 1'b1;
          end else begin
            abort_dropped <= 1'b1;
          end
        end else if (write_data[0]) begin
          if (busy) begin
            start_dropped <= 1'b1;
          end else begin
            start_toggle <= ~start_toggle;
            busy_flag <= 1'b1;
            start_unlinked <= ~linked;
            done <= 1'b0;
            aborted <= 1'b0;
            l1_reset_abort <= 1'b0;
          end
        end
      end

      if (write_now && busy && address >= 8'h03 && address <= 8'h08) begin
        cfg_dropped <= 1'b1;
      end

      // requests that the core dropped
      if (dropped_change[0]) begin
        start_dropped <= 1'b1;
      end
      if (dropped_change[1]) begin
        abort_dropped <= 1'b1;
      end

      // Core reset: the acquisition ends without a status bit, and only the
      // requests made since the reset stay, to be taken when the core leaves
      // reset. A CONTROL write of this cycle has been handled above.
      if (restart) begin
        end_pending <= 1'b0;
        busy_flag <= start_take | (|start_take_before);
        start_unlinked <= start_take | (|start_take_before);
        start_toggle <= start_take ^ start_take_before[0] ^ start_take_before[1];
        abort_wait <= abort_send | (|abort_send_before);
        abort_toggle <= abort_send ^ abort_send_before[0] ^ abort_send_before[1];
      end
    end
  end

endmodule
