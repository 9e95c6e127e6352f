// Lane backlog testbench

module smx_lane_backlog_tb;

  import smx_pkg::*;

  logic             clk;
  logic             rst;
  logic [1:0]       pass;
  logic             accept;
  logic [28:0]      accepted;
  logic [3:0]       beat_valid;
  logic [3:0][15:0] beat_starts;
  logic [3:0][4:0]  beat_rows;
  logic [3:0]       beat_first;
  logic [3:0]       beat_last;
  logic [3:0][1:0]  beat_tile;
  logic             join_valid;
  logic [1:0]       join_position;
  logic [15:0]      join_starts;
  logic [4:0]       join_rows;
  logic [3:0]       join_close;
  logic             idle_ok;
  logic             data_ok;

  smx_lane_backlog dut (
    .clk         (clk),
    .rst         (rst),
    .pass        (pass),
    .accept      (accept),
    .accepted    (accepted),
    .beat_valid  (beat_valid),
    .beat_starts (beat_starts),
    .beat_rows   (beat_rows),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_tile   (beat_tile),
    .join_valid    (join_valid),
    .join_position (join_position),
    .join_starts   (join_starts),
    .join_rows     (join_rows),
    .join_close    (join_close),
    .idle_ok     (idle_ok),
    .data_ok     (data_ok)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // the window's data beats
  logic [15:0] starts [$];
  int          rows [$];
  int          total;
  int          used;
  int          taken;
  logic        ready;
  int          held;
  int          errors;
  int          windows;
  bit          trace;

  // present the beats from the one accepted last onwards, as the decoder does
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      int beat;
      beat = taken - int'(accept) + i;
      beat_valid[i] = i < used && beat < total;
      beat_starts[i] = (beat < total) ? starts[beat] : '0;
      beat_rows[i] = (beat < total) ? 5'(rows[beat]) : '0;
      beat_first[i] = beat == 0;
      beat_last[i] = beat == total - 1;
      beat_tile[i] = 2'((beat / (pass[1] ? 8 : 4)) % 4);
    end
  end

  // Build the queue one beat a cycle, as the beat builder does, and report
  // each beat as it joins.
  always_comb begin
    int kept;
    int next_beat;
    kept = used - int'(accept);
    next_beat = taken - int'(accept) + used;
    join_valid = kept < 4 && next_beat < total;
    join_position = 2'(kept);
    join_starts = join_valid ? starts[next_beat] : '0;
    join_rows = join_valid ? 5'(rows[next_beat]) : '0;
    join_close = '0;
    for (int r = 3; r < 16; r++) begin
      join_close += 4'(join_starts[r] && |join_starts[r-3 +: 3]);
    end
  end

  always @(posedge clk) begin
    used <= rst ? 0 : used - int'(accept) + int'(join_valid);
  end

  // Offer a data beat in every cycle, and register ready as the input
  // stage does, for a beat that is in the queue.
  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      accept <= 1'b0;
    end else begin
      logic take;
      take = ready && taken < total && beat_valid[int'(accept)];
      if (trace && ready && taken < total) begin
        $display("%0t take beat %0d, tile %0d, starts %h, rows %0d, place %0d: tile 0 queued %0d spare %0d", $time,
                 taken, beat_tile[int'(accept)], beat_starts[int'(accept)], beat_rows[int'(accept)],
                 dut.place_now, dut.ahead[int'(accept)][0][0].queued, dut.ahead[int'(accept)][0][0].spare);
      end
      if (!ready && taken > 0 && taken < total) begin
        held++;
        if (trace) begin
          $display("%0t held before beat %0d of %0d, tile %0d, queued %0d %0d %0d %0d, fetch %0d %0d %0d %0d", $time,
                   taken, total, beat_tile[int'(accept)], dut.ahead[int'(accept)][0][0].queued, dut.ahead[int'(accept)][0][1].queued,
                   dut.ahead[int'(accept)][0][2].queued, dut.ahead[int'(accept)][0][3].queued, dut.ahead[int'(accept)][0][0].fetch, dut.ahead[int'(accept)][0][1].fetch,
                   dut.ahead[int'(accept)][0][2].fetch, dut.ahead[int'(accept)][0][3].fetch);
        end
      end
      accept <= take;
      if (take) begin
        accepted <= {4'b0001 << beat_tile[int'(accept)], beat_last[int'(accept)], beat_first[int'(accept)],
                     2'(pass), beat_rows[int'(accept)], beat_starts[int'(accept)]};
        taken <= taken + 1;
      end
      ready <= take ? (idle_ok && data_ok && beat_valid[int'(accept) + 1]) : (idle_ok && beat_valid[int'(accept)]);
    end
  end

  // Send one window at the full rate and count the held cycles.
  task automatic run_window(input logic [1:0] pass_now, input int segments, input int shortest,
                            input int longest, input int first_length, input int limit, input string name);
    int beat_size;
    int row_total;
    bit start_at [];
    int cycles;
    int next_start;
    pass = pass_now;
    beat_size = pass_now[1] ? 8 : 16;
    row_total = first_length;
    for (int s = 1; s < segments; s++) begin
      row_total += $urandom_range(shortest, longest);
    end
    start_at = new[row_total + 1];
    start_at[0] = 1'b1;
    next_start = first_length;
    while (next_start < row_total) begin
      start_at[next_start] = 1'b1;
      next_start += $urandom_range(shortest, longest);
    end
    starts.delete();
    rows.delete();
    for (int j = 0; j * beat_size < row_total; j++) begin
      logic [15:0] mask;
      int count;
      mask = '0;
      count = (row_total - j * beat_size < beat_size) ? row_total - j * beat_size : beat_size;
      for (int i = 0; i < count; i++) begin
        mask[i] = start_at[j * beat_size + i];
      end
      starts.push_back(mask);
      rows.push_back(count);
    end
    held = 0;
    cycles = 0;
    @(negedge clk);
    taken = 0;
    total = starts.size();
    while (taken < total && cycles < 50 * total) begin
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);
    if (taken < total) begin
      $display("ERROR %s: pass %0d stopped after %0d of %0d beats", name, pass_now, taken, total);
      errors++;
    end else if (held > limit) begin
      $display("ERROR %s: pass %0d held %0d cycles, at most %0d allowed", name, pass_now, held, limit);
      errors++;
    end
    total = 0;
    repeat (40) @(negedge clk);
    windows++;
    $display("lane backlog: %s, pass %0d, %0d beats, %0d held cycles", name, pass_now, starts.size(), held);
  endtask

  initial begin
    int seed;
    errors = 0;
    windows = 0;
    total = 0;
    taken = 0;
    pass = PASS_STATISTICS;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // segments of four rows or more are never held
    for (int p = 0; p < 4; p++) begin
      run_window(2'(p), 1024, 4, 4, 4, 0, "four-row segments");
      run_window(2'(p), 1024, 4, 4, 6, 0, "one six-row segment, then four-row segments");
      run_window(2'(p), 1024, 4, 40, 4, 0, "segments of 4 to 40 rows");
      run_window(2'(p), 4, 200, 1000, 300, 0, "long segments");
    end

    // short segments are held but never stopped
    for (int p = 0; p < 4; p++) begin
      run_window(2'(p), 1024, 1, 1, 1, 100000, "one-row segments");
      run_window(2'(p), 1024, 1, 3, 1, 100000, "segments of 1 to 3 rows");
    end

    $display("lane backlog: %0d windows, %0d failed", windows, errors);
    $finish;
  end

endmodule
