// Survivor list in u_list_buf: build, mask write-back, lookups and compaction
//
// A full-window dwell appends an entry for every surviving lane, up to 512, and a list
// dwell writes each tested entry back with its new mask and offers the L1 survivors to
// the L5 candidate table. Lookups for the back end and the phase loader share one read
// pipeline that turns an entry, a rank or a window index into the window index and code
// phase. Between list dwells, compaction reads one entry a cycle and writes the kept
// ones below the read address, in order.
module survivor_list (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] win_start,

  // sequencer
  input  logic        list_clear,
  input  logic        build_clear,
  input  logic        build_commit,
  input  logic        compact_start,
  input  logic        compact_stop,
  output logic        compact_done,
  output logic [15:0] compact_cycles,
  output logic        list_mode,
  output logic [9:0]  list_len,
  output logic        list_overflow,
  output logic        idle,

  // pass under test
  input  logic        test_band,
  input  logic        test_list,
  input  logic [9:0]  test_base,

  // back end
  input  logic        meta_req,
  input  logic [4:0]  meta_index,
  output logic        meta_ack,
  output logic [9:0]  meta_w,
  output logic [10:0] meta_p,
  input  logic        lane_done_valid,
  input  logic [4:0]  lane_done_index,
  input  logic [15:0] lane_done_mask,
  input  logic [7:0]  lane_done_score,

  // phase loader
  input  logic        lookup_req,
  input  logic        lookup_rank,
  input  logic [8:0]  lookup_value,
  output logic        lookup_grant,
  output logic        lookup_done,
  output logic [10:0] lookup_p,

  // candidate table
  output logic        offer_valid,
  output logic [8:0]  offer_entry,
  output logic [7:0]  offer_score,
  output logic [5:0]  rank,
  input  logic [8:0]  rank_entry,

  // u_list_buf
  output logic        list_wr_en,
  output logic [8:0]  list_wr_addr,
  output logic [31:0] list_wr_data,
  output logic        list_rd_en,
  output logic [8:0]  list_rd_addr,
  input  logic [31:0] list_rd_data
);

  localparam logic [1:0] TAG_META = 2'd0;
  localparam logic [1:0] TAG_BACK = 2'd1;
  localparam logic [1:0] TAG_LOAD = 2'd2;

  localparam logic [9:0] LIST_MAX = 10'd512;

  // requests from the back end
  logic        meta_pend;
  logic        meta_busy;
  logic        meta_read;
  logic        meta_rank;
  logic [9:0]  meta_value;
  logic        back_pend;
  logic        back_rank;
  logic        back_offer;
  logic [9:0]  back_value;
  logic [15:0] back_mask;
  logic [7:0]  back_score;
  logic        window_pass;
  logic [9:0]  lane_value;

  // lookup pipeline
  logic        grant_back;
  logic        grant_meta;
  logic        s0_valid;
  logic [1:0]  s0_tag;
  logic        s0_read;
  logic        s0_rank;
  logic [9:0]  s0_value;
  logic        s1_valid;
  logic [1:0]  s1_tag;
  logic        s1_read;
  logic [9:0]  s1_field;
  logic        s2_valid;
  logic [1:0]  s2_tag;
  logic        s2_read;
  logic [9:0]  s2_field;
  logic        s3_valid;
  logic [1:0]  s3_tag;
  logic        s3_read;
  logic [9:0]  s3_field;
  logic [31:0] list_q;
  logic [11:0] start_minus;
  logic [9:0]  s3_w;
  logic [10:0] phase_sum;
  logic [11:0] phase_wrap;
  logic [10:0] s3_p;

  // compaction
  logic        compact_active;
  logic [9:0]  read_ptr;
  logic [9:0]  write_ptr;
  logic        compact_read;
  logic [2:0]  compact_stage;
  logic [15:0] compact_count;
  logic        compact_keep;
  logic        compact_finish;

  assign window_pass = !test_band && !test_list;
  assign lane_value  = test_base + 10'(lane_done_index);

  // one lookup a cycle, write-back first
  assign grant_back   = back_pend;
  assign grant_meta   = meta_pend && !back_pend;
  assign lookup_grant = lookup_req && !back_pend && !meta_pend;

  // back-end requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_pend  <= 1'b0;
      meta_busy  <= 1'b0;
      meta_read  <= 1'b0;
      meta_rank  <= 1'b0;
      meta_value <= '0;
      back_pend  <= 1'b0;
      back_rank  <= 1'b0;
      back_offer <= 1'b0;
      back_value <= '0;
      back_mask  <= '0;
      back_score <= '0;
    end else begin
      // the request is held until the acknowledge, so it is taken once
      if (meta_req && !meta_busy && !meta_ack) begin
        meta_pend  <= 1'b1;
        meta_busy  <= 1'b1;
        meta_read  <= !window_pass;
        meta_rank  <= test_band;
        meta_value <= test_base + 10'(meta_index);
      end else if (grant_meta) begin
        meta_pend <= 1'b0;
      end
      if (s3_valid && s3_tag == TAG_META) begin
        meta_busy <= 1'b0;
      end

      if (lane_done_valid && !window_pass) begin
        back_pend  <= 1'b1;
        back_rank  <= test_band;
        back_offer <= !test_band && lane_done_mask != 16'd0;
        back_value <= lane_value;
        back_mask  <= lane_done_mask;
        back_score <= lane_done_score;
      end else if (grant_back) begin
        back_pend <= 1'b0;
      end
    end
  end

  // lookup stage 0: request taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_tag   <= TAG_META;
      s0_read  <= 1'b0;
      s0_rank  <= 1'b0;
      s0_value <= '0;
    end else begin
      s0_valid <= grant_back || grant_meta || lookup_grant;
      if (grant_back) begin
        s0_tag   <= TAG_BACK;
        s0_read  <= 1'b1;
        s0_rank  <= back_rank;
        s0_value <= back_value;
      end else if (grant_meta) begin
        s0_tag   <= TAG_META;
        s0_read  <= meta_read;
        s0_rank  <= meta_rank;
        s0_value <= meta_value;
      end else if (lookup_grant) begin
        s0_tag   <= TAG_LOAD;
        s0_read  <= 1'b1;
        s0_rank  <= lookup_rank;
        s0_value <= {1'b0, lookup_value};
      end
    end
  end

  assign rank = s0_value[5:0];

  // lookup stages 1 to 3: list read, data flop, code phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_tag   <= TAG_META;
      s1_read  <= 1'b0;
      s1_field <= '0;
      s2_valid <= 1'b0;
      s2_tag   <= TAG_META;
      s2_read  <= 1'b0;
      s2_field <= '0;
      s3_valid <= 1'b0;
      s3_tag   <= TAG_META;
      s3_read  <= 1'b0;
      s3_field <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_tag   <= s0_tag;
      s1_read  <= s0_read;
      if (s0_rank) begin
        s1_field <= {1'b0, rank_entry};
      end else begin
        s1_field <= s0_value;
      end
      s2_valid <= s1_valid;
      s2_tag   <= s1_tag;
      s2_read  <= s1_read;
      s2_field <= s1_field;
      s3_valid <= s2_valid;
      s3_tag   <= s2_tag;
      s3_read  <= s2_read;
      s3_field <= s2_field;
    end
  end

  // read data straight into a flop beside the macro
  always_ff @(posedge clk) begin
    list_q      <= list_rd_data;
    start_minus <= {1'b0, win_start} - 12'd2046;
  end

  // p = (WIN_START + w) mod 2046
  assign s3_w       = s3_read ? list_q[9:0] : s3_field;
  assign phase_sum  = win_start + {1'b0, s3_w};
  assign phase_wrap = start_minus + {2'b00, s3_w};
  assign s3_p       = phase_wrap[11] ? phase_sum : phase_wrap[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_ack    <= 1'b0;
      meta_w      <= '0;
      meta_p      <= '0;
      lookup_done <= 1'b0;
      lookup_p    <= '0;
    end else begin
      meta_ack    <= s3_valid && s3_tag == TAG_META;
      lookup_done <= s3_valid && s3_tag == TAG_LOAD;
      if (s3_valid && s3_tag == TAG_META) begin
        meta_w <= s3_w;
        meta_p <= s3_p;
      end
      if (s3_valid && s3_tag == TAG_LOAD) begin
        lookup_p <= s3_p;
      end
    end
  end

  // read port: compaction or lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_rd_en   <= 1'b0;
      list_rd_addr <= '0;
    end else if (compact_active) begin
      list_rd_en   <= compact_read;
      list_rd_addr <= read_ptr[8:0];
    end else begin
      list_rd_en   <= s0_valid && s0_read;
      list_rd_addr <= s0_rank ? rank_entry : s0_value[8:0];
    end
  end

  // compaction
  assign compact_read = compact_active && read_ptr != list_len;
  assign compact_keep = compact_stage[2] && list_q[25:10] != 16'd0;

  // the last kept entry is written in the finishing cycle
  assign compact_finish = compact_active && !compact_read && compact_stage == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compact_active <= 1'b0;
      compact_stage  <= '0;
      compact_count  <= '0;
      compact_done   <= 1'b0;
      compact_cycles <= '0;
      read_ptr       <= '0;
      write_ptr      <= '0;
    end else begin
      compact_done <= 1'b0;
      if (list_clear) begin
        compact_active <= 1'b0;
        compact_stage  <= '0;
        compact_cycles <= '0;
      end else if (compact_stop) begin
        compact_active <= 1'b0;
        compact_stage  <= '0;
      end else if (compact_start) begin
        compact_active <= 1'b1;
        compact_stage  <= '0;
        compact_count  <= '0;
        read_ptr       <= '0;
        write_ptr      <= '0;
      end else if (compact_active) begin
        compact_count <= compact_count + 16'd1;
        compact_stage <= {compact_stage[1:0], compact_read};
        if (compact_read) begin
          read_ptr <= read_ptr + 10'd1;
        end
        if (compact_keep) begin
          write_ptr <= write_ptr + 10'd1;
        end
        if (compact_finish) begin
          compact_active <= 1'b0;
          compact_done   <= 1'b1;
          compact_cycles <= compact_count + 16'd1;
        end
      end
    end
  end

  // length, mode and write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_mode     <= 1'b0;
      list_len      <= '0;
      list_overflow <= 1'b0;
      list_wr_en    <= 1'b0;
      list_wr_addr  <= '0;
      list_wr_data  <= '0;
      offer_valid   <= 1'b0;
      offer_entry   <= '0;
      offer_score   <= '0;
    end else begin
      list_wr_en  <= 1'b0;
      offer_valid <= 1'b0;

      if (list_clear) begin
        list_mode     <= 1'b0;
        list_len      <= '0;
        list_overflow <= 1'b0;
      end else if (build_clear) begin
        list_len      <= '0;
        list_overflow <= 1'b0;
      end else if (build_commit) begin
        if (list_overflow) begin
          list_len <= '0;
        end else begin
          list_mode <= 1'b1;
        end
      end else if (compact_active) begin
        if (compact_keep) begin
          list_wr_en   <= 1'b1;
          list_wr_addr <= write_ptr[8:0];
          list_wr_data <= list_q;
        end
        if (compact_finish) begin
          list_len <= write_ptr;
        end
      end else if (lane_done_valid && window_pass && lane_done_mask != 16'd0) begin
        // full-window dwell: append, and past 512 entries only note the overflow
        if (list_len == LIST_MAX) begin
          list_overflow <= 1'b1;
        end else begin
          list_wr_en   <= 1'b1;
          list_wr_addr <= list_len[8:0];
          list_wr_data <= {6'd0, lane_done_mask, lane_value};
          list_len     <= list_len + 10'd1;
        end
      end else if (s3_valid && s3_tag == TAG_BACK) begin
        list_wr_en   <= 1'b1;
        list_wr_addr <= s3_field[8:0];
        list_wr_data <= {6'd0, back_mask, s3_w};
        offer_valid  <= back_offer;
        offer_entry  <= s3_field[8:0];
        offer_score  <= back_score;
      end
    end
  end

  assign idle = !meta_busy && !back_pend && !s0_valid && !s1_valid && !s2_valid && !s3_valid
             && !list_wr_en && !offer_valid && !compact_active;

endmodule
