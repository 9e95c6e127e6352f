// Statistics conversion

module smx_stat_convert (
  input  logic               clk,
  input  logic [31:0]        lse_fp32,
  output logic signed [26:0] lse_fix,
  input  logic [31:0]        dot_fp32,
  output logic               dot_sign,
  output logic [23:0]        dot_mant,
  output logic signed [8:0]  dot_exp
);

  logic [54:0] lse_significand;
  logic [54:0] lse_product;
  logic        lse_sign;
  logic [7:0]  lse_field;
  logic [25:0] lse_high;
  logic [31:0] dot_value;
  logic [4:0]  lse_count;
  logic [25:0] lse_magnitude;

  // Scale the significand by log2(e) as the sum of the constant's thirteen
  // signed digits. Synthesis maps the sum to a shallower adder tree than the
  // multiply by 1549082005.
  assign lse_significand = {31'd0, 1'b1, lse_fp32[22:0]};
  assign lse_product = (lse_significand << 31) - (lse_significand << 29) - (lse_significand << 26)
                       + (lse_significand << 22) + (lse_significand << 20) + (lse_significand << 18)
                       + (lse_significand << 16) + (lse_significand << 13) - (lse_significand << 9)
                       - (lse_significand << 7) + (lse_significand << 4) + (lse_significand << 2)
                       + lse_significand;

  // register the product and the raw dot
  always_ff @(posedge clk) begin
    lse_sign <= lse_fp32[31];
    lse_field <= lse_fp32[30:23];
    lse_high <= lse_product[54:29];
    dot_value <= dot_fp32;
  end

  // Count the remaining right shift modulo 32, because 135 - e equals
  // 7 - e in five bits for every field that reaches the shifter.
  assign lse_count = 5'd7 - lse_field[4:0];

  // Saturate fields above 135, which no log-sum-exp of a supported input
  // reaches, instead of letting the 27-bit result wrap.
  always_comb begin
    if (lse_field < 8'd110 || lse_field == 8'd255) begin
      lse_magnitude = '0;
    end else if (lse_field > 8'd135) begin
      lse_magnitude = {26{1'b1}};
    end else begin
      lse_magnitude = lse_high >> lse_count;
    end
  end

  // apply the sign
  assign lse_fix = lse_sign ? -$signed({1'b0, lse_magnitude}) : $signed({1'b0, lse_magnitude});

  logic [7:0] dot_field;

  assign dot_field = dot_value[30:23];
  assign dot_sign = dot_value[31];

  // take infinity as the largest finite value
  always_comb begin
    if (dot_field == 8'd0) begin
      dot_mant = '0;
      dot_exp = '0;
    end else if (dot_field == 8'd255) begin
      dot_mant = {24{1'b1}};
      dot_exp = 9'sd127;
    end else begin
      dot_mant = {1'b1, dot_value[22:0]};
      dot_exp = $signed({1'b0, dot_field}) - 9'sd127;
    end
  end

endmodule
