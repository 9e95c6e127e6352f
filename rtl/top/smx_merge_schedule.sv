// Merge issue and fragment routing

module smx_merge_schedule #(
  parameter int WIDTH = 40
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       advance,

  input  logic [3:0][6:0]            stored_entry,
  input  logic [2:0]                 stored_count,
  output logic [2:0]                 stored_pop,

  input  logic [3:0][3:0]            fragment_ready,
  input  logic [3:0][3:0][WIDTH-1:0] fragment_head,
  output logic [3:0][2:0]            pop_count,

  output logic [3:0]                 issue_valid,
  output logic                       issue_carry,
  output logic                       issue_kind,
  output logic [3:0]                 issue_last,
  output logic [3:0][1:0]            issue_first,
  output logic [3:0][2:0]            issue_tiles,
  output logic [3:0][1:0][WIDTH-1:0] lane_fragment,
  output logic                       window_empty
);

  // A missing fragment is the smallest exponent with a zero significand,
  // which leaves any partial sum unchanged.
  localparam logic [WIDTH-1:0] UNUSED = {1'b1, (WIDTH - 1)'(0)};

  // descriptor as held in the window
  typedef struct packed {
    logic       kind;
    logic       last;
    logic       empty;
    logic [1:0] first;
    logic [1:0] extra;
    logic [3:0] uses;
  } slot_t;

  slot_t [3:0]          window;
  logic [3:0]           window_valid;
  slot_t [3:0]          stored_slot;
  slot_t [4:0][3:0]     next_window;
  logic [4:0][3:0]      next_valid;
  logic [4:0][2:0]      next_taken;
  slot_t [3:0]          window_step;
  logic [3:0]           valid_step;

  logic [1:0]           carry_step;
  logic                 carry_wait;

  logic [3:0][3:0]      uses_all;
  logic [4:0][3:0][2:0] prior;
  logic                 long_head;
  logic [3:0]           fits;
  logic [4:0]           group;
  logic                 grouping;
  logic                 continuing;
  logic                 start_long;
  logic [1:0]           continue_tile;
  logic                 continue_final;
  logic [4:0]           issued;

  // Mark the first two tiles of a segment, the ones that a lane joins.
  function automatic slot_t decode(input logic [6:0] entry);
    slot_t slot;
    slot.kind  = entry[6];
    slot.last  = entry[5];
    slot.empty = entry[4];
    slot.first = entry[3:2];
    slot.extra = entry[1:0];
    for (int tile = 0; tile < 4; tile++) begin
      logic [1:0] distance;
      distance = 2'(tile) - slot.first;
      slot.uses[tile] = !slot.empty && distance <= slot.extra && distance <= 2'd1;
    end
    return slot;
  endfunction

  for (genvar position = 0; position < 4; position++) begin : g_stored
    assign stored_slot[position] = decode(stored_entry[position]);
  end

  // prepare the window that follows each possible issue count
  always_comb begin
    for (int popped = 0; popped <= 4; popped++) begin
      int kept;
      kept = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot + popped < 4 && window_valid[slot + popped]) begin
          kept++;
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        next_window[popped][slot] = stored_slot[0];
        next_valid[popped][slot] = 1'b0;
        if (slot < kept) begin
          next_window[popped][slot] = window[slot + popped];
          next_valid[popped][slot] = 1'b1;
        end else if (3'(slot - kept) < stored_count) begin
          next_window[popped][slot] = stored_slot[slot - kept];
          next_valid[popped][slot] = 1'b1;
        end
      end
      next_taken[popped] = 3'(4 - kept) < stored_count ? 3'(4 - kept) : stored_count;
    end
  end

  // all tiles of the head segment
  for (genvar tile = 0; tile < 4; tile++) begin : g_uses_all
    logic [1:0] distance;
    assign distance = 2'(tile) - window[0].first;
    assign uses_all[0][tile] = !window[0].empty && distance <= window[0].extra;
    assign uses_all[1][tile] = window[1].uses[tile];
    assign uses_all[2][tile] = window[2].uses[tile];
    assign uses_all[3][tile] = window[3].uses[tile];
  end

  assign long_head = !window[0].empty && window[0].extra >= 2'd2;

  // count the earlier segments on each tile
  assign prior[0] = '0;
  for (genvar segment = 0; segment < 4; segment++) begin : g_prior
    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      assign prior[segment + 1][tile] = prior[segment][tile] + 3'(window[segment].uses[tile]);
    end
  end

  // A segment of three or four tiles goes alone in lane 0 and only once all
  // of its fragments are in, so that its later steps never wait.
  for (genvar segment = 0; segment < 4; segment++) begin : g_fits
    logic [3:0] tile_fits;
    logic       shape_fits;

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      assign tile_fits[tile] = !uses_all[segment][tile] || fragment_ready[tile][prior[segment][tile][1:0]];
    end

    if (segment == 0) begin : g_head
      assign shape_fits = 1'b1;
    end else begin : g_later
      assign shape_fits = !window[segment - 1].last && !long_head && !(window[segment].extra[1] &&
                          !window[segment].empty);
    end

    assign fits[segment] = window_valid[segment] && shape_fits && &tile_fits;
  end

  assign group[0] = 1'b1;
  for (genvar segment = 0; segment < 4; segment++) begin : g_group
    assign group[segment + 1] = group[segment] && fits[segment];
  end

  // pick the kind of issue
  assign grouping = advance && !carry_wait && carry_step == 2'd0;
  assign continuing = advance && !carry_wait && carry_step != 2'd0;
  assign start_long = grouping && fits[0] && long_head;
  assign continue_tile = window[0].first + carry_step + 2'd1;
  assign continue_final = carry_step == 2'd2 || window[0].extra == 2'd2;

  // Select by a one-hot issue count, which is shallower than a binary one.
  always_comb begin
    issued      = 5'b00001;
    issue_valid = 4'd0;
    issue_carry = 1'b0;
    pop_count   = '0;
    if (start_long) begin
      pop_count = prior[1];
    end else if (grouping) begin
      issued      = group & ~{1'b0, group[4:1]};
      issue_valid = group[4:1];
      for (int tile = 0; tile < 4; tile++) begin
        pop_count[tile] = 3'(group[1] && window[0].uses[tile]) + 3'(group[2] && window[1].uses[tile]) +
                          3'(group[3] && window[2].uses[tile]) + 3'(group[4] && window[3].uses[tile]);
      end
    end else if (continuing) begin
      issued      = continue_final ? 5'b00010 : 5'b00001;
      issue_valid = {3'd0, continue_final};
      issue_carry = 1'b1;
      pop_count[continue_tile] = 3'd1;
    end
  end

  // move the window on
  always_comb begin
    stored_pop = '0;
    window_step = '0;
    valid_step = '0;
    for (int count = 0; count <= 4; count++) begin
      stored_pop  = stored_pop | (next_taken[count] & {3{issued[count]}});
      window_step = window_step | (next_window[count] & {$bits(slot_t) * 4{issued[count]}});
      valid_step  = valid_step | (next_valid[count] & {4{issued[count]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
    end else begin
      window_valid <= valid_step;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_step;
  end

  assign window_empty = !window_valid[0];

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

  // describe the issued lanes
  assign issue_kind = window[0].kind;
  for (genvar lane = 0; lane < 4; lane++) begin : g_describe
    assign issue_last[lane]  = window[lane].last;
    assign issue_first[lane] = window[lane].first;
    assign issue_tiles[lane] = window[lane].empty ? 3'd0 : 3'(window[lane].extra) + 3'd1;
  end

  // route lane 0, whose second fragment also serves the later steps
  assign lane_fragment[0][0] = window[0].empty ? UNUSED : fragment_head[window[0].first][0];
  assign lane_fragment[0][1] = (carry_step != 2'd0 || (!window[0].empty && window[0].extra != 2'd0)) ?
                               fragment_head[2'(window[0].first + carry_step + 2'd1)][0] : UNUSED;

  // route the other lanes into stream order
  for (genvar segment = 1; segment < 4; segment++) begin : g_route
    for (genvar order = 0; order < 2; order++) begin : g_order
      logic [1:0] tile;
      logic [2:0] position;
      logic       used;

      assign tile = window[segment].first + 2'(order);
      assign position = prior[segment][tile];
      if (order == 0) begin : g_first
        assign used = !window[segment].empty;
      end else begin : g_second
        assign used = !window[segment].empty && window[segment].extra != 2'd0;
      end
      assign lane_fragment[segment][order] = used ? fragment_head[tile][position[1:0]] : UNUSED;
    end
  end

  // check that a long segment's later fragments are in
  always_ff @(posedge clk) begin
    if (!rst && continuing) begin
      assert (fragment_ready[continue_tile][0])
        else $error("long segment step without its fragment");
    end
  end

endmodule
