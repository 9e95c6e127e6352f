// FP32 rounding and packing

module smx_round_fp32 (
  input  logic [25:0]        mantissa,
  input  logic signed [12:0] exponent,
  input  logic               negative,
  input  logic               zero,
  output logic [31:0]        value
);

  logic [23:0]        kept;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [12:0] biased;
  logic [22:0]        fraction;

  // round to nearest, ties to even
  assign kept     = mantissa[25:2];
  assign guard    = mantissa[1];
  assign sticky   = mantissa[0];
  assign round_up = guard && (sticky || kept[0]);
  assign rounded  = 25'(kept) + 25'(round_up);

  // A carry out leaves a significand of exactly two.
  assign biased   = exponent + 13'(rounded[24]);
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];

  // pack with flush and overflow
  always_comb begin
    if (zero || biased <= 13'sd0) begin
      value = 32'h00000000;
    end else if (biased >= 13'sd255) begin
      value = {negative, 8'hFF, 23'd0};
    end else begin
      value = {negative, biased[7:0], fraction};
    end
  end

endmodule
