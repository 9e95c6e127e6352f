// Merge descriptor FIFO

module smx_descriptor_fifo #(
  parameter int BANK_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       push_count,
  input  logic [3:0][13:0] push_data,
  input  logic [2:0]       pop_count,
  output logic [3:0][6:0]  head_data,
  output logic [2:0]       head_count,
  output logic [5:0]       space,
  output logic             empty
);

  // An entry is {kind, last, empty, run, payload}. A segment keeps its
  // first tile and extra tile count in the payload's low bits, and a run
  // of two or more empty segments keeps its length less one.
  localparam int WIDTH         = 14;
  localparam int DEPTH         = 4 * BANK_DEPTH;
  localparam int POINTER_WIDTH = $clog2(BANK_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int RUN           = 10;

  logic [1:0]                  head_bank;
  logic [1:0]                  tail_bank;
  logic [COUNT_WIDTH-1:0]      total;
  logic [COUNT_WIDTH-1:0]      total_pushed;
  logic [4:0][COUNT_WIDTH-1:0] total_after;
  logic [COUNT_WIDTH-1:0]      free;
  logic [5:0]                  space_next;
  logic [3:0]                  write_enable;
  logic [3:0][WIDTH-1:0]       write_word;
  logic [2:0]                  entry_pop;
  logic [4:0][2:0]             entry_pop_of;
  logic [3:0]                  load_enable;
  logic [4:0][1:0]             head_bank_of;
  logic [4:0][COUNT_WIDTH-1:0] total_of;
  logic [4:0][3:0]             stored_valid_of;
  logic [4:0]                  run_active_of;
  logic [4:0][3:0]             stored_shown_of;
  logic [4:0][3:0]             stored_run_of;
  logic [3:0]                  pop_enable;
  logic [WIDTH-1:0]            bank_head [4];
  logic [3:0]                  second_run;
  logic [7:0]                  ahead_run;
  logic [3:0][WIDTH-1:0]       stored;
  logic [3:0]                  stored_shown;
  logic [4:0][3:0]             valid_after;
  logic [7:0]                  total_above;
  logic [3:0]                  stored_run;
  logic [2:0]                  stored_count;

  // run being issued
  logic                        run_active;
  logic [RUN:0]                run_left;
  logic [2:0]                  run_taken;
  logic [RUN:0]                run_remaining;
  logic                        run_last;
  logic                        run_kind;
  logic                        run_load;
  logic [4:0][RUN:0]           run_after;
  logic [4:0]                  run_ends;
  logic [4:0][2:0]             run_count_after;
  logic [2:0]                  run_count_load;
  logic [2:0]                  run_count;

  // interleave entries over four banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [WIDTH-1:0]         storage [BANK_DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [1:0]               tail_offset;
    logic [1:0]               head_offset;
    logic [POINTER_WIDTH-1:0] read_next;
    logic                     next_run;

    assign tail_offset = 2'(bank) - tail_bank;
    assign head_offset = 2'(bank) - head_bank;
    assign write_enable[bank] = 3'(tail_offset) < push_count;
    assign write_word[bank] = push_data[tail_offset];
    // A run's load comes only with a pop count of zero.
    assign load_enable[bank] = run_load && head_offset == 2'd0;
    assign pop_enable[bank] = (!run_active && 3'(head_offset) < pop_count) || load_enable[bank];
    // read the oldest entry through a one-hot select
    always_comb begin
      bank_head[bank] = '0;
      for (int entry = 0; entry < BANK_DEPTH; entry++) begin
        bank_head[bank] = bank_head[bank] | (storage[entry] & {WIDTH{read_pointer == POINTER_WIDTH'(entry)}});
      end
    end

    // read the run flag of the entry after the oldest
    assign read_next = read_pointer + 1'b1;

    always_comb begin
      next_run = 1'b0;
      for (int entry = 0; entry < BANK_DEPTH; entry++) begin
        next_run = next_run | (storage[entry][10] & (read_next == POINTER_WIDTH'(entry)));
      end
    end

    assign second_run[bank] = next_run;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer  <= '0;
        write_pointer <= '0;
      end else begin
        if (pop_enable[bank]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (write_enable[bank]) begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
    end

    // gate the clock of each entry
    for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      smx_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[bank] && write_pointer == POINTER_WIDTH'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= write_word[bank];
      end

      assign storage[entry] = word;
    end
  end

  // line up the four oldest entries
  for (genvar position = 0; position < 4; position++) begin : g_head
    always_comb begin
      stored[position] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        stored[position] = stored[position] |
                           (bank_head[bank] & {WIDTH{2'(head_bank + 2'(position)) == 2'(bank)}});
      end
    end
  end

  // Keep the valid and run flags of the four oldest entries in flops,
  // because the view's count stops at the first run and must not wait for
  // the banks' reads or the occupancy's compares. The flags of the eight
  // oldest entries, with this cycle's writes in place of the entries not
  // yet stored, are lined up before the pops, which then only pick four of
  // them.
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      ahead_run[position] = 1'b0;
      if (total > COUNT_WIDTH'(position)) begin
        ahead_run[position] = (position < 4) ? stored_run[position % 4] :
                              second_run[2'(head_bank + 2'(position - 4))];
      end else begin
        for (int pushed = 0; pushed < 4; pushed++) begin
          if (pushed <= position && total == COUNT_WIDTH'(position - pushed) && 3'(pushed) < push_count) begin
            ahead_run[position] = push_data[pushed][10];
          end
        end
      end
    end
  end

  // An entry is valid after the edge when the occupancy with this cycle's
  // writes lies above its place before the pops. The compares are made on
  // the occupancy alone, and the write count only picks one.
  for (genvar place = 0; place < 8; place++) begin : g_above
    assign total_above[place] = total > COUNT_WIDTH'(place);
  end

  for (genvar popped = 0; popped <= 4; popped++) begin : g_valid_after
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic [4:0] above_for;
      for (genvar pushed = 0; pushed <= 4; pushed++) begin : g_pushed
        if (position + popped < pushed) begin : g_sure
          assign above_for[pushed] = 1'b1;
        end else begin : g_compare
          assign above_for[pushed] = total_above[position + popped - pushed];
        end
      end
      assign valid_after[popped][position] = above_for[push_count];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_shown <= '0;
      stored_run   <= '0;
    end else begin
      stored_shown <= stored_shown_of[pop_count];
      stored_run   <= stored_run_of[pop_count];
    end
  end

  // Show the entries up to the first run. A run at the head moves into the
  // run registers instead, which costs one cycle a run but keeps the view's
  // count and the run's own count on flops.
  always_comb begin
    stored_count = 3'd0;
    for (int position = 0; position < 4; position++) begin
      if (stored_shown[position] && !stored_run[position] && stored_count == 3'(position)) begin
        stored_count = 3'(position + 1);
      end
    end
  end

  assign run_load = stored_shown[0] && stored_run[0];

  // present a run as up to four empty segments
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      if (run_active) begin
        head_data[position] = {run_kind, run_last && run_remaining == (RUN + 1)'(position + 1), 1'b1, 4'b0000};
      end else begin
        head_data[position] = {stored[position][13:11], stored[position][3:0]};
      end
    end
  end

  // The stored entries are shown only while no run is, and the run's count
  // is zero once it ends, so the two counts need no select.
  assign head_count = stored_count | run_count;
  assign empty = total == '0 && !run_active;

  // The run's length is taken down by the last cycle's pops a cycle late,
  // so that the pop count drives only the run's short count and flag.
  assign run_remaining = run_left - (RUN + 1)'(run_taken);

  // form the run's state after every pop count
  for (genvar popped = 0; popped <= 4; popped++) begin : g_run_after
    assign run_after[popped]       = run_remaining - (RUN + 1)'(popped);
    assign run_ends[popped]        = run_remaining == (RUN + 1)'(popped);
    assign run_count_after[popped] = (run_after[popped] > (RUN + 1)'(4)) ? 3'd4 : 3'(run_after[popped]);
  end

  assign run_count_load = (stored[0][RUN-1:0] > RUN'(3)) ? 3'd4 : 3'(stored[0][RUN-1:0]) + 3'd1;

  // The pop count arrives late, so the stored entries that each count
  // pops and everything that follows from them are formed beforehand, and
  // the count only picks. Pops from a run leave the stored entries alone,
  // and a run's load pops its entry while the view shows nothing.
  for (genvar popped = 0; popped <= 4; popped++) begin : g_entry_pop
    assign entry_pop_of[popped]    = run_active ? 3'd0 : run_load ? 3'd1 : 3'(popped);
    assign head_bank_of[popped]    = head_bank + entry_pop_of[popped][1:0];
    assign total_of[popped]        = total_after[entry_pop_of[popped]];
    assign stored_valid_of[popped] = valid_after[entry_pop_of[popped]];
    assign run_active_of[popped]   = run_active ? !run_ends[popped] : run_load;
    assign stored_shown_of[popped] = stored_valid_of[popped] & {4{!run_active_of[popped]}};
    for (genvar position = 0; position < 4; position++) begin : g_position
      assign stored_run_of[popped][position] = ahead_run[position + int'(entry_pop_of[popped])];
    end
  end

  assign entry_pop = entry_pop_of[pop_count];

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      run_count  <= '0;
    end else begin
      run_active <= run_active_of[pop_count];
      if (run_load) begin
        run_count <= run_count_load;
      end else if (run_active) begin
        run_count <= run_count_after[pop_count];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_load) begin
      run_left  <= {1'b0, stored[0][RUN-1:0]} + (RUN + 1)'(1);
      run_taken <= 3'd0;
      run_last  <= stored[0][12];
      run_kind  <= stored[0][13];
    end else if (run_active) begin
      run_left  <= run_remaining;
      run_taken <= pop_count;
    end
  end

  assign total_pushed = total + COUNT_WIDTH'(push_count);
  for (genvar popped = 0; popped <= 4; popped++) begin : g_after
    assign total_after[popped] = total_pushed - COUNT_WIDTH'(popped);
  end

  // Report the space before this cycle's pops, which errs on the safe side
  // and keeps the port off the issue loop. One entry is held back, because
  // the descriptors of a cycle can store one entry more than their count
  // when they end a run of empty segments that arrived earlier.
  assign free = (total_pushed < COUNT_WIDTH'(DEPTH)) ? COUNT_WIDTH'(DEPTH - 1) - total_pushed : '0;

  // clamp the report to the port
  if (DEPTH > 64) begin : g_clamp
    assign space_next = (free > COUNT_WIDTH'(63)) ? 6'd63 : 6'(free);
  end else begin : g_direct
    assign space_next = 6'(free);
  end

  // track the occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= '0;
      tail_bank <= '0;
      total     <= '0;
      space     <= '0;
    end else begin
      head_bank <= head_bank_of[pop_count];
      tail_bank <= tail_bank + push_count[1:0];
      total     <= total_of[pop_count];
      space     <= space_next;
    end
  end

  // check the depth and the runs
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (total_pushed <= COUNT_WIDTH'(DEPTH) + COUNT_WIDTH'(entry_pop))
        else $error("descriptor FIFO overflow");
      assert (pop_count <= head_count)
        else $error("descriptor FIFO underflow");
      assert (!run_load || (stored[0][11] && stored[0][RUN-1:0] != '0))
        else $error("descriptor FIFO run of fewer than two empty segments");
      for (int position = 0; position < 4; position++) begin
        assert (stored_shown[position] == (total > COUNT_WIDTH'(position) && !run_active) &&
                (total <= COUNT_WIDTH'(position) || stored_run[position] == stored[position][10]))
          else $error("descriptor FIFO flags of position %0d differ from the entries", position);
      end
    end
  end

endmodule
