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
