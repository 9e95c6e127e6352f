// Log-sum-exp and dot finalizer

module smx_finalize (
  input  logic               clk,
  input  logic               kind,
  input  logic               empty,
  input  logic signed [10:0] exponent,
  input  logic signed [31:0] significand,
  output logic [31:0]        value
);

  // ln(2) * 2^24, rounded
  localparam logic [23:0] LN2 = 24'd11629080;

  logic [5:1]         kind_pipe;
  logic [5:1]         empty_pipe;

  logic [30:0]        stage1_magnitude;
  logic               stage1_negative;
  logic signed [10:0] stage1_exponent;

  logic [30:0]        normalized;
  logic [4:0]         leading_zeros;
  logic [30:0]        stage2_normalized;
  logic [4:0]         stage2_position;
  logic               stage2_negative;
  logic signed [10:0] stage2_exponent;

  logic signed [11:0] scale;
  logic               below;
  logic [15:0]        table_base;
  logic [10:0]        table_step;
  logic [31:0]        dot_value;
  logic [16:0]        stage3_addend;
  logic [10:0]        stage3_step;
  logic [9:0]         stage3_remainder;
  logic [11:0]        stage3_upper;
  logic               stage3_below;
  logic               stage3_whole;
  logic [31:0]        stage3_dot;

  logic [20:0]        interpolation;
  logic [10:0]        rise;
  logic [16:0]        fraction_sum;
  logic [26:0]        stage4_magnitude;
  logic               stage4_negative;
  logic [31:0]        stage4_dot;

  logic [4:0]         magnitude_zeros;
  logic [50:0]        stage5_product;
  logic [4:0]         stage5_zeros;
  logic               stage5_zero;
  logic               stage5_negative;
  logic [31:0]        stage5_dot;

  logic [50:0]        shifted;
  logic [50:0]        product_normalized;
  logic signed [12:0] product_exponent;
  logic [31:0]        lse_value;

  // carry the kind and the empty flag
  always_ff @(posedge clk) begin
    kind_pipe  <= {kind_pipe[4:1], kind};
    empty_pipe <= {empty_pipe[4:1], empty};
  end

  // stage 1: magnitude of the sum
  always_ff @(posedge clk) begin
    stage1_magnitude <= 31'(significand[31] ? -significand : significand);
    stage1_negative  <= significand[31];
    stage1_exponent  <= exponent;
  end

  // stage 2: leading one of the sum
  smx_normalize #(
    .WIDTH (31)
  ) u_normalize (
    .value         (stage1_magnitude),
    .normalized    (normalized),
    .leading_zeros (leading_zeros)
  );

  always_ff @(posedge clk) begin
    stage2_normalized <= normalized;
    stage2_position   <= 5'd30 - leading_zeros;
    stage2_negative   <= stage1_negative;
    stage2_exponent   <= stage1_exponent;
  end

  // stage 3: integer part of the base-2 log and the table entry
  assign scale = 12'(stage2_exponent) + 12'(stage2_position) - 12'sd24;
  assign below = scale < 0;

  smx_log2_table u_table (
    .index (stage2_normalized[29:24]),
    .base  (table_base),
    .step  (table_step)
  );

  // round the dot, whose biased exponent is the scale plus 127
  smx_round_fp32 u_round_dot (
    .mantissa ({stage2_normalized[30:6], |stage2_normalized[5:0]}),
    .exponent (13'(scale) + 13'sd127),
    .negative (stage2_negative),
    .zero     (stage2_normalized == '0),
    .value    (dot_value)
  );

  // A negative log-sum-exp is built as its magnitude, from the complement
  // of the integer part and the negated fraction.
  always_ff @(posedge clk) begin
    stage3_addend    <= below ? -17'(table_base) : 17'(table_base);
    stage3_step      <= table_step;
    stage3_remainder <= stage2_normalized[23:14];
    stage3_upper     <= below ? ~scale : scale;
    stage3_below     <= below;
    stage3_whole     <= below && stage2_normalized[29:14] == '0;
    stage3_dot       <= dot_value;
  end

  // stage 4: interpolate and form the magnitude of the base-2 value
  assign interpolation = stage3_step * stage3_remainder;
  assign rise = interpolation[20:10];
  assign fraction_sum = stage3_addend + (stage3_below ? ~17'(rise) : 17'(rise)) + 17'(stage3_below);

  always_ff @(posedge clk) begin
    stage4_magnitude <= {11'(stage3_upper + 12'(stage3_whole)), fraction_sum[15:0]};
    stage4_negative  <= stage3_below;
    stage4_dot       <= stage3_dot;
  end

  // stage 5: scale to the natural logarithm
  always_comb begin
    magnitude_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (stage4_magnitude[bit_index]) begin
        magnitude_zeros = 5'(26 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage5_product  <= 51'(stage4_magnitude) * 51'(LN2);
    stage5_zeros    <= magnitude_zeros;
    stage5_zero     <= stage4_magnitude == '0;
    stage5_negative <= stage4_negative;
    stage5_dot      <= stage4_dot;
  end

  // stage 6: normalize, round and pick the result
  assign shifted = stage5_product << stage5_zeros;
  assign product_normalized = shifted[50] ? shifted : shifted << 1;
  assign product_exponent = 13'sd137 - 13'(stage5_zeros) - 13'(!shifted[50]);

  smx_round_fp32 u_round_lse (
    .mantissa ({product_normalized[50:26], |product_normalized[25:0]}),
    .exponent (product_exponent),
    .negative (stage5_negative),
    .zero     (stage5_zero),
    .value    (lse_value)
  );

  always_ff @(posedge clk) begin
    if (empty_pipe[5]) begin
      value <= kind_pipe[5] ? 32'h00000000 : smx_pkg::FP32_MINUS_INF;
    end else begin
      value <= kind_pipe[5] ? stage5_dot : lse_value;
    end
  end

endmodule
