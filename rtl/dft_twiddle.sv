// Complex multiply by a twiddle of the 16-point table, three stages
module dft_twiddle
  (
  input  logic               clk,
  input  logic [3:0]         exponent,
  input  logic signed [10:0] in_re,
  input  logic signed [10:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
  );

  // The table turns by -j every four entries, so only entries 0 to 3 need
  // products: (64, 0), (59, 24), (45, 45) and (24, 59) as (cos, sin).
  logic signed [10:0] turn_re;
  logic signed [10:0] turn_im;
  logic signed [10:0] base_re;
  logic signed [10:0] base_im;
  logic signed [13:0] five_re;
  logic signed [13:0] five_im;
  logic [1:0]         base_entry;

  // quarter turns
  always_comb begin
    case (exponent[3:2])
      2'd0: begin
        turn_re = in_re;
        turn_im = in_im;
      end
      2'd1: begin
        turn_re = in_im;
        turn_im = -in_re;
      end
      2'd2: begin
        turn_re = -in_re;
        turn_im = -in_im;
      end
      default: begin
        turn_re = -in_im;
        turn_im = in_re;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    base_re    <= turn_re;
    base_im    <= turn_im;
    five_re    <= 14'(turn_re) + (14'(turn_re) <<< 2);
    five_im    <= 14'(turn_im) + (14'(turn_im) <<< 2);
    base_entry <= exponent[1:0];
  end

  // constant multiples
  logic signed [17:0] re_x24;
  logic signed [17:0] re_x45;
  logic signed [17:0] re_x59;
  logic signed [17:0] re_x64;
  logic signed [17:0] im_x24;
  logic signed [17:0] im_x45;
  logic signed [17:0] im_x59;
  logic signed [17:0] im_x64;

  assign re_x24 = (18'(base_re) <<< 4) + (18'(base_re) <<< 3);
  assign re_x45 = 18'(five_re) + (18'(five_re) <<< 3);
  assign re_x59 = (18'(base_re) <<< 6) - 18'(five_re);
  assign re_x64 = 18'(base_re) <<< 6;
  assign im_x24 = (18'(base_im) <<< 4) + (18'(base_im) <<< 3);
  assign im_x45 = 18'(five_im) + (18'(five_im) <<< 3);
  assign im_x59 = (18'(base_im) <<< 6) - 18'(five_im);
  assign im_x64 = 18'(base_im) <<< 6;

  logic signed [17:0] cos_re;
  logic signed [17:0] sin_im;
  logic signed [17:0] cos_im;
  logic signed [17:0] sin_re;

  always_ff @(posedge clk) begin
    case (base_entry)
      2'd0: begin
        cos_re <= re_x64;
        cos_im <= im_x64;
        sin_re <= '0;
        sin_im <= '0;
      end
      2'd1: begin
        cos_re <= re_x59;
        cos_im <= im_x59;
        sin_re <= re_x24;
        sin_im <= im_x24;
      end
      2'd2: begin
        cos_re <= re_x45;
        cos_im <= im_x45;
        sin_re <= re_x45;
        sin_im <= im_x45;
      end
      default: begin
        cos_re <= re_x24;
        cos_im <= im_x24;
        sin_re <= re_x59;
        sin_im <= im_x59;
      end
    endcase
  end

  // (re + j im)(cos - j sin)
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] prod_re;
  logic signed [17:0] prod_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign prod_re = cos_re + sin_im;
  assign prod_im = cos_im - sin_re;

  // The inputs stay within 512, so the products stay within 46,080.
  always_ff @(posedge clk) begin
    out_re <= prod_re[16:0];
    out_im <= prod_im[16:0];
  end

endmodule
