// Ranked table of the L5 candidates of a list dwell
//
// The table keeps the best offers of a dwell, sorted by score from rank 0 down, with
// an offer going below every entry of equal score so that ties keep list order. An
// offer is inserted in its own cycle by comparing it with every entry at once and
// shifting the lower part of the table down by one place.
module l5_select #(
  parameter int DEPTH = 33
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       clear,
  input  logic [5:0] limit,
  output logic [5:0] count,

  input  logic       offer_valid,
  input  logic [8:0] offer_entry,
  input  logic [7:0] offer_score,

  input  logic [5:0] rank,
  output logic [8:0] rank_entry
);

  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0][8:0]  entry;
  logic [DEPTH-1:0][7:0]  score;
  logic [DEPTH-1:0]       below;

  // offer ranks above entry i
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      below[i] = !occupied[i] || ($signed(offer_score) > $signed(score[i]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      count    <= '0;
    end else if (clear) begin
      occupied <= '0;
      count    <= '0;
    end else if (offer_valid) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
      if (count != limit) begin
        count <= count + 6'd1;
      end
    end
  end

  // insert and shift
  always_ff @(posedge clk) begin
    if (offer_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (i > 0 && below[i] && below[i-1]) begin
          entry[i] <= entry[i-1];
          score[i] <= score[i-1];
        end else if (below[i]) begin
          entry[i] <= offer_entry;
          score[i] <= offer_score;
        end
      end
    end
  end

  assign rank_entry = (int'(rank) < DEPTH) ? entry[rank] : '0;

endmodule
