// Late pick

module smx_late_pick #(
  parameter int WIDTH = 1
) (
  input  logic             pick,
  input  logic [WIDTH-1:0] low,
  input  logic [WIDTH-1:0] high,
  output logic [WIDTH-1:0] picked
);

  assign picked = pick ? high : low;

endmodule
