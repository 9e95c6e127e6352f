// exp2 table testbench

module smx_exp2_frac_tb;

  logic [15:0] expected [65536];
  logic [15:0] fraction;
  logic [15:0] value;
  int          errors;

  smx_exp2_frac dut (
    .fraction (fraction),
    .value    (value)
  );

  // try every fraction
  initial begin
    errors = 0;
    $readmemh("exp2.hex", expected);
    for (int f = 0; f < 65536; f++) begin
      fraction = 16'(f);
      #1;
      if (value !== expected[f]) begin
        errors++;
        if (errors <= 10) begin
          $display("exp2: fraction %0d gives %0d, expected %0d", f, value, expected[f]);
        end
      end
    end
    $display("exp2: %0d fractions checked", 65536);
    $display("exp2: %0d passed, %0d failed", 65536 - errors, errors);
    $finish;
  end

endmodule
