// Core status words for ring addresses 0x20 to 0x28, counted since the start
module core_status
  import karajo_pkg::*;
  (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         busy,
  input  logic         list_mode,
  input  logic [3:0]   state_code,
  input  logic [7:0]   dwell,
  input  logic [9:0]   list_len,

  // captures
  input  logic         l1_taken,
  input  logic         l1_flagged,
  input  logic [15:0]  l1_origin,
  input  logic         l5_taken,
  input  logic         l5_flagged,
  input  logic [15:0]  l5_origin,
  input  logic         l1_unread,
  input  logic         l5_unread,
  input  logic         l5_skipped,

  // passes
  input  logic         pass_start,
  input  logic         pass_band,
  input  logic         pass_follows,
  input  logic         read_done,
  input  logic         read_band,
  input  logic [10:0]  pass_words,
  input  logic [31:0]  pass_checksum,
  input  logic         compact_done,
  input  logic [15:0]  compact_cycles,

  // reports
  input  logic         rpt_sent,
  input  logic         rpt_deferred,

  output core_status_t status
  );

  logic [7:0]  l1_used;
  logic [7:0]  unread;
  logic [7:0]  flagged;
  logic [7:0]  skipped;
  logic [15:0] l1_taken_origin;
  logic [15:0] l5_taken_origin;
  logic [15:0] l1_read_origin;
  logic [15:0] l5_read_origin;
  logic [9:0]  l1_words;
  logic [31:0] l1_checksum;
  logic [10:0] l5_words;
  logic [31:0] l5_checksum;
  logic [15:0] pass_count;
  logic [15:0] pass_cycles;
  logic [15:0] last_compaction;
  logic [15:0] reports;
  logic [15:0] deferred;
  logic [15:0] l1_passes;
  logic [15:0] l5_passes;
  logic [1:0]  unread_step;
  logic        flagged_step;

  assign unread_step  = {1'b0, l1_unread} + {1'b0, l5_unread};
  assign flagged_step = (l1_taken && l1_flagged) || (l5_taken && l5_flagged);

  // capture counts, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_used <= '0;
      unread  <= '0;
      flagged <= '0;
      skipped <= '0;
    end else if (start) begin
      l1_used <= '0;
      unread  <= '0;
      flagged <= '0;
      skipped <= '0;
    end else begin
      if (l1_taken && l1_used != 8'hFF) begin
        l1_used <= l1_used + 8'd1;
      end
      if (unread_step != 2'd0) begin
        if (unread >= 8'hFF - 8'(unread_step)) begin
          unread <= 8'hFF;
        end else begin
          unread <= unread + 8'(unread_step);
        end
      end
      if (flagged_step && flagged != 8'hFF) begin
        flagged <= flagged + 8'd1;
      end
      if (l5_skipped && skipped != 8'hFF) begin
        skipped <= skipped + 8'd1;
      end
    end
  end

  // origin of the capture in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_taken_origin <= '0;
      l5_taken_origin <= '0;
    end else begin
      if (l1_taken) begin
        l1_taken_origin <= l1_origin;
      end
      if (l5_taken) begin
        l5_taken_origin <= l5_origin;
      end
    end
  end

  // last pass of each band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_read_origin <= '0;
      l5_read_origin <= '0;
      l1_words       <= '0;
      l1_checksum    <= '0;
      l5_words       <= '0;
      l5_checksum    <= '0;
    end else if (start) begin
      l1_read_origin <= '0;
      l5_read_origin <= '0;
      l1_words       <= '0;
      l1_checksum    <= '0;
      l5_words       <= '0;
      l5_checksum    <= '0;
    end else begin
      if (read_done && !read_band) begin
        l1_read_origin <= l1_taken_origin;
        l1_words       <= pass_words[9:0];
        l1_checksum    <= pass_checksum;
      end
      if (read_done && read_band) begin
        l5_read_origin <= l5_taken_origin;
        l5_words       <= pass_words;
        l5_checksum    <= pass_checksum;
      end
    end
  end

  // L1 pass period, between passes of one dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count      <= '0;
      pass_cycles     <= '0;
      last_compaction <= '0;
    end else if (start) begin
      pass_count      <= '0;
      pass_cycles     <= '0;
      last_compaction <= '0;
    end else begin
      if (pass_start && !pass_band) begin
        pass_count <= 16'd1;
        if (pass_follows) begin
          pass_cycles <= pass_count;
        end
      end else if (pass_count != 16'hFFFF && pass_count != 16'd0) begin
        pass_count <= pass_count + 16'd1;
      end
      if (compact_done) begin
        last_compaction <= compact_cycles;
      end
    end
  end

  // pass and report counts, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports   <= '0;
      deferred  <= '0;
      l1_passes <= '0;
      l5_passes <= '0;
    end else if (start) begin
      reports   <= '0;
      deferred  <= '0;
      l1_passes <= '0;
      l5_passes <= '0;
    end else begin
      if (rpt_sent && reports != 16'hFFFF) begin
        reports <= reports + 16'd1;
      end
      if (rpt_deferred && deferred != 16'hFFFF) begin
        deferred <= deferred + 16'd1;
      end
      if (pass_start && !pass_band && l1_passes != 16'hFFFF) begin
        l1_passes <= l1_passes + 16'd1;
      end
      if (pass_start && pass_band && l5_passes != 16'hFFFF) begin
        l5_passes <= l5_passes + 16'd1;
      end
    end
  end

  assign status[0] = {6'd0, list_len, dwell, state_code, 2'd0, list_mode, busy};
  assign status[1] = {skipped, flagged, unread, l1_used};
  assign status[2] = {l1_read_origin, 6'd0, l1_words};
  assign status[3] = l1_checksum;
  assign status[4] = {l5_read_origin, 5'd0, l5_words};
  assign status[5] = l5_checksum;
  assign status[6] = {last_compaction, pass_cycles};
  assign status[7] = {deferred, reports};
  assign status[8] = {l5_passes, l1_passes};

endmodule
