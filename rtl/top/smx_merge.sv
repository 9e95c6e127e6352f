// Fragment merge

module smx_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [208:0]     fbus,

  input  logic [3:0]       desc_valid,
  input  logic [3:0][9:0]  desc_segment,
  input  logic [3:0]       desc_empty,
  input  logic [3:0][1:0]  desc_first_tile,
  input  logic [3:0][2:0]  desc_count,
  input  logic [3:0]       desc_last,
  input  logic [1:0]       desc_pass,
  output logic [5:0]       merge_desc_space,

  output logic [3:0]       result_valid,
  output logic [3:0][9:0]  result_segment,
  output logic [3:0][31:0] result_value,
  output logic             result_kind,
  output logic [3:0][1:0]  result_first_tile,
  output logic [3:0][2:0]  result_count,
  output logic [3:0]       result_last,
  input  logic             result_ready,

  output logic             merge_hold,
  output logic             merge_idle
);

  import smx_pkg::*;

  localparam int FRAGMENT_WIDTH = FRAG_EXP_WIDTH + FRAG_SIG_WIDTH;
  localparam int BANK_DEPTH     = 8;

  // Hold the input once a FIFO holds 20 fragments. A tile's whole block of
  // four-row segments, 17 fragments, waits here while the merge finishes
  // the other tiles' blocks, and the input must not stop for that.
  localparam logic [5:0] HOLD_LEVEL = 6'd20;

  // The join registers the issue and adds two stages, the finalizer eight.
  localparam int JOIN_LATENCY  = 2;
  localparam int FINAL_LATENCY = 8;
  localparam int DEPTH         = 1 + JOIN_LATENCY + FINAL_LATENCY;

  // Odd stages of the control delay line hold their fields inverted.
  localparam bit JOIN_FLIPPED   = 1'(JOIN_LATENCY % 2);
  localparam bit RESULT_FLIPPED = 1'((DEPTH - 1) % 2);

  // A stored entry is {kind, last, empty, run, payload}, as the descriptor
  // FIFO reads it.
  localparam int ENTRY_WIDTH = 14;

  // A legal window has at most 1,024 segments, so a run's length less one
  // fits the payload's 10 bits.
  localparam logic [10:0] RUN_LIMIT = 11'd1024;

  logic                                advance;
  logic                                pipe_clk;

  logic [3:0]                          slot_valid;
  logic [3:0][FRAGMENT_WIDTH-1:0]      slot_fragment;
  logic                                shared_valid;
  logic [3:0]                          shared_tag;
  logic [FRAGMENT_WIDTH-1:0]           shared_fragment;

  logic [3:0][5:0]                     fragment_count;
  logic [3:0][3:0]                     fragment_ready;
  logic [3:0][3:0][FRAGMENT_WIDTH-1:0] fragment_head;
  logic [3:0][2:0]                     pop_count;

  logic                                push_kind;
  logic                                push_enable;
  logic [2:0]                          push_described;
  logic [2:0]                          push_count;
  logic [3:0][ENTRY_WIDTH-1:0]         push_entry;
  logic [9:0]                          push_segment;
  logic [10:0]                         run_pending;
  logic                                run_open;
  logic [2:0]                          push_segment_lane;
  logic [2:0]                          push_final_lane;
  logic [2:0]                          push_close_lane;
  logic [2:0]                          push_placed;
  logic [3:0][10:0]                    run_plus;
  logic [10:0]                         run_next;

  logic [3:0][6:0]                     stored_entry;
  logic [2:0]                          stored_count;
  logic [2:0]                          stored_pop;
  logic                                descriptors_empty;
  logic                                window_empty;

  logic [3:0]                          issue_valid;
  logic                                issue_carry;
  logic                                issue_kind;
  logic [3:0]                          issue_last;
  logic [3:0][1:0]                     issue_first;
  logic [3:0][2:0]                     issue_tiles;
  logic [3:0][1:0][FRAGMENT_WIDTH-1:0] lane_fragment;

  logic [DEPTH-1:0][3:0]               pipe_valid;
  logic [DEPTH-1:0][3:0]               pipe_last;
  logic [DEPTH-1:0][3:0][1:0]          pipe_first;
  logic [DEPTH-1:0][3:0][2:0]          pipe_count;
  logic [DEPTH-1:0]                    pipe_kind;

  logic [3:0][10:0]                    sum_exponent;
  logic [3:0][31:0]                    sum_significand;

  logic [9:0]                          segment_base;
  logic [3:0]                          hold_tile;
  logic [3:0]                          tile_empty;

  // The whole pipeline stalls while the receivers hold a group.
  assign advance = result_ready || result_valid == 4'd0;

  smx_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // register the fragment bus
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid   <= '0;
      shared_valid <= 1'b0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        slot_valid[tile] <= fbus[FSLOT_WIDTH * tile + FSLOT_WIDTH - 1];
      end
      shared_valid <= fbus[4 * FSLOT_WIDTH + FSLOT_WIDTH - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      slot_fragment[tile] <= fbus[FSLOT_WIDTH * tile +: FRAGMENT_WIDTH];
    end
    shared_fragment <= fbus[4 * FSLOT_WIDTH +: FRAGMENT_WIDTH];
    shared_tag      <= fbus[4 * FSLOT_WIDTH + FSLOT_WIDTH +: 4];
  end

  // queue each tile's fragments, the own slot ahead of the shared slot
  for (genvar tile = 0; tile < 4; tile++) begin : g_fifo
    smx_fragment_fifo #(
      .WIDTH      (FRAGMENT_WIDTH),
      .BANK_DEPTH (BANK_DEPTH)
    ) u_fifo (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .first_valid  (slot_valid[tile]),
      .first_data   (slot_fragment[tile]),
      .second_valid (shared_valid && shared_tag[tile]),
      .second_data  (shared_fragment),
      .pop_count    (pop_count[tile]),
      .head_data    (fragment_head[tile]),
      .count        (fragment_count[tile]),
      .ready        (fragment_ready[tile])
    );
  end

  // keep the descriptors of the statistics and backward passes
  assign push_kind = desc_pass == PASS_BACKWARD;
  assign push_enable = desc_pass == PASS_STATISTICS || desc_pass == PASS_BACKWARD;
  assign push_described = push_enable ?
      3'(desc_valid[0]) + 3'(desc_valid[1]) + 3'(desc_valid[2]) + 3'(desc_valid[3]) : 3'd0;

  function automatic logic [ENTRY_WIDTH-1:0] run_entry(input logic kind, input logic last, input logic [10:0] length);
    return {kind, last, 1'b1, length != 11'd1, 10'(length - 11'd1)};
  endfunction

  // The pending run plus the empty lanes of this cycle, formed ahead so
  // that no add stands behind another
  for (genvar added = 0; added <= 3; added++) begin : g_run_plus
    logic [11:0] sum;
    assign sum = 12'(run_pending) + 12'(added);
    assign run_plus[added] = (sum > 12'(RUN_LIMIT)) ? RUN_LIMIT : sum[10:0];
  end

  // Store a run of empty segments as one entry, closed by the next segment
  // or by the window's last descriptor, so that a long run behind a segment
  // that needs the next data beat cannot fill the FIFO and stop the input.
  // Three descriptors and the run that they close store four entries at
  // most. The entries and their places follow from the lanes' flags alone,
  // and only the lengths need the pending run. A run beyond 1,024 comes only
  // from an illegal window and is cut short.
  always_comb begin
    logic [1:0]  empties;
    logic        closed;
    logic [10:0] length;
    logic [2:0]  count;
    empties    = 2'd0;
    length     = '0;
    closed     = 1'b0;
    count      = 3'd0;
    push_entry = '0;
    for (int lane = 0; lane < 3; lane++) begin
      if (push_enable && desc_valid[lane]) begin
        if (desc_empty[lane]) begin
          empties = empties + 2'd1;
          if (desc_last[lane]) begin
            length = closed ? 11'(empties) : run_plus[empties];
            push_entry[count[1:0]] = run_entry(push_kind, 1'b1, length);
            count   = count + 3'd1;
            empties = 2'd0;
            closed  = 1'b1;
          end
        end else begin
          if (empties != 2'd0 || (!closed && run_open)) begin
            length = closed ? 11'(empties) : run_plus[empties];
            push_entry[count[1:0]] = run_entry(push_kind, 1'b0, length);
            count = count + 3'd1;
          end
          push_entry[count[1:0]] = {push_kind, desc_last[lane], 2'b00, 6'd0, desc_first_tile[lane],
                                    2'(desc_count[lane] - 3'd1)};
          count   = count + 3'd1;
          empties = 2'd0;
          closed  = 1'b1;
        end
      end
    end
    push_placed = count;
    run_next    = closed ? 11'(empties) : run_plus[empties];
  end

  // Count the entries from the lanes' flags, which the FIFO's occupancy
  // needs early. A lane stores its segment and the run that the segment
  // closes, or the run that its last empty descriptor ends. A segment
  // closes a run when the lane before it is empty, and lane 0's when a run
  // is pending. The pass's enable is applied last.
  always_comb begin
    logic [2:0]      empty_lane;
    logic [2:0][1:0] lane_entries;
    for (int lane = 0; lane < 3; lane++) begin
      empty_lane[lane]        = desc_valid[lane] && desc_empty[lane];
      push_segment_lane[lane] = desc_valid[lane] && !desc_empty[lane];
      push_final_lane[lane]   = empty_lane[lane] && desc_last[lane];
    end
    push_close_lane[0] = push_segment_lane[0] && run_open;
    push_close_lane[1] = push_segment_lane[1] && empty_lane[0];
    push_close_lane[2] = push_segment_lane[2] && empty_lane[1];
    for (int lane = 0; lane < 3; lane++) begin
      lane_entries[lane] = push_segment_lane[lane] ? 2'd1 + 2'(push_close_lane[lane]) : 2'(push_final_lane[lane]);
    end
    push_count = push_enable ? 3'(lane_entries[0]) + 3'(lane_entries[1]) + 3'(lane_entries[2]) : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_pending <= '0;
      run_open    <= 1'b0;
    end else begin
      run_pending <= run_next;
      run_open    <= run_next != '0;
    end
  end

  // Keep 128 entries. The sender walks its descriptors as they arrive, so
  // this FIFO alone holds the segments whose fragments are still on their
  // way. Without a hold after each header beat, 64 entries held the input at
  // 41 edges in the statistics pass of 1,024 five-row segments, and 128 at
  // one.
  smx_descriptor_fifo #(
    .BANK_DEPTH (32)
  ) u_descriptors (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_count (push_count),
    .push_data  (push_entry),
    .pop_count  (stored_pop),
    .head_data  (stored_entry),
    .head_count (stored_count),
    .space      (merge_desc_space),
    .empty      (descriptors_empty)
  );

  // pick the segments whose fragments have all arrived
  smx_merge_schedule #(
    .WIDTH (FRAGMENT_WIDTH)
  ) u_schedule (
    .clk            (clk),
    .rst            (rst),
    .result_ready   (result_ready),
    .results_empty  (result_valid == 4'd0),
    .stored_entry   (stored_entry),
    .stored_count   (stored_count),
    .stored_pop     (stored_pop),
    .fragment_ready (fragment_ready),
    .fragment_head  (fragment_head),
    .pop_count      (pop_count),
    .issue_valid    (issue_valid),
    .issue_carry    (issue_carry),
    .issue_kind     (issue_kind),
    .issue_last     (issue_last),
    .issue_first    (issue_first),
    .issue_tiles    (issue_tiles),
    .lane_fragment  (lane_fragment),
    .window_empty   (window_empty)
  );

  // carry each group's control fields down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else if (advance) begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], issue_valid};
    end
  end

  // Invert the fields at every stage. The ASAP7 flop has only an inverted
  // output, so a plain delay line would cost an inverter a bit.
  always_ff @(posedge pipe_clk) begin
    pipe_last[0]  <= issue_last;
    pipe_first[0] <= issue_first;
    pipe_count[0] <= issue_tiles;
    pipe_kind[0]  <= issue_kind;
    for (int stage = 1; stage < DEPTH; stage++) begin
      pipe_last[stage]  <= ~pipe_last[stage - 1];
      pipe_first[stage] <= ~pipe_first[stage - 1];
      pipe_count[stage] <= ~pipe_count[stage - 1];
      pipe_kind[stage]  <= ~pipe_kind[stage - 1];
    end
  end

  // join and finalize each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    smx_merge_join #(
      .CARRY (lane == 0)
    ) u_join (
      .clk             (pipe_clk),
      .issue_carry     (issue_carry),
      .issue_first     (lane_fragment[lane][0]),
      .issue_second    (lane_fragment[lane][1]),
      .sum_exponent    (sum_exponent[lane]),
      .sum_significand (sum_significand[lane])
    );

    smx_finalize u_finalize (
      .clk         (pipe_clk),
      .kind        (pipe_kind[JOIN_LATENCY] ^ JOIN_FLIPPED),
      .empty       ((pipe_count[JOIN_LATENCY][lane] ^ {3{JOIN_FLIPPED}}) == 3'd0),
      .exponent    (sum_exponent[lane]),
      .significand (sum_significand[lane]),
      .value       (result_value[lane])
    );
  end

  // present the group
  assign result_valid      = pipe_valid[DEPTH-1];
  assign result_last       = (pipe_last[DEPTH-1] ^ {4{RESULT_FLIPPED}}) & pipe_valid[DEPTH-1];
  assign result_first_tile = pipe_first[DEPTH-1] ^ {8{RESULT_FLIPPED}};
  assign result_count      = pipe_count[DEPTH-1] ^ {12{RESULT_FLIPPED}};
  assign result_kind       = pipe_kind[DEPTH-1] ^ RESULT_FLIPPED;

  for (genvar lane = 0; lane < 4; lane++) begin : g_segment
    assign result_segment[lane] = segment_base + 10'(lane);
  end

  // number the results of each window from zero
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_base <= '0;
    end else if (result_ready && result_valid != 4'd0) begin
      if (result_last != 4'd0) begin
        segment_base <= '0;
      end else begin
        segment_base <= segment_base + 10'(result_valid[0]) + 10'(result_valid[1]) +
                        10'(result_valid[2]) + 10'(result_valid[3]);
      end
    end
  end

  // flow control towards the decoder
  for (genvar tile = 0; tile < 4; tile++) begin : g_hold
    assign hold_tile[tile] = fragment_count[tile] >= HOLD_LEVEL;
    assign tile_empty[tile] = fragment_count[tile] == '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_hold <= 1'b0;
      merge_idle <= 1'b0;
    end else begin
      merge_hold <= hold_tile != 4'd0;
      merge_idle <= descriptors_empty && run_pending == '0 && window_empty && &tile_empty && slot_valid == 4'd0 &&
                    !shared_valid && pipe_valid == '0;
    end
  end

  // check the descriptor stream
  always_ff @(posedge clk) begin
    if (!rst && push_enable) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (desc_valid[lane]) begin
          assert (desc_segment[lane] == push_segment + 10'(lane))
            else $error("descriptor segment out of order");
          assert (desc_empty[lane] == (desc_count[lane] == 3'd0) && desc_count[lane] <= 3'd4)
            else $error("descriptor count out of range");
        end
      end
      assert (desc_valid == 4'd0 || desc_valid == 4'd1 || desc_valid == 4'd3 || desc_valid == 4'd7)
        else $error("descriptor valid is not a prefix of three lanes");
      assert (push_placed == push_count)
        else $error("merge stores %0d entries but counts %0d", push_placed, push_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_segment <= '0;
    end else if (push_described != 3'd0) begin
      if ((desc_last & desc_valid) != 4'd0) begin
        push_segment <= '0;
      end else begin
        push_segment <= push_segment + 10'(push_described);
      end
    end
  end

endmodule
