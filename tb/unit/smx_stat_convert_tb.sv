// Statistics conversion testbench

`include "counts.svh"

module smx_stat_convert_tb;

  logic               clk;
  logic [127:0]       vectors [`CONVERT_COUNT];
  logic [31:0]        lse_fp32;
  logic signed [26:0] lse_fix;
  logic [31:0]        dot_fp32;
  logic               dot_sign;
  logic [23:0]        dot_mant;
  logic signed [8:0]  dot_exp;
  int                 errors;

  smx_stat_convert dut (
    .clk      (clk),
    .lse_fp32 (lse_fp32),
    .lse_fix  (lse_fix),
    .dot_fp32 (dot_fp32),
    .dot_sign (dot_sign),
    .dot_mant (dot_mant),
    .dot_exp  (dot_exp)
  );

  // step the register stage
  task automatic step();
    #1;
    clk = 1'b1;
    #1;
    clk = 1'b0;
    #1;
  endtask

  initial begin
    clk = 1'b0;
    errors = 0;
    $readmemh("convert.hex", vectors);

    // compare with the model
    for (int i = 0; i < `CONVERT_COUNT; i++) begin
      {lse_fp32, dot_fp32} = vectors[i][124:61];
      step();
      if ({lse_fix, dot_sign, dot_mant, dot_exp} !== vectors[i][60:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("convert: %h %h gives %0d %b %h %0d", lse_fp32, dot_fp32, lse_fix, dot_sign, dot_mant, dot_exp);
        end
      end
    end

    // Saturate 512 and -512, which lie beyond every reachable log-sum-exp.
    lse_fp32 = 32'h44000000;
    step();
    if (lse_fix !== 27'sh3FFFFFF) begin
      errors++;
      $display("convert: 512.0 gives %h, expected saturation", lse_fix);
    end
    lse_fp32 = 32'hC4000000;
    step();
    if (lse_fix !== -27'sh3FFFFFF) begin
      errors++;
      $display("convert: -512.0 gives %h, expected saturation", lse_fix);
    end

    $display("convert: %0d values checked", `CONVERT_COUNT + 2);
    $display("convert: %0d passed, %0d failed", `CONVERT_COUNT + 2 - errors, errors);
    $finish;
  end

endmodule
