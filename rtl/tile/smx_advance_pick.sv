// Advance pick

module smx_advance_pick #(
  parameter int WIDTH = 1
) (
  input  logic [2:0]            advance,
  input  logic [5:0][WIDTH-1:0] choice,
  output logic [WIDTH-1:0]      picked
);

  logic [5:0] take;

  // Decode 6 and 7 as 4 and 5, which shortens the last two terms. The lanes
  // never advance by more than five.
  assign take[0] = advance == 3'd0;
  assign take[1] = advance == 3'd1;
  assign take[2] = advance == 3'd2;
  assign take[3] = advance == 3'd3;
  assign take[4] = advance[2] && !advance[0];
  assign take[5] = advance[2] && advance[0];

  always_comb begin
    picked = '0;
    for (int a = 0; a < 6; a++) begin
      picked = picked | (choice[a] & {WIDTH{take[a]}});
    end
  end

endmodule
