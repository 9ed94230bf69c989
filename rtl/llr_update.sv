// Sequential test of one cell a cycle against the cell store
//
// The first cell of each word issues the read of its bank, and the word comes
// back two cycles later straight into that bank's flop. Each cell adds its
// increment with saturation, is compared with the thresholds and merged into
// the word being rebuilt, which is written back once after its eighth cell.
// The window index and code phase of each lane or group come from a small
// queue filled ahead of need through the metadata lookup.
module llr_update
  (
  input  logic                   clk,
  input  logic                   rst_n,

  // pass
  input  logic                   start,
  input  logic                   band,
  input  logic                   flagged,
  input  logic [5:0]             units,
  input  logic [7:0]             accept_th,
  input  logic [7:0]             dismiss_th,
  input  logic [7:0]             dwell,
  output logic                   idle,
  output logic                   busy,

  // store clear
  input  logic                   clear_start,
  output logic                   clear_done,

  // metadata lookup
  output logic                   meta_req,
  output logic [4:0]             meta_index,
  input  logic                   meta_ack,
  input  logic [9:0]             meta_w,
  input  logic [10:0]            meta_p,
  output logic [5:0]             meta_count,

  // increment of one cell a cycle
  input  logic                   cell_valid,
  input  logic [3:0]             cell_bin,
  input  logic signed [7:0]      cell_increment,

  // report queue
  input  logic                   queue_free,
  output logic                   report_push,
  output logic [31:0]            report,
  output logic                   deferred,

  // result of a lane or group
  output logic                   lane_done_valid,
  output logic [4:0]             lane_done_index,
  output logic [15:0]            lane_done_mask,
  output logic [7:0]             lane_done_score,

  // cell store banks
  output logic [3:0]             bank_en,
  output logic [3:0]             bank_wr,
  output logic [3:0][8:0]        bank_addr,
  output logic [3:0][63:0]       bank_wr_data,
  input  logic [3:0][63:0]       bank_rd_data
  );

  localparam logic [7:0] DECIDED = 8'h80;

  // metadata queue, four lanes or groups
  logic [9:0]  entry_w [4];
  logic [10:0] entry_p [4];
  logic [5:0]  freed;
  logic [1:0]  head;
  logic [5:0]  in_use;

  assign in_use     = meta_count - freed;
  assign meta_index = meta_count[4:0];

  // pipeline registers
  logic              s1_valid;
  logic [3:0]        s1_bin;
  logic signed [7:0] s1_increment;
  logic [1:0]        s1_slot;
  logic [1:0]        s1_bank;
  logic              s2_valid;
  logic [3:0]        s2_bin;
  logic signed [7:0] s2_increment;
  logic [1:0]        s2_slot;
  logic [1:0]        s2_bank;
  logic              s3_valid;
  logic [3:0]        s3_bin;
  logic [1:0]        s3_slot;
  logic signed [7:0] s3_value;
  logic [7:0]        s3_old;
  logic              s4_write;
  logic [1:0]        s4_bank;
  logic [8:0]        s4_addr;
  logic [63:0]       read_word [4];
  logic [63:0]       word;
  logic signed [7:0] score;
  logic [4:0]        unit;

  // store clear
  logic       clearing;
  logic [8:0] clear_addr;

  // read of a word at its first cell
  logic [9:0] cell_w;
  logic       read_issue;
  logic [8:0] read_addr;

  assign cell_w     = entry_w[head];
  assign read_issue = cell_valid && (cell_bin[2:0] == 3'd0);
  assign read_addr  = {cell_w[9:2], cell_bin[3]};

  // Bank ports. A read and a write never meet on one bank, because cells come
  // in whole frames and the write of a word follows its last cell by four
  // cycles, while reads come at the first cell of a word.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (clearing) begin
        bank_en[b]      = 1'b1;
        bank_wr[b]      = 1'b1;
        bank_addr[b]    = clear_addr;
        bank_wr_data[b] = '0;
      end else begin
        bank_en[b]      = (read_issue && cell_w[1:0] == 2'(b)) || (s4_write && s4_bank == 2'(b));
        bank_wr[b]      = s4_write && s4_bank == 2'(b);
        bank_addr[b]    = bank_wr[b] ? s4_addr : read_addr;
        bank_wr_data[b] = word;
      end
    end
  end

  // metadata requests, clear and control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_req   <= 1'b0;
      meta_count <= '0;
      freed      <= '0;
      head       <= '0;
      unit       <= '0;
      clearing   <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clearing   <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clearing   <= 1'b0;
          clear_done <= 1'b1;
        end
      end

      if (start) begin
        meta_req   <= 1'b0;
        meta_count <= '0;
        freed      <= '0;
        head       <= '0;
        unit       <= '0;
      end else begin
        if (meta_req) begin
          if (meta_ack) begin
            meta_req   <= 1'b0;
            meta_count <= meta_count + 6'd1;
          end
        end else if (meta_count < units && in_use < 6'd4) begin
          meta_req <= 1'b1;
        end
        if (cell_valid && cell_bin == 4'd15) begin
          head <= head + 2'd1;
        end
        if (s3_valid && s3_bin == 4'd15) begin
          freed <= freed + 6'd1;
          unit  <= unit + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_req && meta_ack) begin
      entry_w[meta_count[1:0]] <= meta_w;
      entry_p[meta_count[1:0]] <= meta_p;
    end
  end

  // read data, straight into a flop per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_word[b] <= bank_rd_data[b];
    end
  end

  // add and saturate
  logic [63:0]       s2_word;
  logic [7:0]        old_value;
  logic signed [8:0] sum;
  logic signed [7:0] value;

  assign s2_word   = read_word[s2_bank];
  assign old_value = s2_word[8*s2_bin[2:0] +: 8];
  assign sum       = 9'(signed'(old_value)) + 9'(s2_increment);

  always_comb begin
    if (sum > 9'sd127) begin
      value = 8'sd127;
    end else if (sum < -9'sd127) begin
      value = -8'sd127;
    end else begin
      value = sum[7:0];
    end
  end

  // compare
  logic              live;
  logic              accept;
  logic              dismiss;
  logic [7:0]        new_value;
  logic              undecided;
  logic signed [7:0] score_base;
  logic signed [7:0] score_next;
  logic [9:0]        unit_w;
  logic [10:0]       unit_p;

  assign live       = (s3_old != DECIDED);
  assign accept     = s3_value >= signed'(accept_th);
  assign dismiss    = s3_value <= signed'(dismiss_th);
  assign unit_w     = entry_w[s3_slot];
  assign unit_p     = entry_p[s3_slot];
  assign report     = {band, unit_p, s3_bin, s3_value, dwell};
  assign report_push = s3_valid && !flagged && live && accept && queue_free;

  always_comb begin
    if (flagged) begin
      new_value = s3_old;
    end else if (!live) begin
      new_value = DECIDED;
    end else if (accept) begin
      new_value = queue_free ? DECIDED : s3_value;
    end else if (dismiss) begin
      new_value = DECIDED;
    end else begin
      new_value = s3_value;
    end
  end

  assign undecided  = (new_value != DECIDED);
  assign score_base = (s3_bin == 4'd0) ? -8'sd128 : score;
  assign score_next = (undecided && signed'(new_value) > score_base) ? signed'(new_value) : score_base;

  // The mask is built in place and is complete in the cycle of the pulse.

  // pipeline valids and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid        <= 1'b0;
      s2_valid        <= 1'b0;
      s3_valid        <= 1'b0;
      s4_write        <= 1'b0;
      deferred        <= 1'b0;
      lane_done_valid <= 1'b0;
    end else begin
      s1_valid        <= cell_valid;
      s2_valid        <= s1_valid;
      s3_valid        <= s2_valid;
      s4_write        <= s3_valid && !flagged && (s3_bin[2:0] == 3'd7);
      deferred        <= s3_valid && !flagged && live && accept && !queue_free;
      lane_done_valid <= s3_valid && (s3_bin == 4'd15);
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    s1_bin       <= cell_bin;
    s1_increment <= cell_increment;
    s1_slot      <= head;
    s1_bank      <= cell_w[1:0];
    s2_bin       <= s1_bin;
    s2_increment <= s1_increment;
    s2_slot      <= s1_slot;
    s2_bank      <= s1_bank;
    s3_bin       <= s2_bin;
    s3_slot      <= s2_slot;
    s3_value     <= value;
    s3_old       <= old_value;
    s4_bank      <= unit_w[1:0];
    s4_addr      <= {unit_w[9:2], s3_bin[3]};
    if (s3_valid) begin
      // constant byte lanes: Yosys misreads a variable part-select on the left
      for (int slot = 0; slot < 8; slot++) begin
        if (s3_bin[2:0] == 3'(slot)) begin
          word[8*slot +: 8] <= new_value;
        end
      end
      lane_done_mask[s3_bin]   <= undecided;
      score                    <= score_next;
    end
    if (s3_valid && s3_bin == 4'd15) begin
      lane_done_index <= unit;
      lane_done_score <= score_next;
    end
  end

  assign idle = !(s1_valid || s2_valid || s3_valid || s4_write || deferred || lane_done_valid);
  assign busy = !idle || clearing || clear_done || meta_req;

endmodule
