// East port register

module smx_output_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [272:0] obus,
  output logic         out_valid,
  output logic [271:0] out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= obus[272];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= obus[271:0];
  end

endmodule
