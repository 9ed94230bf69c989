// Noise scale of a pass and the log-likelihood increment of each cell
//
// The first sweep sums the power of every bin of the valid lanes, and a
// sequential divider turns the sum into the scale M. In the second sweep each
// power is multiplied by M into a table index. L1 indices go straight to the
// L1 table. L5 indices are kept as the largest per L5 bin over the ten lanes
// and both variants of a group, then read out per L1 bin into the L5 table.
module noise_norm
  (
  input  logic               clk,
  input  logic               rst_n,

  // pass
  input  logic               start,
  input  logic               band,
  input  logic [5:0]         lanes,
  output logic               scale_ready,
  output logic               group_done,
  output logic               idle,

  // power of one bin a cycle
  input  logic               power_valid,
  input  logic               power_sweep2,
  input  logic               power_last,
  input  logic [3:0]         power_bin,
  input  logic [23:0]        power,

  // increment of one cell a cycle
  output logic               cell_valid,
  output logic [3:0]         cell_bin,
  output logic signed [7:0]  cell_increment
  );

  // increment tables, 8 ln(p1/p0) over each index interval
  function automatic logic signed [7:0] increment_l1(input logic [5:0] index);
    case (index)
      6'd0: increment_l1 = -8'sd28;
      6'd1: increment_l1 = -8'sd23;
      6'd2: increment_l1 = -8'sd18;
      6'd3: increment_l1 = -8'sd14;
      6'd4: increment_l1 = -8'sd11;
      6'd5: increment_l1 = -8'sd8;
      6'd6: increment_l1 = -8'sd5;
      6'd7: increment_l1 = -8'sd2;
      6'd8: increment_l1 = 8'sd0;
      6'd9: increment_l1 = 8'sd3;
      6'd10: increment_l1 = 8'sd5;
      6'd11: increment_l1 = 8'sd7;
      6'd12: increment_l1 = 8'sd10;
      6'd13: increment_l1 = 8'sd12;
      6'd14: increment_l1 = 8'sd14;
      6'd15: increment_l1 = 8'sd15;
      6'd16: increment_l1 = 8'sd17;
      6'd17: increment_l1 = 8'sd19;
      6'd18: increment_l1 = 8'sd21;
      6'd19: increment_l1 = 8'sd23;
      6'd20: increment_l1 = 8'sd24;
      6'd21: increment_l1 = 8'sd26;
      6'd22: increment_l1 = 8'sd28;
      6'd23: increment_l1 = 8'sd29;
      6'd24: increment_l1 = 8'sd31;
      6'd25: increment_l1 = 8'sd32;
      6'd26: increment_l1 = 8'sd34;
      6'd27: increment_l1 = 8'sd35;
      6'd28: increment_l1 = 8'sd37;
      6'd29: increment_l1 = 8'sd38;
      6'd30: increment_l1 = 8'sd39;
      6'd31: increment_l1 = 8'sd41;
      6'd32: increment_l1 = 8'sd42;
      6'd33: increment_l1 = 8'sd44;
      6'd34: increment_l1 = 8'sd45;
      6'd35: increment_l1 = 8'sd46;
      6'd36: increment_l1 = 8'sd47;
      6'd37: increment_l1 = 8'sd49;
      6'd38: increment_l1 = 8'sd50;
      6'd39: increment_l1 = 8'sd51;
      6'd40: increment_l1 = 8'sd52;
      6'd41: increment_l1 = 8'sd54;
      6'd42: increment_l1 = 8'sd55;
      6'd43: increment_l1 = 8'sd56;
      6'd44: increment_l1 = 8'sd57;
      6'd45: increment_l1 = 8'sd58;
      6'd46: increment_l1 = 8'sd59;
      6'd47: increment_l1 = 8'sd60;
      6'd48: increment_l1 = 8'sd62;
      6'd49: increment_l1 = 8'sd63;
      6'd50: increment_l1 = 8'sd64;
      6'd51: increment_l1 = 8'sd65;
      6'd52: increment_l1 = 8'sd66;
      6'd53: increment_l1 = 8'sd67;
      6'd54: increment_l1 = 8'sd68;
      6'd55: increment_l1 = 8'sd69;
      6'd56: increment_l1 = 8'sd70;
      6'd57: increment_l1 = 8'sd71;
      6'd58: increment_l1 = 8'sd72;
      6'd59: increment_l1 = 8'sd73;
      6'd60: increment_l1 = 8'sd74;
      6'd61: increment_l1 = 8'sd75;
      6'd62: increment_l1 = 8'sd76;
      default: increment_l1 = 8'sd82;
    endcase
  endfunction

  function automatic logic signed [7:0] increment_l5(input logic [5:0] index);
    case (index)
      6'd0: increment_l5 = -8'sd28;
      6'd1: increment_l5 = -8'sd25;
      6'd2: increment_l5 = -8'sd23;
      6'd3: increment_l5 = -8'sd21;
      6'd4: increment_l5 = -8'sd19;
      6'd5: increment_l5 = -8'sd17;
      6'd6: increment_l5 = -8'sd15;
      6'd7: increment_l5 = -8'sd14;
      6'd8: increment_l5 = -8'sd12;
      6'd9: increment_l5 = -8'sd11;
      6'd10: increment_l5 = -8'sd10;
      6'd11: increment_l5 = -8'sd9;
      6'd12: increment_l5 = -8'sd8;
      6'd13: increment_l5 = -8'sd6;
      6'd14: increment_l5 = -8'sd5;
      6'd15: increment_l5 = -8'sd4;
      6'd16: increment_l5 = -8'sd3;
      6'd17: increment_l5 = -8'sd2;
      6'd18: increment_l5 = -8'sd1;
      6'd19: increment_l5 = 8'sd0;
      6'd20: increment_l5 = 8'sd1;
      6'd21: increment_l5 = 8'sd2;
      6'd22: increment_l5 = 8'sd3;
      6'd23: increment_l5 = 8'sd4;
      6'd24: increment_l5 = 8'sd5;
      6'd25: increment_l5 = 8'sd6;
      6'd26: increment_l5 = 8'sd7;
      6'd27: increment_l5 = 8'sd8;
      6'd28: increment_l5 = 8'sd9;
      6'd29: increment_l5 = 8'sd10;
      6'd30: increment_l5 = 8'sd12;
      6'd31: increment_l5 = 8'sd13;
      6'd32: increment_l5 = 8'sd14;
      6'd33: increment_l5 = 8'sd15;
      6'd34: increment_l5 = 8'sd16;
      6'd35: increment_l5 = 8'sd17;
      6'd36: increment_l5 = 8'sd19;
      6'd37: increment_l5 = 8'sd20;
      6'd38: increment_l5 = 8'sd21;
      6'd39: increment_l5 = 8'sd22;
      6'd40: increment_l5 = 8'sd23;
      6'd41: increment_l5 = 8'sd24;
      6'd42: increment_l5 = 8'sd26;
      6'd43: increment_l5 = 8'sd27;
      6'd44: increment_l5 = 8'sd28;
      6'd45: increment_l5 = 8'sd29;
      6'd46: increment_l5 = 8'sd30;
      6'd47: increment_l5 = 8'sd31;
      6'd48: increment_l5 = 8'sd32;
      6'd49: increment_l5 = 8'sd33;
      6'd50: increment_l5 = 8'sd34;
      6'd51: increment_l5 = 8'sd35;
      6'd52: increment_l5 = 8'sd37;
      6'd53: increment_l5 = 8'sd38;
      6'd54: increment_l5 = 8'sd39;
      6'd55: increment_l5 = 8'sd40;
      6'd56: increment_l5 = 8'sd41;
      6'd57: increment_l5 = 8'sd42;
      6'd58: increment_l5 = 8'sd43;
      6'd59: increment_l5 = 8'sd44;
      6'd60: increment_l5 = 8'sd45;
      6'd61: increment_l5 = 8'sd46;
      6'd62: increment_l5 = 8'sd47;
      default: increment_l5 = 8'sd52;
    endcase
  endfunction
  // lower of the two L5 bins around L1 bin b
  function automatic logic [3:0] l5_bin(input logic [3:0] bin);
    case (bin)
      4'd0:    l5_bin = 4'd0;
      4'd1:    l5_bin = 4'd0;
      4'd2:    l5_bin = 4'd1;
      4'd3:    l5_bin = 4'd2;
      4'd4:    l5_bin = 4'd2;
      4'd5:    l5_bin = 4'd3;
      4'd6:    l5_bin = 4'd4;
      4'd7:    l5_bin = 4'd5;
      4'd8:    l5_bin = 4'd10;
      4'd9:    l5_bin = 4'd10;
      4'd10:   l5_bin = 4'd11;
      4'd11:   l5_bin = 4'd12;
      4'd12:   l5_bin = 4'd13;
      4'd13:   l5_bin = 4'd13;
      4'd14:   l5_bin = 4'd14;
      default: l5_bin = 4'd15;
    endcase
  endfunction

  // noise sum of the first sweep
  logic [32:0] noise_sum;
  logic        sweep1_end;
  logic [15:0] scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_sum  <= '0;
      sweep1_end <= 1'b0;
    end else begin
      sweep1_end <= power_valid && !power_sweep2 && power_last && (power_bin == 4'd15);
      if (start) begin
        noise_sum <= '0;
      end else if (power_valid && !power_sweep2) begin
        noise_sum <= noise_sum + 33'(power);
      end
    end
  end

  noise_divider u_divider (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start),
    .start (sweep1_end),
    .lanes (lanes),
    .sum   (noise_sum),
    .scale (scale),
    .ready (scale_ready)
  );

  // power times scale in four partial products
  logic        mul_valid;
  logic        mul_last;
  logic [3:0]  mul_bin;
  logic [19:0] part_ll;
  logic [19:0] part_hl;
  logic [19:0] part_lh;
  logic [19:0] part_hh;
  logic        sum_valid;
  logic        sum_last;
  logic [3:0]  sum_bin;
  logic [16:0] sum_low;
  logic [28:0] sum_high;
  logic        index_valid;
  logic        index_last;
  logic [3:0]  index_bin;
  logic [5:0]  index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] product_high;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid   <= 1'b0;
      sum_valid   <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      mul_valid   <= power_valid && power_sweep2;
      sum_valid   <= mul_valid;
      index_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_last <= power_last;
    mul_bin  <= power_bin;
    part_ll  <= power[11:0] * scale[7:0];
    part_hl  <= power[23:12] * scale[7:0];
    part_lh  <= power[11:0] * scale[15:8];
    part_hh  <= power[23:12] * scale[15:8];
  end

  always_ff @(posedge clk) begin
    sum_last <= mul_last;
    sum_bin  <= mul_bin;
    sum_low  <= 17'((29'(part_ll) + (29'(part_lh) << 8)) >> 12);
    sum_high <= 29'(part_hl) + (29'(part_hh) << 8);
  end

  // Product bits 39 down to 12; the low sum keeps only its bits from 12 up,
  // because the high sum adds nothing below bit 12.
  assign product_high = sum_high + 29'(sum_low);

  always_ff @(posedge clk) begin
    index_last <= sum_last;
    index_bin  <= sum_bin;
    index      <= (product_high[28:14] != 15'd0) ? 6'd63 : product_high[13:8];
  end

  // largest L5 index per bin over a group
  logic [5:0] group_index [16];
  logic       readout;
  logic       readout_start;
  logic [3:0] readout_bin;
  logic       pick_valid;
  logic [3:0] pick_bin;
  logic [5:0] pick_index;
  logic [5:0] lower_index;
  logic [5:0] upper_index;
  logic [3:0] lower_bin;

  assign readout_start = index_valid && band && index_last && (index_bin == 4'd15);
  assign lower_bin     = l5_bin(readout_bin);
  assign lower_index   = group_index[lower_bin];
  assign upper_index   = group_index[lower_bin + 4'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout     <= 1'b0;
      readout_bin <= '0;
      pick_valid  <= 1'b0;
      group_done  <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        group_index[i] <= '0;
      end
    end else begin
      group_done <= 1'b0;
      pick_valid <= readout;
      if (readout_start) begin
        readout <= 1'b1;
      end
      if (readout) begin
        readout_bin <= readout_bin + 4'd1;
        if (readout_bin == 4'd15) begin
          readout    <= 1'b0;
          group_done <= 1'b1;
        end
      end
      // The read-out ends before the next group's first index arrives, so the
      // maxima can be cleared in its last cycle.
      if (start || (readout && readout_bin == 4'd15)) begin
        for (int i = 0; i < 16; i++) begin
          group_index[i] <= '0;
        end
      end else if (index_valid && band && index > group_index[index_bin]) begin
        group_index[index_bin] <= index;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_bin   <= readout_bin;
    pick_index <= (upper_index > lower_index) ? upper_index : lower_index;
  end

  // increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= (index_valid && !band) || pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (band) begin
      cell_bin       <= pick_bin;
      cell_increment <= increment_l5(pick_index);
    end else begin
      cell_bin       <= index_bin;
      cell_increment <= increment_l1(index);
    end
  end

  assign idle = !(mul_valid || sum_valid || index_valid || readout || pick_valid || cell_valid);

endmodule
