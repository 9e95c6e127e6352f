// Segmented reduction of a slice

module smx_segment_reduce #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_b,
  input  logic [LANES-1:0][9:0]  term_exp,
  input  logic [LANES-1:0][26:0] term_sum,
  input  logic                   slice_valid,
  input  logic [1:0]             slice_pass,
  input  logic [7:0]             local_a,
  input  logic                   first_a,
  input  logic                   final_a,
  input  logic                   has_b,
  input  logic [7:0]             local_b,
  input  logic                   final_b,
  output logic                   out_valid,
  output logic [1:0]             out_pass,
  output logic [7:0]             out_local_a,
  output logic                   out_first_a,
  output logic                   out_final_a,
  output logic                   out_has_b,
  output logic [7:0]             out_local_b,
  output logic                   out_final_b,
  output logic [63:0]            sum_a,
  output logic [63:0]            sum_b
);

  import smx_pkg::*;

  localparam int TOTAL_WIDTH = 27 + $clog2(LANES);

  // R1: largest exponent and aligned terms

  logic signed [9:0]  member_exp [2][LANES];
  logic signed [26:0] member_sum [2][LANES];
  logic signed [10:0] gap [2][LANES][LANES];
  logic [LANES-1:0]   winner [2];
  logic signed [9:0]  largest [2];
  logic [4:0]         count [2][LANES];

  // give lanes outside the segment the zero term
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < LANES; i++) begin
        if (lane_valid[i] && (lane_b[i] == g[0])) begin
          member_exp[g][i] = term_exp[i];
          member_sum[g][i] = term_sum[i];
        end else begin
          member_exp[g][i] = EXP_ZERO;
          member_sum[g][i] = '0;
        end
      end
    end
  end

  // Compare every pair of lanes at once, so that the differences that pick
  // the largest exponent are also the alignment counts.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < LANES; j++) begin
        for (int i = 0; i < LANES; i++) begin
          gap[g][j][i] = 11'(member_exp[g][j]) - 11'(member_exp[g][i]);
        end
      end
    end
  end

  // pick the first lane with the largest exponent
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < LANES; j++) begin
        winner[g][j] = 1'b1;
        for (int i = 0; i < LANES; i++) begin
          if (i < j && gap[g][j][i] <= 11'sd0) begin
            winner[g][j] = 1'b0;
          end
          if (i > j && gap[g][j][i] < 11'sd0) begin
            winner[g][j] = 1'b0;
          end
        end
      end
    end
  end

  // select the exponent and the counts, limited to 31
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      largest[g] = '0;
      for (int i = 0; i < LANES; i++) begin
        count[g][i] = '0;
      end
      for (int j = 0; j < LANES; j++) begin
        if (winner[g][j]) begin
          largest[g] = largest[g] | member_exp[g][j];
          for (int i = 0; i < LANES; i++) begin
            count[g][i] = count[g][i] | ((gap[g][j][i] > 11'sd31) ? 5'd31 : gap[g][j][i][4:0]);
          end
        end
      end
    end
  end

  logic signed [26:0] aligned [2][LANES];

  // align each term to the largest exponent
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < LANES; i++) begin
        aligned[g][i] = member_sum[g][i] >>> count[g][i];
      end
    end
  end

  logic               r1_valid;
  logic [1:0]         r1_pass;
  logic [7:0]         r1_local_a;
  logic               r1_first_a;
  logic               r1_final_a;
  logic               r1_has_b;
  logic [7:0]         r1_local_b;
  logic               r1_final_b;
  logic signed [9:0]  r1_largest [2];
  logic signed [26:0] r1_aligned [2][LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_pass <= slice_pass;
    r1_local_a <= local_a;
    r1_first_a <= first_a;
    r1_final_a <= final_a;
    r1_has_b <= has_b;
    r1_local_b <= local_b;
    r1_final_b <= final_b;
    r1_largest <= largest;
    r1_aligned <= aligned;
  end

  // R2: add the aligned terms

  logic signed [TOTAL_WIDTH-1:0] total [2];

  // Reduce the terms to two rows before the carry chain, because a
  // many-operand add maps to a slow chain.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [TOTAL_WIDTH-1:0] partial;
      logic [TOTAL_WIDTH-1:0] carry;
      logic [TOTAL_WIDTH-1:0] addend;
      partial = TOTAL_WIDTH'(r1_aligned[g][0]);
      carry = TOTAL_WIDTH'(r1_aligned[g][1]);
      for (int i = 2; i < LANES; i++) begin
        logic [TOTAL_WIDTH-1:0] majority;
        addend = TOTAL_WIDTH'(r1_aligned[g][i]);
        majority = (partial & carry) | (partial & addend) | (carry & addend);
        partial = partial ^ carry ^ addend;
        carry = majority << 1;
      end
      total[g] = partial + carry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_pass <= r1_pass;
    out_local_a <= r1_local_a;
    out_first_a <= r1_first_a;
    out_final_a <= r1_final_a;
    out_has_b <= r1_has_b;
    out_local_b <= r1_local_b;
    out_final_b <= r1_final_b;
    sum_a <= {r1_largest[0], SUM_WIDTH'(total[0])};
    sum_b <= {r1_largest[1], SUM_WIDTH'(total[1])};
  end

endmodule
