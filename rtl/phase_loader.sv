// Code phases of the next pass for the front's code walker
//
// After each load request the loader gives the walker one phase for every lane, lane 0
// first. A full-window pass counts on from the last phase, a list pass looks up the code
// phase of each listed entry, and an L5 pass looks up the L1 phase of each selected
// candidate and gives its ten lanes the L5 phases around it. Invalid lanes count on
// from the phase before them, so every phase stays in range.
module phase_loader #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] win_start,
  input  logic [14:0] l5_phase_adj,

  // one pass, from the sequencer
  input  logic        go,
  input  logic        go_band,
  input  logic        go_list,
  input  logic [10:0] go_base,
  input  logic [10:0] go_total,
  output logic        fed,
  output logic        idle,

  // survivor list lookups
  output logic        lookup_req,
  output logic        lookup_rank,
  output logic [8:0]  lookup_value,
  input  logic        lookup_grant,
  input  logic        lookup_done,
  input  logic [10:0] lookup_p,

  // code walker
  output logic        load_start,
  output logic        load_band,
  output logic        load_valid,
  input  logic        load_ready,
  output logic [14:0] load_phase
);

  localparam int GROUPS = LANES / 10;

  localparam logic [14:0] L1_LAST = 15'd2045;
  localparam logic [14:0] L5_LAST = 15'd20459;
  localparam logic [14:0] L5_SPAN = 15'd20460;

  typedef enum logic [2:0] {
    LD_IDLE,
    LD_NEXT,
    LD_LOOKUP,
    LD_WAIT,
    LD_SCALE,
    LD_WRAP,
    LD_OFFER
  } load_state_t;

  load_state_t state;
  logic        list;
  logic [10:0] base;
  logic [10:0] total;
  logic [5:0]  lane;
  logic [1:0]  group;
  logic [3:0]  slot;
  logic [10:0] item;
  logic        item_valid;
  logic        group_first;
  logic [14:0] phase_next;
  logic [14:0] tenfold;
  logic [16:0] offset;
  logic [14:0] offset_up;
  logic [14:0] offset_down;

  // entry of a list lane, or rank of an L5 group
  assign item        = load_band ? base + 11'(group) : base + 11'(lane);
  assign group_first = slot == 4'd0 && int'(group) < GROUPS;
  assign item_valid  = item < total && (!load_band || group_first);

  assign phase_next = (load_phase == (load_band ? L5_LAST : L1_LAST)) ? 15'd0 : load_phase + 15'd1;

  // q = (10 p + L5_PHASE_ADJ - 5) mod 20460
  assign offset_up   = offset[14:0] + L5_SPAN;
  assign offset_down = offset[14:0] - L5_SPAN;

  always_ff @(posedge clk) begin
    tenfold <= {1'b0, lookup_p, 3'b000} + {3'b000, lookup_p, 1'b0};
    offset  <= {2'b00, tenfold} + {2'b00, l5_phase_adj} - 17'd5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= LD_IDLE;
      list         <= 1'b0;
      base         <= '0;
      total        <= '0;
      lane         <= '0;
      group        <= '0;
      slot         <= '0;
      fed          <= 1'b0;
      lookup_req   <= 1'b0;
      lookup_rank  <= 1'b0;
      lookup_value <= '0;
      load_start   <= 1'b0;
      load_band    <= 1'b0;
      load_valid   <= 1'b0;
      load_phase   <= '0;
    end else begin
      load_start <= 1'b0;
      case (state)
        LD_IDLE: begin
          if (go) begin
            load_start <= 1'b1;
            load_band  <= go_band;
            list       <= go_list;
            base       <= go_base;
            total      <= go_total;
            lane       <= '0;
            group      <= '0;
            slot       <= '0;
            fed        <= 1'b0;
            if (!go_band && !go_list && go_base == 11'd0) begin
              load_phase <= {4'd0, win_start};
            end
            state <= LD_NEXT;
          end
        end

        LD_NEXT: begin
          if ((load_band || list) && item_valid) begin
            lookup_req   <= 1'b1;
            lookup_rank  <= load_band;
            lookup_value <= item[8:0];
            state        <= LD_LOOKUP;
          end else begin
            load_valid <= 1'b1;
            state      <= LD_OFFER;
          end
        end

        LD_LOOKUP: begin
          if (lookup_grant) begin
            lookup_req <= 1'b0;
            state      <= LD_WAIT;
          end
        end

        LD_WAIT: begin
          if (lookup_done) begin
            if (load_band) begin
              state <= LD_SCALE;
            end else begin
              load_phase <= {4'd0, lookup_p};
              load_valid <= 1'b1;
              state      <= LD_OFFER;
            end
          end
        end

        LD_SCALE: begin
          state <= LD_WRAP;
        end

        LD_WRAP: begin
          if (offset[16]) begin
            load_phase <= offset_up;
          end else if (offset >= {2'b00, L5_SPAN}) begin
            load_phase <= offset_down;
          end else begin
            load_phase <= offset[14:0];
          end
          load_valid <= 1'b1;
          state      <= LD_OFFER;
        end

        LD_OFFER: begin
          if (load_ready) begin
            load_valid <= 1'b0;
            load_phase <= phase_next;
            if (slot == 4'd9) begin
              slot  <= '0;
              group <= group + 2'd1;
            end else begin
              slot <= slot + 4'd1;
            end
            if (int'(lane) == LANES - 1) begin
              fed   <= 1'b1;
              state <= LD_IDLE;
            end else begin
              lane  <= lane + 6'd1;
              state <= LD_NEXT;
            end
          end
        end

        default: begin
          state <= LD_IDLE;
        end
      endcase
    end
  end

  assign idle = state == LD_IDLE;

endmodule
