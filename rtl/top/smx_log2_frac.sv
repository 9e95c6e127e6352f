// Interpolated log2 of a fraction

module smx_log2_frac (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] fraction,
  output logic [15:0] log
);

  logic [5:0]  index;
  logic [6:0]  next_index;
  logic [16:0] base;
  logic [16:0] next;
  logic [16:0] stage1_base;
  logic [10:0] stage1_step;
  logic [9:0]  stage1_remainder;
  logic [20:0] product;

  // look up both ends of the interval
  assign index = fraction[15:10];
  assign next_index = 7'(index) + 7'd1;

  smx_log2_table u_base (
    .index (7'(index)),
    .value (base)
  );

  smx_log2_table u_next (
    .index (next_index),
    .value (next)
  );

  // The largest step, between entries 0 and 1, fits in 11 bits.
  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_base      <= base;
      stage1_step      <= 11'(next - base);
      stage1_remainder <= fraction[9:0];
    end
  end

  // interpolate
  assign product = stage1_step * stage1_remainder;

  always_ff @(posedge clk) begin
    if (enable) begin
      log <= 16'(stage1_base + 17'(product[20:10]));
    end
  end

endmodule
