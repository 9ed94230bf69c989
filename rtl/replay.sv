// Replay of a capture buffer as a stream of sample pairs, one pair a cycle.
// A word is read every four cycles for L1 (eight samples) and every eight for L5
// (sixteen sign pairs), so the read data of a word stay in their flops for
// exactly the cycles in which its pairs are picked. The stream carries the
// interval marks of the partial sums, and the words read are counted and
// folded into the pass checksum.
module replay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  cap_words,
  input  logic        start,
  input  logic        band,

  // capture buffers
  output logic        l1_rd_en,
  output logic [8:0]  l1_rd_addr,
  input  logic [31:0] l1_rd_data,
  output logic [2:0]  l5_rd_en,
  output logic [8:0]  l5_rd_addr,
  input  logic [95:0] l5_rd_data,

  // pair stream, {second, first} sample as {I sign, I magnitude, Q sign, Q magnitude}
  output logic        pair_valid,
  output logic        pair_first,
  output logic        pair_last,
  output logic        pair_final,
  output logic        pair_odd,
  output logic [3:0]  pair_interval,
  output logic [7:0]  pair_data,

  // words read and their checksum, complete after the final pair
  output logic [10:0] words,
  output logic [31:0] checksum
  );

  // pass geometry
  logic        band_l5;
  logic [10:0] last_word;
  logic [9:0]  interval_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_l5 <= 1'b0;
      last_word <= '0;
      interval_len <= '0;
    end else if (start) begin
      band_l5 <= band;
      if (band) begin
        last_word <= {cap_words, 1'b0} + {2'b00, cap_words[9:1]} - 11'd2;
        interval_len <= cap_words + {2'b00, cap_words[9:2]};
      end else begin
        last_word <= {1'b0, cap_words} - 11'd1;
        interval_len <= {2'b00, cap_words[9:2]};
      end
    end
  end

  // read side
  logic        reading;
  logic [10:0] read_word;
  logic [2:0]  read_phase;
  logic        issue;

  assign issue = reading && read_phase == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_phase <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_word <= '0;
      read_phase <= '0;
    end else if (reading) begin
      read_phase <= (read_phase == 3'd3 && !band_l5) ? 3'd0 : read_phase + 3'd1;
      if (issue) begin
        read_word <= read_word + 11'd1;
        if (read_word == last_word) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_rd_en <= 1'b0;
      l5_rd_en <= '0;
      l1_rd_addr <= '0;
      l5_rd_addr <= '0;
    end else begin
      l1_rd_en <= issue && !band_l5;
      l5_rd_en[0] <= issue && band_l5 && read_word[10:9] == 2'd0;
      l5_rd_en[1] <= issue && band_l5 && read_word[10:9] == 2'd1;
      l5_rd_en[2] <= issue && band_l5 && read_word[10:9] == 2'd2;
      if (issue) begin
        l1_rd_addr <= read_word[8:0];
        l5_rd_addr <= read_word[8:0];
      end
    end
  end

  // read data, straight into flops
  logic [31:0] l1_word;
  logic [95:0] l5_words;

  always_ff @(posedge clk) begin
    l1_word <= l1_rd_data;
    l5_words <= l5_rd_data;
  end

  // word arrival, three cycles after the read is issued
  logic [2:0]      arrive;
  logic [2:0][1:0] arrive_buffer;
  logic [2:0]      arrive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= '0;
      arrive_buffer <= '0;
      arrive_last <= '0;
    end else begin
      arrive <= {arrive[1:0], issue};
      arrive_buffer <= {arrive_buffer[1:0], read_word[10:9]};
      arrive_last <= {arrive_last[1:0], read_word == last_word};
    end
  end

  // pair select
  logic        picking;
  logic [2:0]  pick_pair;
  logic [1:0]  held_buffer;
  logic        held_last;
  logic        pick_now;
  logic [2:0]  pair_index;
  logic [1:0]  buffer;
  logic        in_last_word;
  logic        final_pair;
  logic [31:0] word;
  logic [7:0]  l1_pair;
  logic [3:0]  l5_pair;

  assign pick_now = arrive[2] || picking;
  assign pair_index = arrive[2] ? 3'd0 : pick_pair;
  assign buffer = arrive[2] ? arrive_buffer[2] : held_buffer;
  assign in_last_word = arrive[2] ? arrive_last[2] : held_last;
  assign final_pair = in_last_word && pair_index == (band_l5 ? 3'd5 : 3'd1);

  always_comb begin
    case (buffer)
      2'd0: word = l5_words[31:0];
      2'd1: word = l5_words[63:32];
      default: word = l5_words[95:64];
    endcase
    if (!band_l5) begin
      word = l1_word;
    end
  end

  assign l1_pair = word[8*pair_index[1:0] +: 8];
  assign l5_pair = word[4*pair_index +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picking <= 1'b0;
      pick_pair <= '0;
      held_buffer <= '0;
      held_last <= 1'b0;
    end else if (start) begin
      picking <= 1'b0;
    end else if (pick_now) begin
      picking <= !final_pair;
      pick_pair <= pair_index + 3'd1;
      held_buffer <= buffer;
      held_last <= in_last_word;
    end
  end

  // intervals
  logic [9:0]  interval_left;
  logic [3:0]  interval;
  logic        next_first;
  logic        interval_end;

  assign interval_end = interval_left == 10'd0;

  // All ones holds off the end until the first pair of an interval loads its length.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_left <= '0;
      interval <= '0;
      next_first <= 1'b0;
    end else if (start) begin
      interval_left <= '1;
      interval <= '0;
      next_first <= 1'b1;
    end else if (pick_now) begin
      next_first <= interval_end;
      if (interval_end) begin
        interval_left <= '1;
        interval <= interval + 4'd1;
      end else if (next_first) begin
        interval_left <= interval_len - 10'd2;
      end else begin
        interval_left <= interval_left - 10'd1;
      end
    end
  end

  // pair out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_final <= 1'b0;
      pair_odd <= 1'b0;
    end else begin
      pair_valid <= pick_now;
      pair_first <= pick_now && next_first;
      pair_last <= pick_now && (interval_end || final_pair);
      pair_final <= pick_now && final_pair;
      pair_odd <= pair_index[0];
    end
  end

  always_ff @(posedge clk) begin
    pair_interval <= interval;
    if (band_l5) begin
      pair_data <= {l5_pair[3], 1'b0, l5_pair[2], 1'b0, l5_pair[1], 1'b0, l5_pair[0], 1'b0};
    end else begin
      pair_data <= l1_pair;
    end
  end

  // words read and checksum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
      checksum <= '0;
    end else if (start) begin
      words <= '0;
      checksum <= '0;
    end else if (arrive[2]) begin
      words <= words + 11'd1;
      checksum <= {checksum[30:0], checksum[31]} ^ word;
    end
  end

endmodule
