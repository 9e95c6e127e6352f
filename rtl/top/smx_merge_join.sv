// Merge join of one segment

module smx_merge_join (
  input  logic               clk,
  input  logic               enable,
  input  logic [3:0][39:0]   fragment,
  output logic signed [10:0] sum_exponent,
  output logic signed [31:0] sum_significand
);

  logic signed [10:0] exponent [4];
  logic signed [28:0] significand [4];

  logic signed [10:0] stage1_exponent [4];
  logic signed [28:0] stage1_significand [4];
  logic signed [10:0] stage1_max1;
  logic signed [10:0] stage1_max2;
  logic signed [10:0] stage1_max3;

  logic signed [28:0] stage2_term [4];
  logic        [4:0]  stage2_shift2;
  logic        [4:0]  stage2_shift3;
  logic signed [10:0] stage2_exponent;

  logic signed [31:0] stage3_sum;
  logic signed [28:0] stage3_term2;
  logic signed [28:0] stage3_term3;
  logic        [4:0]  stage3_shift2;
  logic        [4:0]  stage3_shift3;
  logic signed [10:0] stage3_exponent;

  logic signed [31:0] stage4_sum;
  logic signed [28:0] stage4_term3;
  logic        [4:0]  stage4_shift3;
  logic signed [10:0] stage4_exponent;

  function automatic logic signed [10:0] maximum3(input logic signed [10:0] a,
                                                  input logic signed [10:0] b,
                                                  input logic signed [10:0] c);
    logic ab;
    logic ac;
    logic bc;
    ab = a >= b;
    ac = a >= c;
    bc = b >= c;
    if (ab && ac) begin
      return a;
    end else if (!ab && bc) begin
      return b;
    end
    return c;
  endfunction

  function automatic logic signed [10:0] maximum4(input logic signed [10:0] a,
                                                  input logic signed [10:0] b,
                                                  input logic signed [10:0] c,
                                                  input logic signed [10:0] d);
    logic ab;
    logic ac;
    logic ad;
    logic bc;
    logic bd;
    logic cd;
    ab = a >= b;
    ac = a >= c;
    ad = a >= d;
    bc = b >= c;
    bd = b >= d;
    cd = c >= d;
    if (ab && ac && ad) begin
      return a;
    end else if (!ab && bc && bd) begin
      return b;
    end else if (!ac && !bc && cd) begin
      return c;
    end
    return d;
  endfunction

  // Clamp a shift count at 31 because the sums never exceed 31 bits.
  function automatic logic [4:0] shift_count(input logic signed [10:0] larger,
                                             input logic signed [10:0] smaller);
    logic signed [11:0] distance;
    distance = 12'(larger) - 12'(smaller);
    return (distance > 12'sd31) ? 5'd31 : distance[4:0];
  endfunction

  // split the fragments
  for (genvar order = 0; order < 4; order++) begin : g_split
    assign exponent[order] = fragment[order][39:29];
    assign significand[order] = fragment[order][28:0];
  end

  // stage 1: exponent of each step of the fold
  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_exponent    <= exponent;
      stage1_significand <= significand;
      stage1_max1        <= (exponent[0] >= exponent[1]) ? exponent[0] : exponent[1];
      stage1_max2        <= maximum3(exponent[0], exponent[1], exponent[2]);
      stage1_max3        <= maximum4(exponent[0], exponent[1], exponent[2], exponent[3]);
    end
  end

  // stage 2: align each fragment to its step
  always_ff @(posedge clk) begin
    if (enable) begin
      stage2_term[0]  <= stage1_significand[0] >>> shift_count(stage1_max1, stage1_exponent[0]);
      stage2_term[1]  <= stage1_significand[1] >>> shift_count(stage1_max1, stage1_exponent[1]);
      stage2_term[2]  <= stage1_significand[2] >>> shift_count(stage1_max2, stage1_exponent[2]);
      stage2_term[3]  <= stage1_significand[3] >>> shift_count(stage1_max3, stage1_exponent[3]);
      stage2_shift2   <= shift_count(stage1_max2, stage1_max1);
      stage2_shift3   <= shift_count(stage1_max3, stage1_max2);
      stage2_exponent <= stage1_max3;
    end
  end

  // stage 3: first combine
  always_ff @(posedge clk) begin
    if (enable) begin
      stage3_sum      <= 32'(stage2_term[0]) + 32'(stage2_term[1]);
      stage3_term2    <= stage2_term[2];
      stage3_term3    <= stage2_term[3];
      stage3_shift2   <= stage2_shift2;
      stage3_shift3   <= stage2_shift3;
      stage3_exponent <= stage2_exponent;
    end
  end

  // stage 4: second combine
  always_ff @(posedge clk) begin
    if (enable) begin
      stage4_sum      <= (stage3_sum >>> stage3_shift2) + 32'(stage3_term2);
      stage4_term3    <= stage3_term3;
      stage4_shift3   <= stage3_shift3;
      stage4_exponent <= stage3_exponent;
    end
  end

  // stage 5: third combine
  always_ff @(posedge clk) begin
    if (enable) begin
      sum_significand <= (stage4_sum >>> stage4_shift3) + 32'(stage4_term3);
      sum_exponent    <= stage4_exponent;
    end
  end

endmodule
