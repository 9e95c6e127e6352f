// Merge issue and fragment routing

module smx_merge_schedule #(
  parameter int WIDTH = 40
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       advance,
  input  logic [2:0]                 window_count,
  input  logic [3:0]                 window_last,
  input  logic [3:0]                 window_empty,
  input  logic [3:0][1:0]            window_first,
  input  logic [3:0][1:0]            window_extra,
  input  logic [3:0][5:0]            fragment_count,
  input  logic [3:0][3:0][WIDTH-1:0] fragment_head,
  output logic [2:0]                 issue_count,
  output logic [3:0]                 issue_valid,
  output logic                       issue_carry,
  output logic [3:0][2:0]            pop_count,
  output logic [3:0][1:0][WIDTH-1:0] lane_fragment
);

  // A missing fragment is the smallest exponent with a zero significand,
  // which leaves any partial sum unchanged.
  localparam logic [WIDTH-1:0] UNUSED = {1'b1, (WIDTH - 1)'(0)};

  logic [1:0]           carry_step;
  logic                 carry_wait;

  logic [3:0][2:0]      available;
  logic [3:0][3:0]      uses;
  logic [3:0]           uses_all;
  logic [4:0][3:0][2:0] prior;
  logic [3:0]           long;
  logic [3:0]           fits;
  logic [2:0]           group_count;
  logic                 grouping;
  logic                 continuing;
  logic                 start_long;
  logic [1:0]           continue_tile;
  logic                 continue_final;

  // cap each tile's count at one group
  for (genvar tile = 0; tile < 4; tile++) begin : g_available
    assign available[tile] = (fragment_count[tile] > 6'd4) ? 3'd4 : fragment_count[tile][2:0];
  end

  // mark the first two tiles of each segment
  for (genvar segment = 0; segment < 4; segment++) begin : g_uses
    assign long[segment] = !window_empty[segment] && window_extra[segment] >= 2'd2;

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      logic [1:0] distance;
      assign distance = 2'(tile) - window_first[segment];
      assign uses[segment][tile] = !window_empty[segment] && distance <= window_extra[segment] &&
                                   distance <= 2'd1;
      if (segment == 0) begin : g_head
        assign uses_all[tile] = !window_empty[0] && distance <= window_extra[0];
      end
    end
  end

  // count the earlier segments on each tile
  assign prior[0] = '0;
  for (genvar segment = 0; segment < 4; segment++) begin : g_prior
    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      assign prior[segment + 1][tile] = prior[segment][tile] + 3'(uses[segment][tile]);
    end
  end

  // A segment of three or four tiles goes alone in lane 0 and only once all
  // of its fragments are in, so that its later steps never wait.
  for (genvar segment = 0; segment < 4; segment++) begin : g_fits
    logic [3:0] tile_fits;
    logic       shape_fits;

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      if (segment == 0) begin : g_head
        assign tile_fits[tile] = !uses_all[tile] || available[tile] != 3'd0;
      end else begin : g_later
        assign tile_fits[tile] = !uses[segment][tile] || prior[segment][tile] < available[tile];
      end
    end

    if (segment == 0) begin : g_head
      assign shape_fits = 1'b1;
    end else begin : g_later
      assign shape_fits = !window_last[segment - 1] && !long[0] && !long[segment];
    end

    assign fits[segment] = 3'(segment) < window_count && shape_fits && &tile_fits;
  end

  always_comb begin
    group_count = 3'd0;
    if (fits[0]) begin
      group_count = 3'd1;
      if (fits[1]) begin
        group_count = 3'd2;
        if (fits[2]) begin
          group_count = 3'd3;
          if (fits[3]) begin
            group_count = 3'd4;
          end
        end
      end
    end
  end

  // pick the kind of issue
  assign grouping = advance && !carry_wait && carry_step == 2'd0;
  assign continuing = advance && !carry_wait && carry_step != 2'd0;
  assign start_long = grouping && fits[0] && long[0];
  assign continue_tile = window_first[0] + carry_step + 2'd1;
  assign continue_final = carry_step == 2'd2 || window_extra[0] == 2'd2;

  always_comb begin
    issue_count = 3'd0;
    issue_valid = 4'd0;
    issue_carry = 1'b0;
    pop_count   = '0;
    if (start_long) begin
      pop_count = prior[1];
    end else if (grouping) begin
      issue_count = group_count;
      issue_valid = 4'((5'd1 << group_count) - 5'd1);
      pop_count   = prior[group_count];
    end else if (continuing) begin
      issue_count = 3'(continue_final);
      issue_valid = {3'd0, continue_final};
      issue_carry = 1'b1;
      pop_count[continue_tile] = 3'd1;
    end
  end

  // step through a long segment with one bubble between steps
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_step <= 2'd0;
      carry_wait <= 1'b0;
    end else if (advance) begin
      if (carry_wait) begin
        carry_wait <= 1'b0;
      end else if (start_long) begin
        carry_step <= 2'd1;
        carry_wait <= 1'b1;
      end else if (continuing) begin
        carry_step <= continue_final ? 2'd0 : carry_step + 2'd1;
        carry_wait <= !continue_final;
      end
    end
  end

  // route lane 0, whose second fragment also serves the later steps
  assign lane_fragment[0][0] = window_empty[0] ? UNUSED : fragment_head[window_first[0]][0];
  assign lane_fragment[0][1] = (carry_step != 2'd0 || (!window_empty[0] && window_extra[0] != 2'd0)) ?
                               fragment_head[2'(window_first[0] + carry_step + 2'd1)][0] : UNUSED;

  // route the other lanes into stream order
  for (genvar segment = 1; segment < 4; segment++) begin : g_route
    for (genvar order = 0; order < 2; order++) begin : g_order
      logic [1:0] tile;
      logic [2:0] position;
      logic       used;

      assign tile = window_first[segment] + 2'(order);
      assign position = prior[segment][tile];
      if (order == 0) begin : g_first
        assign used = !window_empty[segment];
      end else begin : g_second
        assign used = !window_empty[segment] && window_extra[segment] != 2'd0;
      end
      assign lane_fragment[segment][order] = used ? fragment_head[tile][position[1:0]] : UNUSED;
    end
  end

  // check that a long segment's later fragments are in
  always_ff @(posedge clk) begin
    if (!rst && continuing) begin
      assert (fragment_count[continue_tile] != 6'd0)
        else $error("long segment step without its fragment");
    end
  end

endmodule
