// Log-sum-exp and dot finalizer

module smx_finalize (
  input  logic               clk,
  input  logic               enable,
  input  logic               kind,
  input  logic               empty,
  input  logic signed [10:0] exponent,
  input  logic signed [31:0] significand,
  output logic [31:0]        value
);

  // ln(2) * 2^24, rounded
  localparam logic [23:0] LN2 = 24'd11629080;

  localparam int LATENCY = 8;

  logic [LATENCY-1:1] kind_pipe;
  logic [LATENCY-1:1] empty_pipe;

  logic [30:0]        stage1_magnitude;
  logic               stage1_negative;
  logic signed [10:0] stage1_exponent;

  logic [30:0]        normalized;
  logic [4:0]         leading_zeros;
  logic [30:0]        stage2_normalized;
  logic [4:0]         stage2_position;
  logic               stage2_zero;
  logic               stage2_negative;
  logic signed [10:0] stage2_exponent;

  logic [31:0]        dot_value;
  logic [31:0]        dot_pipe [3:7];

  logic signed [11:0] stage3_scale;
  logic signed [11:0] stage4_scale;
  logic [15:0]        log_fraction;

  logic signed [27:0] lse_fixed;
  logic [26:0]        stage5_magnitude;
  logic               stage5_negative;

  logic [50:0]        stage6_product;
  logic               stage6_negative;

  logic [50:0]        product_normalized;
  logic [5:0]         product_zeros;
  logic [25:0]        stage7_mantissa;
  logic [5:0]         stage7_position;
  logic               stage7_zero;
  logic               stage7_negative;

  logic [31:0]        lse_value;

  // carry the kind and the empty flag
  always_ff @(posedge clk) begin
    if (enable) begin
      kind_pipe  <= {kind_pipe[LATENCY-2:1], kind};
      empty_pipe <= {empty_pipe[LATENCY-2:1], empty};
    end
  end

  // stage 1: magnitude
  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_magnitude <= 31'(significand[31] ? -significand : significand);
      stage1_negative  <= significand[31];
      stage1_exponent  <= exponent;
    end
  end

  // stage 2: leading one
  smx_normalize #(
    .WIDTH (31)
  ) u_normalize_sum (
    .value         (stage1_magnitude),
    .normalized    (normalized),
    .leading_zeros (leading_zeros)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      stage2_normalized <= normalized;
      stage2_position   <= 5'd30 - leading_zeros;
      stage2_zero       <= stage1_magnitude == '0;
      stage2_negative   <= stage1_negative;
      stage2_exponent   <= stage1_exponent;
    end
  end

  // stage 3: round the dot
  smx_round_fp32 u_round_dot (
    .mantissa ({stage2_normalized[30:6], |stage2_normalized[5:0]}),
    .exponent (13'(stage2_exponent) + 13'(stage2_position) + 13'sd103),
    .negative (stage2_negative),
    .zero     (stage2_zero),
    .value    (dot_value)
  );

  // delay the dot to the log-sum-exp latency
  always_ff @(posedge clk) begin
    if (enable) begin
      dot_pipe[3] <= dot_value;
      for (int stage = 4; stage <= 7; stage++) begin
        dot_pipe[stage] <= dot_pipe[stage - 1];
      end
    end
  end

  // stages 3 and 4: base-2 logarithm
  smx_log2_frac u_log2 (
    .clk      (clk),
    .enable   (enable),
    .fraction (stage2_normalized[29:14]),
    .log      (log_fraction)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      stage3_scale <= 12'(stage2_exponent) + 12'(stage2_position) - 12'sd24;
      stage4_scale <= stage3_scale;
    end
  end

  // stage 5: magnitude of the log-sum-exp in base 2
  assign lse_fixed = {stage4_scale, log_fraction};

  always_ff @(posedge clk) begin
    if (enable) begin
      stage5_magnitude <= 27'(lse_fixed[27] ? -lse_fixed : lse_fixed);
      stage5_negative  <= lse_fixed[27];
    end
  end

  // stage 6: scale to the natural logarithm
  always_ff @(posedge clk) begin
    if (enable) begin
      stage6_product  <= 51'(stage5_magnitude) * 51'(LN2);
      stage6_negative <= stage5_negative;
    end
  end

  // stage 7: leading one of the product
  smx_normalize #(
    .WIDTH (51)
  ) u_normalize_product (
    .value         (stage6_product),
    .normalized    (product_normalized),
    .leading_zeros (product_zeros)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      stage7_mantissa <= {product_normalized[50:26], |product_normalized[25:0]};
      stage7_position <= 6'd50 - product_zeros;
      stage7_zero     <= stage6_product == '0;
      stage7_negative <= stage6_negative;
    end
  end

  // stage 8: round the log-sum-exp and pick the result
  smx_round_fp32 u_round_lse (
    .mantissa (stage7_mantissa),
    .exponent (13'(stage7_position) + 13'sd87),
    .negative (stage7_negative),
    .zero     (stage7_zero),
    .value    (lse_value)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      if (empty_pipe[LATENCY-1]) begin
        value <= kind_pipe[LATENCY-1] ? 32'h00000000 : smx_pkg::FP32_MINUS_INF;
      end else begin
        value <= kind_pipe[LATENCY-1] ? dot_pipe[7] : lse_value;
      end
    end
  end

endmodule
