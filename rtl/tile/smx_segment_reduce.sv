// Segmented reduction of a slice

module smx_segment_reduce #(
  parameter int LANES = 5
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

  logic [LANES-1:0]   member [2];
  logic signed [9:0]  lane_exp [LANES];
  logic signed [26:0] lane_sum [LANES];
  logic signed [10:0] gap [LANES][LANES];
  logic [LANES-1:0]   winner [2];
  logic signed [9:0]  largest [2];
  logic [4:0]         count [LANES];
  logic signed [26:0] aligned [LANES];

  // give idle lanes the zero term
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      member[0][i] = lane_valid[i] && !lane_b[i];
      member[1][i] = lane_valid[i] && lane_b[i];
      lane_exp[i] = lane_valid[i] ? $signed(term_exp[i]) : EXP_ZERO;
      lane_sum[i] = lane_valid[i] ? $signed(term_sum[i]) : 27'sd0;
    end
  end

  // Compare every pair of lanes once for both segments, so that the
  // differences that pick the largest exponent are also the alignment counts.
  // The raw exponents serve, because only pairs of member lanes are used.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        gap[j][i] = 11'($signed(term_exp[j])) - 11'($signed(term_exp[i]));
      end
    end
  end

  // pick the first member lane with the largest exponent
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < LANES; j++) begin
        winner[g][j] = member[g][j];
        for (int i = 0; i < LANES; i++) begin
          if (member[g][i] && i < j && gap[j][i] <= 11'sd0) begin
            winner[g][j] = 1'b0;
          end
          if (member[g][i] && i > j && gap[j][i] < 11'sd0) begin
            winner[g][j] = 1'b0;
          end
        end
      end
    end
  end

  // select each segment's exponent
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      largest[g] = (member[g] == '0) ? EXP_ZERO : '0;
      for (int j = 0; j < LANES; j++) begin
        if (winner[g][j]) begin
          largest[g] = largest[g] | lane_exp[j];
        end
      end
    end
  end

  // align each lane to its own segment's exponent, limited to 31 places
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      count[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (winner[lane_b[i]][j]) begin
          count[i] = count[i] | ((gap[j][i] > 11'sd31) ? 5'd31 : gap[j][i][4:0]);
        end
      end
      aligned[i] = lane_sum[i] >>> count[i];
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
  logic [LANES-1:0]   r1_member [2];
  logic signed [9:0]  r1_largest [2];
  logic signed [26:0] r1_aligned [LANES];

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
    r1_member <= member;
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
      partial = r1_member[g][0] ? TOTAL_WIDTH'(r1_aligned[0]) : '0;
      carry = r1_member[g][1] ? TOTAL_WIDTH'(r1_aligned[1]) : '0;
      for (int i = 2; i < LANES; i++) begin
        logic [TOTAL_WIDTH-1:0] majority;
        addend = r1_member[g][i] ? TOTAL_WIDTH'(r1_aligned[i]) : '0;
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
