// Link state of one side of a clock-domain crossing
//
// Each side of a crossing runs this state machine and shows its state to the
// other side. A reset of either domain drops the link on both sides: the own
// reset directly, the partner reset through a held synchronizer (clear). A side
// comes up only after it has seen the partner not linked, and is linked once it
// sees the partner up, so both sides have cleared their pointers before either
// uses the other's, even when one clock was stopped during the reset.
module link_handshake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       partner_rst_n,
  input  logic [1:0] partner_state,
  input  logic       hold_down,
  output logic [1:0] state,
  output logic       clear,
  output logic       linked
);

  localparam logic [1:0] DOWN = 2'b00;
  localparam logic [1:0] RISE = 2'b01;
  localparam logic [1:0] UP   = 2'b11;
  localparam logic [1:0] DROP = 2'b10;

  logic       partner_rst_held_n;
  logic       partner_out_of_reset;
  logic [1:0] partner_state_sync;
  logic [1:0] partner_state_seen;
  logic       ready;
  logic       partner_up;
  logic       partner_linked;

  // partner reset, held while this clock is stopped
  reset_sync u_partner_rst (
    .clk       (clk),
    .rst_n     (partner_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (partner_rst_held_n)
  );

  sync_2ff u_partner_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_rst_held_n),
    .q     (partner_out_of_reset)
  );

  assign clear = ~partner_out_of_reset;

  // Partner state takes one stage more than the clear, so that a state
  // changed by the partner's asynchronous reset is never seen before the clear.
  sync_2ff u_partner_state_sync0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_state[0]),
    .q     (partner_state_sync[0])
  );

  sync_2ff u_partner_state_sync1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_state[1]),
    .q     (partner_state_sync[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_state_seen <= DOWN;
      ready <= 1'b0;
    end else begin
      partner_state_seen <= partner_state_sync;
      ready <= ~clear;
    end
  end

  assign partner_up = partner_state_seen[0];
  assign partner_linked = partner_state_seen[1];

  // Gray sequence DOWN, RISE, UP, DROP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DOWN;
    end else begin
      case (state)
        DOWN: begin
          if (ready && !clear && !hold_down && !partner_linked) begin
            state <= RISE;
          end
        end
        RISE: begin
          if (clear) begin
            state <= DOWN;
          end else if (partner_up) begin
            state <= UP;
          end
        end
        UP: begin
          if (clear || !partner_up) begin
            state <= DROP;
          end
        end
        default: begin
          state <= DOWN;
        end
      endcase
    end
  end

  assign linked = (state == UP) & ~clear;

endmodule
