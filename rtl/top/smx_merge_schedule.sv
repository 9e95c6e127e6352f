// Merge issue and fragment routing

module smx_merge_schedule #(
  parameter int WIDTH = 40
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       result_ready,
  input  logic                       results_empty,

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

  // A window slot is the stored entry followed by the tiles that it joins.
  localparam int SLOT_WIDTH = 11;

  // Packed, so that synthesis keeps the window's flops under their slot
  // numbers instead of a memory whose words it renames.
  logic [3:0][SLOT_WIDTH-1:0] window;
  logic [3:0]            window_valid;
  logic [SLOT_WIDTH-1:0] stored_slot [4];
  logic [SLOT_WIDTH-1:0] next_window [5][4];
  logic [3:0]            next_valid [5];
  logic [2:0]            next_taken [5];
  logic [SLOT_WIDTH-1:0] window_step [4];
  logic [3:0]            valid_step;

  logic [3:0]            slot_kind;
  logic [3:0]            slot_last;
  logic [3:0]            slot_empty;
  logic [1:0]            slot_first [4];
  logic [1:0]            slot_extra [4];
  logic [3:0]            slot_uses [4];

  logic [1:0]            carry_step;
  logic                  carry_wait;

  logic [3:0]            uses_all [4];
  logic [4:0][3:0][2:0]  prior;
  logic                  long_head;
  logic [3:0]            fits;
  logic [4:0]            group;
  logic                  grouping;
  logic                  continuing;
  logic                  start_long;
  logic [1:0]            continue_tile;
  logic                  continue_final;
  logic                  advance;
  logic [4:0]            issued;
  logic [3:0]            issue_go;
  logic                  issue_carry_go;
  logic [3:0][2:0]       pop_go;
  logic [3:0]            present;
  logic [3:0][1:0][1:0]  route_tile;
  logic [3:0][1:0][1:0]  route_position;
  logic [3:0][1:0]       route_used;

  // Mark the first two tiles of a segment, the ones that a lane joins.
  function automatic logic [SLOT_WIDTH-1:0] decode(input logic [6:0] entry);
    logic [3:0] uses;
    for (int tile = 0; tile < 4; tile++) begin
      logic [1:0] distance;
      distance = 2'(tile) - entry[3:2];
      uses[tile] = !entry[4] && distance <= entry[1:0] && distance <= 2'd1;
    end
    return {entry, uses};
  endfunction

  for (genvar position = 0; position < 4; position++) begin : g_stored
    assign stored_slot[position] = decode(stored_entry[position]);
  end

  // name the fields of each slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_fields
    assign slot_kind[slot]  = window[slot][10];
    assign slot_last[slot]  = window[slot][9];
    assign slot_empty[slot]  = window[slot][8];
    assign slot_first[slot] = window[slot][7:6];
    assign slot_extra[slot] = window[slot][5:4];
    assign slot_uses[slot]  = window[slot][3:0];
  end

  // prepare the window that follows each possible issue count
  for (genvar popped = 0; popped <= 4; popped++) begin : g_next
    logic [2:0] kept;

    always_comb begin
      kept = 3'd0;
      for (int slot = popped; slot < 4; slot++) begin
        kept = kept + 3'(window_valid[slot]);
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [2:0] stored_index;

      assign stored_index = 3'(slot) - kept;
      if (slot + popped < 4) begin : g_keep
        assign next_window[popped][slot] = (3'(slot) < kept) ? window[slot + popped] :
                                           stored_slot[stored_index[1:0]];
      end else begin : g_fill
        assign next_window[popped][slot] = stored_slot[stored_index[1:0]];
      end
      assign next_valid[popped][slot] = 3'(slot) < kept || stored_index < stored_count;
    end

    assign next_taken[popped] = (3'd4 - kept < stored_count) ? 3'd4 - kept : stored_count;
  end

  // all tiles of the head segment
  for (genvar tile = 0; tile < 4; tile++) begin : g_uses_all
    logic [1:0] distance;
    assign distance = 2'(tile) - slot_first[0];
    assign uses_all[0][tile] = !slot_empty[0] && distance <= slot_extra[0];
  end

  for (genvar slot = 1; slot < 4; slot++) begin : g_uses_pair
    assign uses_all[slot] = slot_uses[slot];
  end

  assign long_head = !slot_empty[0] && slot_extra[0] >= 2'd2;

  // count the earlier segments on each tile
  assign prior[0] = '0;
  for (genvar segment = 0; segment < 4; segment++) begin : g_prior
    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      assign prior[segment + 1][tile] = prior[segment][tile] + 3'(slot_uses[segment][tile]);
    end
  end

  // A segment of three or four tiles goes alone in lane 0 and only once all
  // of its fragments are in, so that its later steps never wait.
  for (genvar segment = 0; segment < 4; segment++) begin : g_fits
    logic [3:0] tile_fits;
    logic       shape_fits;

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      logic [3:0] ready;
      assign ready = fragment_ready[tile];
      assign tile_fits[tile] = !uses_all[segment][tile] || ready[prior[segment][tile][1:0]];
    end

    if (segment == 0) begin : g_head
      assign shape_fits = 1'b1;
    end else begin : g_later
      assign shape_fits = !slot_last[segment - 1] && !long_head &&
                          !(slot_extra[segment][1] && !slot_empty[segment]);
    end

    assign fits[segment] = window_valid[segment] && shape_fits && &tile_fits;
  end

  assign group[0] = 1'b1;
  for (genvar segment = 0; segment < 4; segment++) begin : g_group
    assign group[segment + 1] = group[segment] && fits[segment];
  end

  // Pick the kind of issue. A stall only masks the result at the end,
  // because the receivers' ready arrives late in the cycle.
  assign grouping = !carry_wait && carry_step == 2'd0;
  assign continuing = !carry_wait && carry_step != 2'd0;
  assign start_long = grouping && fits[0] && long_head;
  assign continue_tile = slot_first[0] + carry_step + 2'd1;
  assign continue_final = carry_step == 2'd2 || slot_extra[0] == 2'd2;

  // Form the pipeline's advance from its terms here, because the merge's
  // own copy drives the pipeline's clock gate and registers.
  assign advance = result_ready || results_empty;

  // Select by a one-hot issue count, which is shallower than a binary one.
  // Everything is formed as if the pipeline advances, and a stall picks the
  // idle outcome after the selects.
  always_comb begin
    issued         = 5'b00001;
    issue_go       = 4'd0;
    issue_carry_go = 1'b0;
    pop_go         = '0;
    if (start_long) begin
      pop_go = prior[1];
    end else if (grouping) begin
      issued   = group & ~{1'b0, group[4:1]};
      issue_go = group[4:1];
      for (int tile = 0; tile < 4; tile++) begin
        pop_go[tile] = 3'(group[1] && slot_uses[0][tile]) + 3'(group[2] && slot_uses[1][tile]) +
                       3'(group[3] && slot_uses[2][tile]) + 3'(group[4] && slot_uses[3][tile]);
      end
    end else if (continuing) begin
      issued         = continue_final ? 5'b00010 : 5'b00001;
      issue_go       = {3'd0, continue_final};
      issue_carry_go = 1'b1;
      for (int tile = 0; tile < 4; tile++) begin
        pop_go[tile] = 3'(2'(tile) == continue_tile);
      end
    end
  end

  assign issue_valid = advance ? issue_go : 4'd0;
  assign issue_carry = advance && issue_carry_go;
  assign pop_count   = advance ? pop_go : '0;

  // move the window on
  always_comb begin
    logic [2:0]                     taken_go;
    logic [3:0]                     valid_go;
    logic [3:0][SLOT_WIDTH-1:0]     window_go;
    taken_go  = '0;
    valid_go  = '0;
    window_go = '0;
    for (int count = 0; count <= 4; count++) begin
      taken_go = taken_go | (next_taken[count] & {3{issued[count]}});
      valid_go = valid_go | (next_valid[count] & {4{issued[count]}});
      for (int slot = 0; slot < 4; slot++) begin
        window_go[slot] = window_go[slot] | (next_window[count][slot] & {SLOT_WIDTH{issued[count]}});
      end
    end
    stored_pop = advance ? taken_go : next_taken[0];
    valid_step = advance ? valid_go : next_valid[0];
    for (int slot = 0; slot < 4; slot++) begin
      window_step[slot] = advance ? window_go[slot] : next_window[0][slot];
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
    for (int slot = 0; slot < 4; slot++) begin
      window[slot] <= window_step[slot];
    end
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
  assign issue_kind = slot_kind[0];
  for (genvar lane = 0; lane < 4; lane++) begin : g_describe
    assign issue_last[lane]  = slot_last[lane];
    assign issue_first[lane] = slot_first[lane];
    assign issue_tiles[lane] = slot_empty[lane] ? 3'd0 : 3'(slot_extra[lane]) + 3'd1;
  end

  // Route the lanes into stream order. Lane 0's second fragment also
  // serves the later steps of a long segment.
  for (genvar segment = 0; segment < 4; segment++) begin : g_route
    for (genvar order = 0; order < 2; order++) begin : g_order
      if (segment == 0 && order == 1) begin : g_step
        assign route_tile[segment][order] = continue_tile;
        assign route_used[segment][order] = carry_step != 2'd0 || (!slot_empty[0] && slot_extra[0] != 2'd0);
      end else if (order == 0) begin : g_first
        assign route_tile[segment][order] = slot_first[segment];
        assign route_used[segment][order] = !slot_empty[segment];
      end else begin : g_second
        assign route_tile[segment][order] = slot_first[segment] + 2'd1;
        assign route_used[segment][order] = !slot_empty[segment] && slot_extra[segment] != 2'd0;
      end

      always_comb begin
        case (route_tile[segment][order])
          2'd0:    route_position[segment][order] = prior[segment][0][1:0];
          2'd1:    route_position[segment][order] = prior[segment][1][1:0];
          2'd2:    route_position[segment][order] = prior[segment][2][1:0];
          default: route_position[segment][order] = prior[segment][3][1:0];
        endcase
      end
    end
  end

  // select each routed fragment from the sixteen heads
  for (genvar lane = 0; lane < 4; lane++) begin : g_select
    for (genvar order = 0; order < 2; order++) begin : g_order
      logic [WIDTH-1:0] candidate [16];
      logic [WIDTH-1:0] merged;

      for (genvar index = 0; index < 16; index++) begin : g_candidate
        assign candidate[index] = ({route_tile[lane][order], route_position[lane][order]} == 4'(index)) ?
                                  fragment_head[index / 4][index % 4] : '0;
      end

      always_comb begin
        merged = '0;
        for (int index = 0; index < 16; index++) begin
          merged = merged | candidate[index];
        end
      end

      assign lane_fragment[lane][order] = route_used[lane][order] ? merged : UNUSED;
    end
  end

  // check that a long segment's later fragments are in
  for (genvar tile = 0; tile < 4; tile++) begin : g_present
    assign present[tile] = fragment_ready[tile][0];
  end

  always_ff @(posedge clk) begin
    if (!rst && advance && continuing) begin
      assert (present[continue_tile])
        else $error("long segment step without its fragment");
    end
  end

endmodule
