// Merge join of one lane

module smx_merge_join #(
  parameter bit CARRY = 1'b0
) (
  input  logic               clk,
  input  logic               issue_carry,
  input  logic [39:0]        issue_first,
  input  logic [39:0]        issue_second,
  output logic signed [10:0] sum_exponent,
  output logic signed [31:0] sum_significand
);

  logic               carry;
  logic [39:0]        first;
  logic [39:0]        second;

  logic signed [10:0] first_exponent;
  logic signed [31:0] first_significand;
  logic signed [10:0] second_exponent;
  logic signed [28:0] second_significand;
  logic signed [11:0] difference;

  logic signed [10:0] align_exponent;
  logic signed [31:0] align_first;
  logic signed [28:0] align_second;
  logic        [4:0]  first_shift;
  logic        [4:0]  second_shift;

  // Register the issued pair here rather than in the merge, so that the
  // inverters behind the flops fold into the alignment logic.
  always_ff @(posedge clk) begin
    carry  <= issue_carry;
    first  <= issue_first;
    second <= issue_second;
  end

  // A long segment adds its next fragment to the sum of the previous step.
  if (CARRY) begin : g_carry
    assign first_exponent    = carry ? sum_exponent : first[39:29];
    assign first_significand = carry ? sum_significand : 32'($signed(first[28:0]));
  end else begin : g_plain
    assign first_exponent    = first[39:29];
    assign first_significand = 32'($signed(first[28:0]));
  end

  assign second_exponent    = second[39:29];
  assign second_significand = second[28:0];

  // Clamp the shifts at 31 because no sum reaches 31 bits.
  function automatic logic [4:0] clamp(input logic signed [11:0] distance);
    return (distance > 12'sd31) ? 5'd31 : distance[4:0];
  endfunction

  // stage 1: compare exponents and align both operands
  assign difference = 12'(first_exponent) - 12'(second_exponent);
  assign first_shift = difference < 0 ? clamp(-difference) : 5'd0;
  assign second_shift = difference < 0 ? 5'd0 : clamp(difference);

  always_ff @(posedge clk) begin
    align_exponent <= (difference < 0) ? second_exponent : first_exponent;
    align_first    <= first_significand >>> first_shift;
    align_second   <= second_significand >>> second_shift;
  end

  // stage 2: add
  always_ff @(posedge clk) begin
    sum_exponent    <= align_exponent;
    sum_significand <= align_first + 32'(align_second);
  end

endmodule
