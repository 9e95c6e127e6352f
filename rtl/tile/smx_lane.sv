// Lane pipeline

module smx_lane #(
  parameter int INFO_WIDTH = 8,
  parameter int ROWS = 1
) (
  input  logic                    clk,
  input  logic                    in_valid,
  input  logic [1:0]              in_pass,
  input  logic [15:0]             in_held_value,
  input  logic [15:0]             in_held_grad,
  input  logic [2*ROWS-1:0][15:0] in_bus_words,
  input  logic [2*ROWS-2:0]       in_value_select,
  input  logic [ROWS-1:0]         in_grad_select,
  input  logic [ROWS-1:0]         in_bus_starts,
  input  logic                    in_bus_first,
  input  logic [ROWS:0][60:0]     in_entries,
  input  logic                    in_take_held,
  input  logic [ROWS:0]           in_take_held_hot,
  input  logic [ROWS:0]           in_take_base_hot,
  input  logic [ROWS-1:0]         in_take_row,
  input  logic                    in_take_forced,
  input  logic [INFO_WIDTH-1:0]   in_info,
  output logic                  out_valid,
  output logic [15:0]           out_result,
  output logic signed [9:0]     out_term_exp,
  output logic signed [26:0]    out_term_sum,
  output logic [INFO_WIDTH-1:0] out_info,
  output logic                  next_valid,
  output logic [INFO_WIDTH-1:0] next_info
);

  import smx_pkg::*;

  // Load the lane's own copy of the station words from the input bus, at the
  // edge that loads the block buffer's capture register. The copy is placed
  // beside the lane, so S1 starts without the capture register's wire and
  // fanout across the tile.
  logic [2*ROWS-1:0][15:0] in_words;
  logic [ROWS-1:0]         in_starts;
  logic                    in_first;

  always_ff @(posedge clk) begin
    in_words <= in_bus_words;
    in_starts <= in_bus_starts;
    in_first <= in_bus_first;
  end

  // S1: scale, subtract and align

  logic                  s1_valid;
  logic [1:0]            s1_pass;
  logic [INFO_WIDTH-1:0] s1_info;
  logic [15:0]           s1_fraction;
  logic                  s1_fraction_carry;
  logic [11:0]           s1_whole_sum;
  logic [11:0]           s1_whole_carry;
  logic                  s1_grad_smaller;
  logic [23:0]           s1_dot_mant;
  logic [23:0]           s1_grad_aligned;
  logic [23:0]           s1_dot_aligned;
  logic                  s1_same_sign;
  logic                  s1_change_sign;
  logic                  s1_grad_sign;
  logic                  s1_grad_zero;
  logic [7:0]            s1_grad_mant;
  logic signed [8:0]     s1_grad_exp;
  logic signed [8:0]     s1_exp_max;

  smx_lane_s1 #(
    .INFO_WIDTH (INFO_WIDTH),
    .ROWS       (ROWS),
    .VALUE      (1'b1)
  ) u_s1_value (
    .clk              (clk),
    .in_valid         (in_valid),
    .in_pass          (in_pass),
    .in_held_value    (in_held_value),
    .in_held_grad     (in_held_grad),
    .in_words         (in_words),
    .in_value_select  (in_value_select),
    .in_grad_select   (in_grad_select),
    .in_starts        (in_starts),
    .in_first         (in_first),
    .in_entries       (in_entries),
    .in_take_held     (in_take_held),
    .in_take_held_hot (in_take_held_hot),
    .in_take_base_hot (in_take_base_hot),
    .in_take_row      (in_take_row),
    .in_take_forced   (in_take_forced),
    .in_info          (in_info),
    .s1_valid         (s1_valid),
    .s1_pass          (s1_pass),
    .s1_info          (s1_info),
    .s1_fraction      (s1_fraction),
    .s1_fraction_carry (s1_fraction_carry),
    .s1_whole_sum     (s1_whole_sum),
    .s1_whole_carry   (s1_whole_carry),
    .s1_grad_smaller  (),
    .s1_dot_mant      (),
    .s1_grad_aligned  (),
    .s1_dot_aligned   (),
    .s1_same_sign     (),
    .s1_change_sign   (),
    .s1_grad_sign     (),
    .s1_grad_zero     (),
    .s1_grad_mant     (),
    .s1_grad_exp      (),
    .s1_exp_max       ()
  );

  smx_lane_s1 #(
    .INFO_WIDTH (INFO_WIDTH),
    .ROWS       (ROWS),
    .VALUE      (1'b0)
  ) u_s1_grad (
    .clk              (clk),
    .in_valid         (in_valid),
    .in_pass          (in_pass),
    .in_held_value    (in_held_value),
    .in_held_grad     (in_held_grad),
    .in_words         (in_words),
    .in_value_select  (in_value_select),
    .in_grad_select   (in_grad_select),
    .in_starts        (in_starts),
    .in_first         (in_first),
    .in_entries       (in_entries),
    .in_take_held     (in_take_held),
    .in_take_held_hot (in_take_held_hot),
    .in_take_base_hot (in_take_base_hot),
    .in_take_row      (in_take_row),
    .in_take_forced   (in_take_forced),
    .in_info          (in_info),
    .s1_valid         (),
    .s1_pass          (),
    .s1_info          (),
    .s1_fraction      (),
    .s1_fraction_carry (),
    .s1_whole_sum     (),
    .s1_whole_carry   (),
    .s1_grad_smaller  (s1_grad_smaller),
    .s1_dot_mant      (s1_dot_mant),
    .s1_grad_aligned  (s1_grad_aligned),
    .s1_dot_aligned   (s1_dot_aligned),
    .s1_same_sign     (s1_same_sign),
    .s1_change_sign   (s1_change_sign),
    .s1_grad_sign     (s1_grad_sign),
    .s1_grad_zero     (s1_grad_zero),
    .s1_grad_mant     (s1_grad_mant),
    .s1_grad_exp      (s1_grad_exp),
    .s1_exp_max       (s1_exp_max)
  );

  // Map each later stage in a module of its own, because synthesis maps a
  // module for its own deepest path and relaxes every shorter path in it
  // to that depth.
  logic                  s2_valid;
  logic [1:0]            s2_pass;
  logic [INFO_WIDTH-1:0] s2_info;
  logic [15:0]           s2_fraction_exp;
  logic [24:0]           s2_operand;
  logic [4:0]            s2_operand_zeros;
  logic                  s2_sign;
  logic                  s2_zero;
  logic signed [9:0]     s2_term_exp;
  logic                  s2_term_zero;
  logic signed [10:0]    s2_exp_base;
  logic                  s3_valid;
  logic [1:0]            s3_pass;
  logic [INFO_WIDTH-1:0] s3_info;
  logic [40:0]           s3_partial [2];
  logic                  s3_sticky_low;
  logic                  s3_sticky_high;
  logic [7:0]            s3_exp_option [3];
  logic [2:0]            s3_exp_low;
  logic [2:0]            s3_exp_high;
  logic                  s3_zero;
  logic                  s3_sign;
  logic signed [9:0]     s3_term_exp;
  logic                  s3_term_zero;

  smx_lane_s2 #(
    .INFO_WIDTH (INFO_WIDTH)
  ) u_s2 (
    .clk               (clk),
    .s1_valid          (s1_valid),
    .s1_pass           (s1_pass),
    .s1_info           (s1_info),
    .s1_fraction       (s1_fraction),
    .s1_fraction_carry (s1_fraction_carry),
    .s1_whole_sum      (s1_whole_sum),
    .s1_whole_carry    (s1_whole_carry),
    .s1_grad_smaller   (s1_grad_smaller),
    .s1_dot_mant       (s1_dot_mant),
    .s1_grad_aligned   (s1_grad_aligned),
    .s1_dot_aligned    (s1_dot_aligned),
    .s1_same_sign      (s1_same_sign),
    .s1_change_sign    (s1_change_sign),
    .s1_grad_sign      (s1_grad_sign),
    .s1_grad_zero      (s1_grad_zero),
    .s1_grad_mant      (s1_grad_mant),
    .s1_grad_exp       (s1_grad_exp),
    .s1_exp_max        (s1_exp_max),
    .s2_valid          (s2_valid),
    .s2_pass           (s2_pass),
    .s2_info           (s2_info),
    .s2_fraction_exp   (s2_fraction_exp),
    .s2_operand        (s2_operand),
    .s2_operand_zeros  (s2_operand_zeros),
    .s2_sign           (s2_sign),
    .s2_zero           (s2_zero),
    .s2_term_exp       (s2_term_exp),
    .s2_term_zero      (s2_term_zero),
    .s2_exp_base       (s2_exp_base)
  );

  smx_lane_s3 #(
    .INFO_WIDTH (INFO_WIDTH)
  ) u_s3 (
    .clk              (clk),
    .s2_valid         (s2_valid),
    .s2_pass          (s2_pass),
    .s2_info          (s2_info),
    .s2_fraction_exp  (s2_fraction_exp),
    .s2_operand       (s2_operand),
    .s2_operand_zeros (s2_operand_zeros),
    .s2_sign          (s2_sign),
    .s2_zero          (s2_zero),
    .s2_term_exp      (s2_term_exp),
    .s2_term_zero     (s2_term_zero),
    .s2_exp_base      (s2_exp_base),
    .s3_valid         (s3_valid),
    .s3_pass          (s3_pass),
    .s3_info          (s3_info),
    .s3_partial       (s3_partial),
    .s3_sticky_low    (s3_sticky_low),
    .s3_sticky_high   (s3_sticky_high),
    .s3_exp_option    (s3_exp_option),
    .s3_exp_low       (s3_exp_low),
    .s3_exp_high      (s3_exp_high),
    .s3_zero          (s3_zero),
    .s3_sign          (s3_sign),
    .s3_term_exp      (s3_term_exp),
    .s3_term_zero     (s3_term_zero)
  );

  smx_lane_s4 #(
    .INFO_WIDTH (INFO_WIDTH)
  ) u_s4 (
    .clk            (clk),
    .s3_valid       (s3_valid),
    .s3_pass        (s3_pass),
    .s3_info        (s3_info),
    .s3_partial     (s3_partial),
    .s3_sticky_low  (s3_sticky_low),
    .s3_sticky_high (s3_sticky_high),
    .s3_exp_option  (s3_exp_option),
    .s3_exp_low     (s3_exp_low),
    .s3_exp_high    (s3_exp_high),
    .s3_zero        (s3_zero),
    .s3_sign        (s3_sign),
    .s3_term_exp    (s3_term_exp),
    .s3_term_zero   (s3_term_zero),
    .out_valid      (out_valid),
    .out_result     (out_result),
    .out_term_exp   (out_term_exp),
    .out_term_sum   (out_term_sum),
    .out_info       (out_info)
  );

  // Give the valid and info of the next result a cycle ahead, so that the
  // output buffer can decode their rows in advance.
  assign next_valid = s3_valid;
  assign next_info = s3_info;

