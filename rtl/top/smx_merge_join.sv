// Merge join of one lane

module smx_merge_join #(
  parameter bit CARRY = 1'b0
) (
  input  logic               clk,
  input  logic               carry,
  input  logic [39:0]        first,
  input  logic [39:0]        second,
  output logic signed [10:0] sum_exponent,
  output logic signed [31:0] sum_significand
);

  logic signed [10:0] first_exponent;
  logic signed [31:0] first_significand;
  logic signed [10:0] second_exponent;
  logic signed [28:0] second_significand;
  logic signed [11:0] difference;

  logic signed [10:0] align_exponent;
  logic signed [31:0] align_first;
  logic signed [28:0] align_second;
  logic        [4:0]  align_first_shift;
  logic        [4:0]  align_second_shift;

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

  // stage 1: compare exponents
  assign difference = 12'(first_exponent) - 12'(second_exponent);

  // Clamp the shifts at 31 because no sum reaches 31 bits.
  function automatic logic [4:0] clamp(input logic signed [11:0] distance);
    return (distance > 12'sd31) ? 5'd31 : distance[4:0];
  endfunction

  always_ff @(posedge clk) begin
    align_first  <= first_significand;
    align_second <= second_significand;
    if (difference >= 0) begin
      align_exponent     <= first_exponent;
      align_first_shift  <= 5'd0;
      align_second_shift <= clamp(difference);
    end else begin
      align_exponent     <= second_exponent;
      align_first_shift  <= clamp(-difference);
      align_second_shift <= 5'd0;
    end
  end

  // stage 2: align and add
  always_ff @(posedge clk) begin
    sum_exponent    <= align_exponent;
    sum_significand <= (align_first >>> align_first_shift) + 32'(align_second >>> align_second_shift);
  end

endmodule
