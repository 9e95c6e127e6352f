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