endmodule

// Lane stage S2

module smx_lane_s2 #(
  parameter int INFO_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   s1_valid,
  input  logic [1:0]             s1_pass,
  input  logic [INFO_WIDTH-1:0]  s1_info,
  input  logic [15:0]            s1_fraction,
  input  logic                   s1_fraction_carry,
  input  logic [11:0]            s1_whole_sum,
  input  logic [11:0]            s1_whole_carry,
  input  logic                   s1_grad_smaller,
  input  logic [23:0]            s1_dot_mant,
  input  logic [23:0]            s1_grad_aligned,
  input  logic [23:0]            s1_dot_aligned,
  input  logic                   s1_same_sign,
  input  logic                   s1_change_sign,
  input  logic                   s1_grad_sign,
  input  logic                   s1_grad_zero,
  input  logic [7:0]             s1_grad_mant,
  input  logic signed [8:0]      s1_grad_exp,
  input  logic signed [8:0]      s1_exp_max,
  output logic                   s2_valid,
  output logic [1:0]             s2_pass,
  output logic [INFO_WIDTH-1:0]  s2_info,
  output logic [15:0]            s2_fraction_exp,
  output logic [24:0]            s2_operand,
  output logic [4:0]             s2_operand_zeros,
  output logic                   s2_sign,
  output logic                   s2_zero,
  output logic signed [9:0]      s2_term_exp,
  output logic                   s2_term_zero,
  output logic signed [10:0]     s2_exp_base
);

  import smx_pkg::*;

  // S2: exp2 of the fraction and g - D

  logic [15:0]        fraction_exp;
  logic signed [11:0] whole;
  logic               flush;
  logic signed [7:0]  whole_limited;

  smx_exp2_frac u_exp2 (
    .fraction (s1_fraction),
    .value    (fraction_exp)
  );

  // split off the integer part
  assign whole = s1_whole_sum + s1_whole_carry + 12'(s1_fraction_carry);
  assign flush = whole < -12'sd126;
  assign whole_limited = (whole > 12'sd127) ? 8'sd127 : whole[7:0];

  logic [24:0] dot_first;
  logic [24:0] grad_first;
  logic [24:0] change_magnitude;
  logic [4:0]  change_zeros;

  // Form |c| for both orders of the aligned magnitudes and pick one after
  // the adds, because the order is known only from a register that fans
  // out to every bit.
  assign dot_first = {1'b0, s1_dot_mant} + ({1'b0, s1_grad_aligned} ^ {25{s1_same_sign}}) + 25'(s1_same_sign);
  assign grad_first = {1'b0, s1_grad_mant, 16'd0} + ({1'b0, s1_dot_aligned} ^ {25{s1_same_sign}}) + 25'(s1_same_sign);
  assign change_magnitude = s1_grad_smaller ? dot_first : grad_first;

  // Count the leading zeros of |c| in a tree of halves, padded to 32
  // bits with ones so that a zero |c| counts 25.
  always_comb begin
    logic [31:0] padded;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic [1:0]  sixteenth;
    padded = {change_magnitude, 7'h7F};
    change_zeros[4] = padded[31:16] == 16'd0;
    half = change_zeros[4] ? padded[15:0] : padded[31:16];
    change_zeros[3] = half[15:8] == 8'd0;
    quarter = change_zeros[3] ? half[7:0] : half[15:8];
    change_zeros[2] = quarter[7:4] == 4'd0;
    eighth = change_zeros[2] ? quarter[3:0] : quarter[7:4];
    change_zeros[1] = eighth[3:2] == 2'd0;
    sixteenth = change_zeros[1] ? eighth[1:0] : eighth[3:2];
    change_zeros[0] = !sixteenth[1];
  end

  logic [24:0]        operand;
  logic [4:0]         operand_zeros;
  logic               result_sign;
  logic               result_zero;
  logic signed [9:0]  term_exp;
  logic               term_zero;
  logic signed [10:0] exp_base;

  // The operand, once shifted in S3, puts the product's leading one at
  // bit 39 or 40 in the normalize and gradient passes, and gives the term
  // in the others.
  always_comb begin
    case (s1_pass)
      PASS_STATISTICS: operand = 25'd512;
      PASS_NORMALIZE:  operand = 25'h1000000;
      PASS_BACKWARD:   operand = {15'd0, s1_grad_mant, 2'b00};
      default:         operand = change_magnitude;
    endcase
  end

  // choose the sign, term exponent and result exponent base
  assign operand_zeros = (s1_pass == PASS_GRADIENT) ? change_zeros : 5'd0;
  assign result_sign = (s1_pass == PASS_NORMALIZE) ? 1'b0 : ((s1_pass == PASS_BACKWARD) ? s1_grad_sign : s1_change_sign);
  assign result_zero = flush || ((s1_pass == PASS_GRADIENT) && (change_magnitude == 25'd0));
  assign term_exp = (s1_pass == PASS_STATISTICS) ? whole[9:0] : 10'(whole_limited) + 10'(s1_grad_exp);
  assign term_zero = (s1_pass != PASS_STATISTICS) && (flush || s1_grad_zero);
  assign exp_base = (s1_pass == PASS_NORMALIZE) ? 11'(whole_limited) + 11'sd127 : 11'(whole_limited) + 11'(s1_exp_max) + 11'sd128;


  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_pass <= s1_pass;
    s2_info <= s1_info;
    s2_fraction_exp <= fraction_exp;
    s2_operand <= operand;
    s2_operand_zeros <= operand_zeros;
    s2_sign <= result_sign;
    s2_zero <= result_zero;
    s2_term_exp <= term_exp;
    s2_term_zero <= term_zero;
    s2_exp_base <= exp_base;
  end

endmodule

// Lane stage S3

module smx_lane_s3 #(
  parameter int INFO_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   s2_valid,
  input  logic [1:0]             s2_pass,
  input  logic [INFO_WIDTH-1:0]  s2_info,
  input  logic [15:0]            s2_fraction_exp,
  input  logic [24:0]            s2_operand,
  input  logic [4:0]             s2_operand_zeros,
  input  logic                   s2_sign,
  input  logic                   s2_zero,
  input  logic signed [9:0]      s2_term_exp,
  input  logic                   s2_term_zero,
  input  logic signed [10:0]     s2_exp_base,
  output logic                   s3_valid,
  output logic [1:0]             s3_pass,
  output logic [INFO_WIDTH-1:0]  s3_info,
  output logic [40:0]            s3_partial [2],
  output logic                   s3_sticky_low,
  output logic                   s3_sticky_high,
  output logic [7:0]             s3_exp_option [3],
  output logic [2:0]             s3_exp_low,
  output logic [2:0]             s3_exp_high,
  output logic                   s3_zero,
  output logic                   s3_sign,
  output logic signed [9:0]      s3_term_exp,
  output logic                   s3_term_zero
);

  // S3: multiply into carry-save form

  logic [24:0] operand_normal;

  // normalize |c| to a leading one at bit 24
  assign operand_normal = s2_operand << s2_operand_zeros;

  logic [2:0]  digit [9];
  logic [40:0] row [9];
  logic [18:0] fraction_padded;

  // Recode the exp2 value in radix 4, so that nine rows of the operand
  // times -2 to 2 form the product.
  assign fraction_padded = {2'b00, s2_fraction_exp, 1'b0};

  // Place a negative row as its one's complement and put its +1 into a
  // free low bit of the next row. Each row's sign extension is replaced by
  // its inverted sign bit plus a constant, and row 0 carries the constant.
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      logic [25:0] multiple;
      logic        negative;
      digit[j] = fraction_padded[2*j +: 3];
      negative = digit[j][2] && (digit[j][1:0] != 2'b11);
      case (digit[j])
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {1'b0, operand_normal};
        3'b011, 3'b100:                 multiple = {operand_normal, 1'b0};
        default:                        multiple = '0;
      endcase
      if (j == 0) begin
        row[j] = {1'b0, 11'b10101010101, !negative, negative, negative, multiple ^ {26{negative}}};
      end else begin
        row[j] = 41'({!negative, multiple ^ {26{negative}}}) << (2 * j);
        row[j][2*j-2] = fraction_padded[2*j] && (fraction_padded[2*j-2 +: 3] != 3'b111);
      end
    end
  end

  function automatic logic [81:0] row_carry_save(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    logic [40:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[39:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [40:0] level1 [6];
  logic [40:0] level2 [4];
  logic [40:0] level3 [3];
  logic [40:0] level4 [2];

  // reduce nine rows to two
  assign {level1[1], level1[0]} = row_carry_save(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = row_carry_save(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = row_carry_save(row[6], row[7], row[8]);
  assign {level2[1], level2[0]} = row_carry_save(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = row_carry_save(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = row_carry_save(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = row_carry_save(level3[0], level3[1], level3[2]);

  logic [3:0] fraction_trailing;
  logic [4:0] operand_trailing;
  logic [5:0] product_trailing;

  // Count the product's trailing zeros from its factors, so that the
  // sticky bit is known before the product.
  always_comb begin
    fraction_trailing = '0;
    for (int i = 0; i < 16; i++) begin
      if (s2_fraction_exp[i] && ((s2_fraction_exp & ((16'd1 << i) - 16'd1)) == 16'd0)) begin
        fraction_trailing = fraction_trailing | 4'(i);
      end
    end
    operand_trailing = '0;
    for (int i = 0; i < 25; i++) begin
      if (s2_operand[i] && ((s2_operand & ((25'd1 << i) - 25'd1)) == 25'd0)) begin
        operand_trailing = operand_trailing | 5'(i);
      end
    end
  end

  assign product_trailing = 6'(fraction_trailing) + 6'(operand_trailing) + 6'(s2_operand_zeros);

  logic [7:0] exp_option [3];
  logic [2:0] exp_low;
  logic [2:0] exp_high;

  // prepare the exponent for a rise of 0, 1 or 2
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic signed [10:0] candidate;
      candidate = s2_exp_base + 11'(j) - 11'(s2_operand_zeros);
      exp_option[j] = candidate[7:0];
      exp_low[j] = candidate <= 11'sd0;
      exp_high[j] = candidate >= 11'sd255;
    end
  end


  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_pass <= s2_pass;
    s3_info <= s2_info;
    s3_partial[0] <= level4[0];
    s3_partial[1] <= level4[1];
    s3_sticky_low <= product_trailing < 6'd31;
    s3_sticky_high <= product_trailing < 6'd32;
    s3_exp_option[0] <= exp_option[0];
    s3_exp_option[1] <= exp_option[1];
    s3_exp_option[2] <= exp_option[2];
    s3_exp_low <= exp_low;
    s3_exp_high <= exp_high;
    s3_zero <= s2_zero;
    s3_sign <= s2_sign;
    s3_term_exp <= s2_term_exp;
    s3_term_zero <= s2_term_zero;
  end

endmodule

// Lane stage S4

module smx_lane_s4 #(
  parameter int INFO_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   s3_valid,
  input  logic [1:0]             s3_pass,
  input  logic [INFO_WIDTH-1:0]  s3_info,
  input  logic [40:0]            s3_partial [2],
  input  logic                   s3_sticky_low,
  input  logic                   s3_sticky_high,
  input  logic [7:0]             s3_exp_option [3],
  input  logic [2:0]             s3_exp_low,
  input  logic [2:0]             s3_exp_high,
  input  logic                   s3_zero,
  input  logic                   s3_sign,
  input  logic signed [9:0]      s3_term_exp,
  input  logic                   s3_term_zero,
  output logic                   out_valid,
  output logic [15:0]            out_result,
  output logic signed [9:0]      out_term_exp,
  output logic signed [26:0]     out_term_sum,
  output logic [INFO_WIDTH-1:0]  out_info
);

  import smx_pkg::*;

  // S4: round to BF16 or form the term

  logic [40:0] product;
  logic [15:0] result_option [2];
  logic [15:0] result;

  assign product = s3_partial[0] + s3_partial[1];

  // Round for a leading one at bit 39 and at bit 40 side by side, so that
  // the top bit of the product only picks the finished result.
  always_comb begin
    for (int top = 0; top < 2; top++) begin
      logic [7:0] kept;
      logic       guard;
      logic       sticky;
      logic       round_up;
      logic [8:0] rounded;
      logic [1:0] rise;
      kept = product[32 + top +: 8];
      guard = product[31 + top];
      sticky = (top == 1) ? s3_sticky_high : s3_sticky_low;
      round_up = guard && (sticky || kept[0]);
      rounded = {1'b0, kept} + 9'(round_up);
      rise = 2'(top) + 2'(rounded[8]);
      if (s3_zero || s3_exp_low[rise]) begin
        result_option[top] = 16'h0000;
      end else if (s3_exp_high[rise]) begin
        result_option[top] = {s3_sign, 15'h7F7F};
      end else begin
        result_option[top] = {s3_sign, s3_exp_option[rise], rounded[6:0]};
      end
    end
  end

  assign result = result_option[product[40]];

  logic signed [26:0] term_sum;

  // sign the term
  assign term_sum = (s3_pass == PASS_BACKWARD && s3_sign) ? -$signed({1'b0, product[25:0]}) : $signed({1'b0, product[25:0]});

  always_ff @(posedge clk) begin
    out_valid <= s3_valid;
    out_info <= s3_info;
    out_result <= result;
    out_term_exp <= s3_term_zero ? EXP_ZERO : s3_term_exp;
    out_term_sum <= s3_term_zero ? '0 : term_sum;
  end

endmodule

// Lane stage S1

// One module holds the value half of S1 (VALUE = 1) and the gradient half
// (VALUE = 0). Each lane maps the two halves apart, with the take formed in
// both, so that synthesis maps the compares with the dot for their own depth
// rather than relaxing them to that of the value's scaling.
module smx_lane_s1 #(
  parameter int INFO_WIDTH = 8,
  parameter int ROWS = 1,
  parameter bit VALUE = 1'b1
) (
  input  logic                    clk,
  input  logic                    in_valid,
  input  logic [1:0]              in_pass,
  input  logic [15:0]             in_held_value,
  input  logic [15:0]             in_held_grad,
  input  logic [2*ROWS-1:0][15:0] in_words,
  input  logic [2*ROWS-2:0]       in_value_select,
  input  logic [ROWS-1:0]         in_grad_select,
  input  logic [ROWS-1:0]         in_starts,
  input  logic                    in_first,
  input  logic [ROWS:0][60:0]     in_entries,
  input  logic                    in_take_held,
  input  logic [ROWS:0]           in_take_held_hot,
  input  logic [ROWS:0]           in_take_base_hot,
  input  logic [ROWS-1:0]         in_take_row,
  input  logic                    in_take_forced,
  input  logic [INFO_WIDTH-1:0]   in_info,
  output logic                    s1_valid,
  output logic [1:0]              s1_pass,
  output logic [INFO_WIDTH-1:0]   s1_info,
  output logic [15:0]             s1_fraction,
  output logic                    s1_fraction_carry,
  output logic [11:0]             s1_whole_sum,
  output logic [11:0]             s1_whole_carry,
  output logic                    s1_grad_smaller,
  output logic [23:0]             s1_dot_mant,
  output logic [23:0]             s1_grad_aligned,
  output logic [23:0]             s1_dot_aligned,
  output logic                    s1_same_sign,
  output logic                    s1_change_sign,
  output logic                    s1_grad_sign,
  output logic                    s1_grad_zero,
  output logic [7:0]              s1_grad_mant,
  output logic signed [8:0]       s1_grad_exp,
  output logic signed [8:0]       s1_exp_max
);

  import smx_pkg::*;

  // Pick the statistics entry from the lane's own copy of the station's
  // starts, so that the take starts at flops beside the lane. A held row
  // takes the entry counted in the slice register. A station row shifts
  // the held rows' count once for every start among the station rows up
  // to its own, and row 0 of the station opens a local index also when the
  // block buffer forces it (first row of the tile's pass or a start between
  // its blocks). Row 0's open shifts last, because it waits for the most.
  logic [ROWS:0] take;

  always_comb begin
    logic [ROWS:0]           hot;
    logic [ROWS-1:0][ROWS:0] station_hot;
    hot = in_take_base_hot;
    station_hot[0] = hot;
    for (int i = 1; i < ROWS; i++) begin
      if (in_starts[i]) begin
        hot = {hot[ROWS-1:0], 1'b0};
      end
      station_hot[i] = hot;
    end
    hot = '0;
    for (int i = 0; i < ROWS; i++) begin
      hot = hot | (station_hot[i] & {(ROWS+1){in_take_row[i]}});
    end
    if (in_starts[0] || in_first || in_take_forced) begin
      hot = {hot[ROWS-1:0], 1'b0};
    end
    take = in_take_held ? in_take_held_hot : hot;
  end

  if (VALUE) begin : g_value
    logic [15:0] row_value;

    // pick the row
    always_comb begin
      row_value = in_held_value;
      for (int w = 0; w < 2 * ROWS - 1; w++) begin
        row_value = row_value | (in_words[w] & {16{in_value_select[w]}});
      end
    end

    logic [23:0] scale_table [128];

    // Build (128 + m) * 47274 as a table, because a lookup is shallower
    // than the constant multiply.
    for (genvar m = 0; m < 128; m++) begin : g_scale
      assign scale_table[m] = 24'((128 + m) * 47274);
    end

    logic        value_sign;
    logic [7:0]  value_field;
    logic [24:0] value_doubled;
    logic [4:0]  value_count;
    logic [24:0] value_magnitude;
    logic        lse_used;
    logic [27:0] scaled;

    assign value_sign = row_value[15];
    assign value_field = row_value[14:7];

    // scale the significand by log2(e)
    assign value_doubled = {scale_table[row_value[6:0]], 1'b0};

    // Count the right shift of the doubled product modulo 32, because
    // 134 - e equals 6 - e in five bits for every field that reaches the shifter.
    assign value_count = 5'd6 - value_field[4:0];

    // align the product to 16 fraction bits
    always_comb begin
      if (value_field >= 8'd135) begin
        value_magnitude = {25{1'b1}};
      end else if (value_field < 8'd110) begin
        value_magnitude = '0;
      end else begin
        value_magnitude = value_doubled >> value_count;
      end
    end

    assign lse_used = in_pass != PASS_STATISTICS;
    assign scaled = {3'd0, value_magnitude} ^ {28{value_sign}};

    logic signed [26:0] lse;
    logic [27:0]        lse_inverted;
    logic [27:0]        partial_sum;
    logic [27:0]        partial_carry;
    logic [16:0]        fraction_sum;

    // pick the entry's L
    always_comb begin
      lse = '0;
      for (int j = 0; j <= ROWS; j++) begin
        lse = lse | (in_entries[j][60:34] & {27{take[j]}});
      end
    end

    // Subtract L as ~L + 1 in a carry-save step ahead of the adds, because
    // L arrives late from the statistics select. The carry word's free low
    // bit takes the +1 of the value's own negation.
    assign lse_inverted = lse_used ? ~{lse[26], lse} : '0;
    assign partial_sum = scaled ^ lse_inverted ^ {27'd0, lse_used};
    assign partial_carry = {(scaled[26:0] & lse_inverted[26:0]) | ({26'd0, lse_used} & (scaled[26:0] | lse_inverted[26:0])), value_sign};

    // Add the fraction here and leave the integer part in carry-save form for
    // S2, where its add runs beside the exp2 of the fraction.
    assign fraction_sum = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};

    always_ff @(posedge clk) begin
      s1_valid <= in_valid;
      s1_pass <= in_pass;
      s1_info <= in_info;
      s1_fraction <= fraction_sum[15:0];
      s1_fraction_carry <= fraction_sum[16];
      s1_whole_sum <= partial_sum[27:16];
      s1_whole_carry <= partial_carry[27:16];
    end

    assign {s1_grad_smaller, s1_dot_mant, s1_grad_aligned, s1_dot_aligned, s1_same_sign, s1_change_sign,
            s1_grad_sign, s1_grad_zero, s1_grad_mant, s1_grad_exp, s1_exp_max} = '0;
  end else begin : g_grad
    logic [15:0] row_grad;

    // pick the row
    always_comb begin
      row_grad = in_held_grad;
      for (int i = 0; i < ROWS; i++) begin
        row_grad = row_grad | (in_words[2*i+1] & {16{in_grad_select[i]}});
      end
    end

    logic        grad_sign;
    logic [7:0]  grad_field;
    logic        grad_zero;
    logic [7:0]  grad_mant;
    logic signed [8:0] grad_exp;
    logic signed [9:0] grad_below_limit;
    logic signed [9:0] grad_above_limit;

    // decode the gradient
    assign grad_sign = row_grad[15];
    assign grad_field = row_grad[14:7];
    assign grad_zero = grad_field == 8'd0;
    assign grad_mant = grad_zero ? 8'd0 : ((grad_field == 8'd255) ? 8'hFF : {1'b1, row_grad[6:0]});
    assign grad_exp = (grad_field == 8'd255) ? 9'sd127 : $signed({1'b0, grad_field}) - 9'sd127;
    assign grad_below_limit = 10'(grad_exp) - 10'sd24;
    assign grad_above_limit = 10'(grad_exp) + 10'sd24;

    // Compare the gradient with the dot of every entry that the lane can
    // take, and pick the results with the take. The take waits for the
    // station's starts, so only the pick and the dot's shift follow it. Lane k takes one of entries 0 to k + 1.
    typedef struct packed {
      logic        grad_smaller;
      logic        same_sign;
      logic        change_sign;
      logic [23:0] grad_aligned;
      logic [23:0] dot_mant;
      logic [4:0]  dot_count;
      logic        grad_far;
      logic [8:0]  exp_max;
    } entry_step_t;

    entry_step_t [ROWS:0] entry_step;
    entry_step_t          step;

    for (genvar j = 0; j <= ROWS; j++) begin : g_entry
      logic signed [26:0] lse;
      logic               dot_sign;
      logic [23:0]        dot_mant;
      logic signed [8:0]  dot_exp;
      logic               dot_zero;
      logic signed [9:0]  grad_lead;
      logic signed [9:0]  dot_lead;
      logic               dot_far;
      logic               grad_larger;
      logic               grad_below;

      assign {lse, dot_sign, dot_mant, dot_exp} = in_entries[j];

      // A converted dot keeps its hidden bit, so bit 23 alone tells a zero dot.
      assign dot_zero = !dot_mant[23];

      // compare the exponents both ways
      assign grad_lead = 10'(grad_exp) - 10'(dot_exp);
      assign dot_lead = 10'(dot_exp) - 10'(grad_exp);
      assign entry_step[j].grad_far = grad_below_limit >= 10'(dot_exp);
      assign dot_far = 10'(dot_exp) >= grad_above_limit;
      assign grad_larger = !grad_zero && (dot_zero || grad_exp >= dot_exp);
      assign entry_step[j].exp_max = grad_larger ? grad_exp : dot_exp;

      // Shift by the low five bits and clear the result for counts above 23,
      // which empty a 24-bit operand.
      assign entry_step[j].dot_count = grad_lead[4:0];
      assign entry_step[j].grad_aligned = dot_far ? 24'd0 : ({grad_mant, 16'd0} >> dot_lead[4:0]);
      assign entry_step[j].dot_mant = dot_mant;

      // The operand with the larger exponent is the larger one once aligned,
      // so only equal exponents need the significands compared. The gradient's
      // low 16 bits are zero, so its top byte decides against the dot's.
      assign grad_below = grad_mant < dot_mant[23:16] || (grad_mant == dot_mant[23:16] && dot_mant[15:0] != 16'd0);
      assign entry_step[j].grad_smaller = !grad_larger || (grad_exp == dot_exp && grad_below);
      assign entry_step[j].same_sign = grad_sign == dot_sign;
      assign entry_step[j].change_sign = grad_sign ^ (entry_step[j].same_sign && entry_step[j].grad_smaller);
    end

    // pick the entry's results
    always_comb begin
      step = '0;
      for (int j = 0; j <= ROWS; j++) begin
        step = step | (entry_step[j] & {$bits(entry_step_t){take[j]}});
      end
    end

    always_ff @(posedge clk) begin
      s1_grad_smaller <= step.grad_smaller;
      s1_dot_mant <= step.dot_mant;
      s1_grad_aligned <= step.grad_aligned;
      s1_dot_aligned <= step.grad_far ? 24'd0 : (step.dot_mant >> step.dot_count);
      s1_same_sign <= step.same_sign;
      s1_change_sign <= step.change_sign;
      s1_grad_sign <= grad_sign;
      s1_grad_zero <= grad_zero;
      s1_grad_mant <= grad_mant;
      s1_grad_exp <= grad_exp;
      s1_exp_max <= step.exp_max;
    end

    assign {s1_valid, s1_pass, s1_info, s1_fraction, s1_fraction_carry, s1_whole_sum, s1_whole_carry} = '0;
  end

endmodule
