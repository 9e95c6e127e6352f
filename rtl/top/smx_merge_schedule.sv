// Merge issue and fragment routing

module smx_merge_schedule #(
  parameter int WIDTH = 40
) (
  input  logic                       enable,
  input  logic [2:0]                 window_count,
  input  logic [3:0]                 window_last,
  input  logic [3:0]                 window_empty,
  input  logic [3:0][1:0]            window_first,
  input  logic [3:0][1:0]            window_extra,
  input  logic [3:0][5:0]            fragment_count,
  input  logic [3:0][3:0][WIDTH-1:0] fragment_head,
  output logic [2:0]                 issue_count,
  output logic [3:0][2:0]            pop_count,
  output logic [3:0][3:0][WIDTH-1:0] segment_fragment
);

  // A missing fragment is the smallest exponent with a zero significand,
  // which leaves any partial sum unchanged.
  localparam logic [WIDTH-1:0] UNUSED = {1'b1, (WIDTH - 1)'(0)};

  logic [3:0][2:0] available;
  logic [3:0][3:0] needs;
  logic [4:0][3:0][2:0] prior;
  logic [3:0] fits;

  // cap each tile's count at one group
  for (genvar tile = 0; tile < 4; tile++) begin : g_available
    assign available[tile] = (fragment_count[tile] > 6'd4) ? 3'd4 : fragment_count[tile][2:0];
  end

  // mark the tiles that each segment uses
  for (genvar segment = 0; segment < 4; segment++) begin : g_cover
    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      logic [1:0] distance;
      assign distance = 2'(tile) - window_first[segment];
      assign needs[segment][tile] = !window_empty[segment] && distance <= window_extra[segment];
    end
  end

  // count the earlier segments on each tile
  assign prior[0] = '0;
  for (genvar segment = 0; segment < 4; segment++) begin : g_prior
    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      assign prior[segment + 1][tile] = prior[segment][tile] + 3'(needs[segment][tile]);
    end
  end

  // Only lane 0 joins more than two fragments, and a group ends at the last
  // segment of a window, so that its results share one kind.
  for (genvar segment = 0; segment < 4; segment++) begin : g_fits
    logic [3:0] tile_fits;
    logic       shape_fits;

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      assign tile_fits[tile] = !needs[segment][tile] || prior[segment][tile] < available[tile];
    end

    if (segment == 0) begin : g_first
      assign shape_fits = 1'b1;
    end else begin : g_later
      assign shape_fits = !window_last[segment - 1] && (window_empty[segment] || window_extra[segment] < 2'd2);
    end

    assign fits[segment] = 3'(segment) < window_count && shape_fits && &tile_fits;
  end

  // issue the leading segments that fit
  always_comb begin
    issue_count = 3'd0;
    if (enable && fits[0]) begin
      issue_count = 3'd1;
      if (fits[1]) begin
        issue_count = 3'd2;
        if (fits[2]) begin
          issue_count = 3'd3;
          if (fits[3]) begin
            issue_count = 3'd4;
          end
        end
      end
    end
  end

  // pop what the issued segments use
  for (genvar tile = 0; tile < 4; tile++) begin : g_pop
    assign pop_count[tile] = prior[issue_count][tile];
  end

  // route fragments into stream order
  for (genvar segment = 0; segment < 4; segment++) begin : g_route
    for (genvar order = 0; order < 4; order++) begin : g_order
      logic [1:0] tile;
      logic [2:0] position;

      assign tile = window_first[segment] + 2'(order);
      assign position = prior[segment][tile];

      if (segment > 0 && order > 1) begin : g_unused
        assign segment_fragment[segment][order] = UNUSED;
      end else if (order == 0) begin : g_first
        assign segment_fragment[segment][order] =
            window_empty[segment] ? UNUSED : fragment_head[tile][position[1:0]];
      end else begin : g_used
        assign segment_fragment[segment][order] =
            (!window_empty[segment] && 2'(order) <= window_extra[segment]) ?
            fragment_head[tile][position[1:0]] : UNUSED;
      end
    end
  end

endmodule
