// Leading-one normalizer

module smx_normalize #(
  parameter int WIDTH       = 31,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [WIDTH-1:0]       normalized,
  output logic [COUNT_WIDTH-1:0] leading_zeros
);

  logic [COUNT_WIDTH:0][WIDTH-1:0] step;

  // shift by halving amounts while the top bits are zero
  assign step[COUNT_WIDTH] = value;
  for (genvar level = COUNT_WIDTH - 1; level >= 0; level--) begin : g_level
    localparam int AMOUNT = 1 << level;
    localparam logic [WIDTH-1:0] TOP = ~({WIDTH{1'b1}} >> AMOUNT);

    assign leading_zeros[level] = (step[level + 1] & TOP) == '0;
    assign step[level] = leading_zeros[level] ? step[level + 1] << AMOUNT : step[level + 1];
  end
  assign normalized = step[0];

endmodule
