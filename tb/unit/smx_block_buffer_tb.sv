// Block buffer testbench

module smx_block_buffer_tb;

  import smx_pkg::*;

  localparam int LANES = 5;

  logic                   clk;
  logic                   rst;
  logic [285:0]           station;
  logic                   capture_valid;
  logic [2:0]             capture_index;
  logic [4:0]             capture_rows;
  logic [1:0]             capture_pass;
  logic [2:0]             stats_available;
  logic [2:0]             stats_advance;
  logic [LANES-1:0][5:0]  stats_take;
  logic                   pass_finished;
  logic [10:0]            local_total;
  logic                   pass_restart;
  logic                   slice_valid;
  logic [1:0]             slice_pass;
  logic [1:0]             lane_pass;
  logic                   slice_pass_start;
  logic [7:0]             slice_local_a;
  logic                   slice_first_a;
  logic                   slice_final_a;
  logic                   slice_has_b;
  logic [7:0]             slice_local_b;
  logic                   slice_final_b;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_b;
  logic [LANES-1:0][15:0] lane_value;
  logic [LANES-1:0][15:0] lane_grad;
  logic [LANES-1:0][5:0]  lane_slot;
  logic [LANES-1:0][15:0] lane_held_value;
  logic [LANES-1:0][15:0] lane_held_grad;
  logic [2*LANES-1:0][15:0] lane_words;
  logic [LANES-1:0][2*LANES-1:0] lane_value_select;
  logic [LANES-1:0][LANES-1:0] lane_grad_select;
  logic [LANES-1:0][2*LANES-1:0] lane_value_select_next;
  logic [LANES-1:0][LANES-1:0] lane_grad_select_next;

  smx_block_buffer #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .bus              (station),
    .capture_valid    (capture_valid),
    .capture_index    (capture_index),
    .capture_rows     (capture_rows),
    .capture_pass     (capture_pass),
    .stats_available  (stats_available),
    .stats_advance    (stats_advance),
    .stats_take       (stats_take),
    .pass_finished    (pass_finished),
    .local_total      (local_total),
    .pass_restart     (pass_restart),
    .slice_valid      (slice_valid),
    .slice_pass       (slice_pass),
    .lane_pass        (lane_pass),
    .slice_pass_start (slice_pass_start),
    .slice_local_a    (slice_local_a),
    .slice_first_a    (slice_first_a),
    .slice_final_a    (slice_final_a),
    .slice_has_b      (slice_has_b),
    .slice_local_b    (slice_local_b),
    .slice_final_b    (slice_final_b),
    .lane_valid       (lane_valid),
    .lane_b           (lane_b),
    .lane_slot        (lane_slot),
    .lane_held_value  (lane_held_value),
    .lane_held_grad   (lane_held_grad),
    .lane_value_select_next (lane_value_select_next),
    .lane_grad_select_next (lane_grad_select_next)
  );

  // copy the station words and load the selects as each lane does
  always_ff @(posedge clk) begin
    lane_words <= station[16*2*LANES-1:0];
    lane_value_select <= lane_value_select_next;
    lane_grad_select <= lane_grad_select_next;
  end

  // pick each lane's row as the lane does
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_value[k] = lane_held_value[k];
      lane_grad[k] = lane_held_grad[k];
      for (int w = 0; w <= 2 * k; w++) begin
        lane_value[k] = lane_value[k] | (lane_words[w] & {16{lane_value_select[k][w]}});
      end
      for (int i = 0; i <= k; i++) begin
        lane_grad[k] = lane_grad[k] | (lane_words[2*i+1] & {16{lane_grad_select[k][i]}});
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // expected rows of tile 0, in order
  int  expected_row [$];
  int  expected_length [$];
  int  expected_opens;
  int  seen_opens;
  int  slices;
  int  errors;
  int  checked;
  bit  starve;
  bit  deterministic;
  bit  pairs;

  // Take the statistics from a cache that always has them, or that now and
  // then has none, to see the latency check fire.
  always_ff @(posedge clk) begin
    stats_available <= (starve && $urandom_range(0, 3) == 0) ? 3'd0 : 3'd5;
  end

  // print the buffer's state in every cycle when asked
  bit trace;

  always @(posedge clk) begin
    if (trace && !rst) begin
      $display("%0t bus %b/%b held %0d fill %b row %0d occupancy %0d length %0d ok %b flush %b wait %b lanes %b %h %h %h %h %h", $time,
               station[IBUS_VALID], station[IBUS_TAG], dut.held_count, dut.fill_ready, dut.row, dut.occupancy,
               dut.length, dut.form_stats_ok[dut.fill], dut.form_flush_due[dut.fill], dut.form_short_wait[dut.fill],
               lane_valid, lane_value[0], lane_value[1], lane_value[2], lane_value[3], lane_value[4]);
    end
  end

  // check every slice against the expected rows
  always @(posedge clk) begin
    if (!rst && |lane_valid) begin
      int length;
      int first;
      length = 0;
      first = -1;
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k]) begin
          int row;
          length++;
          row = int'(lane_value[k]);
          if (expected_row.size() == 0) begin
            $display("ERROR lane %0d takes row %0d after the last expected row", k, row);
            errors++;
          end else begin
            if (row != expected_row[0]) begin
              $display("ERROR lane %0d takes row %0d, expected %0d", k, row, expected_row[0]);
              errors++;
            end
            if (pairs && lane_grad[k] != ~lane_value[k]) begin
              $display("ERROR lane %0d gradient %h for row %0d", k, lane_grad[k], row);
              errors++;
            end
            void'(expected_row.pop_front());
            checked++;
          end
        end else if (k + 1 < LANES && lane_valid[k+1]) begin
          $display("ERROR lane %0d idle below a busy lane", k);
          errors++;
        end
      end
      if (deterministic) begin
        if (expected_length.size() == 0 || expected_length[0] != length) begin
          $display("ERROR slice of %0d rows, expected %0d", length,
                   expected_length.size() ? expected_length[0] : 0);
          errors++;
        end
        if (expected_length.size() != 0) begin
          void'(expected_length.pop_front());
        end
      end
      slices++;
    end
    if (!rst) begin
      seen_opens += int'(stats_advance);
    end
  end

  // Send one window of random segments in one pass and follow tile 0.
  task automatic run_window(input logic [1:0] pass, input int rows_total, input int shortest,
                            input int longest, input int gap_chance, input int gap_longest,
                            input int gap_beat = -1, input int gap_length = 0);
    int      beat_rows;
    int      beats;
    bit      start_at [];
    int      next_start;
    bit      seen_start;
    bit      tile_started;

    pairs = pass[1];
    deterministic = !pass[0];
    beat_rows = pairs ? 8 : 16;
    beats = (rows_total + beat_rows - 1) / beat_rows;

    // draw the segments
    start_at = new[rows_total + 1];
    next_start = 0;
    while (next_start < rows_total) begin
      start_at[next_start] = 1'b1;
      next_start += $urandom_range(shortest, longest);
    end

    // list the rows of tile 0 and the slices of the slice rule
    expected_opens = 0;
    seen_start = 1'b0;
    tile_started = 1'b0;
    for (int block = 0; block * 64 < rows_total; block++) begin
      int first_row;
      int last_row;
      first_row = block * 64;
      last_row = (first_row + 63 < rows_total) ? first_row + 63 : rows_total - 1;
      if (block % 4 == 0) begin
        int r;
        for (int row = first_row; row <= last_row; row++) begin
          expected_row.push_back(row);
          if (start_at[row] || (row == first_row && (seen_start || !tile_started))) begin
            expected_opens++;
          end
        end
        tile_started = 1'b1;
        seen_start = 1'b0;
        r = first_row;
        while (r <= last_row) begin
          int length;
          bit starts_seen;
          length = 1;
          starts_seen = 1'b0;
          while (length < LANES && r + length <= last_row) begin
            if (start_at[r + length]) begin
              if (starts_seen) begin
                break;
              end
              starts_seen = 1'b1;
            end
            length++;
          end
          expected_length.push_back(length);
          r += length;
        end
      end else begin
        for (int row = first_row; row <= last_row; row++) begin
          seen_start = seen_start || start_at[row];
        end
      end
    end

    // drive the beats, with gaps now and then
    slices = 0;
    seen_opens = 0;
    for (int j = 0; j < beats; j++) begin
      int rows;
      int tile;
      logic [15:0] starts;
      logic [255:0] data;
      if ($urandom_range(1, 100) <= gap_chance) begin
        repeat ($urandom_range(1, gap_longest)) begin
          @(negedge clk);
          station = '0;
        end
      end
      if (j == gap_beat) begin
        repeat (gap_length) begin
          @(negedge clk);
          station = '0;
        end
      end
      rows = (rows_total - j * beat_rows < beat_rows) ? rows_total - j * beat_rows : beat_rows;
      tile = (j / (64 / beat_rows)) % 4;
      starts = '0;
      data = '0;
      for (int i = 0; i < rows; i++) begin
        int row;
        row = j * beat_rows + i;
        starts[i] = start_at[row];
        if (pairs) begin
          data[32*i +: 16] = 16'(row);
          data[32*i+16 +: 16] = ~16'(row);
        end else begin
          data[16*i +: 16] = 16'(row);
        end
      end
      @(negedge clk);
      station = '0;
      station[255:0] = data;
      station[IBUS_STARTS +: 16] = starts;
      station[IBUS_ROWS +: 5] = 5'(rows);
      station[IBUS_PASS +: 2] = pass;
      station[IBUS_FIRST] = j == 0;
      station[IBUS_LAST] = j == beats - 1;
      station[IBUS_TAG] = tile == 0;
      station[IBUS_VALID] = 1'b1;
    end
    @(negedge clk);
    station = '0;
    repeat (80) @(negedge clk);

    if (expected_row.size() != 0) begin
      $display("ERROR %0d rows of tile 0 never reached the lanes", expected_row.size());
      errors++;
      expected_row.delete();
    end
    if (deterministic && expected_length.size() != 0) begin
      $display("ERROR %0d slices missing", expected_length.size());
      errors++;
    end
    expected_length.delete();
    if (pass != PASS_STATISTICS && seen_opens != expected_opens) begin
      $display("ERROR %0d local indices advanced, expected %0d", seen_opens, expected_opens);
      errors++;
    end
    $display("block buffer: pass %0d, %0d rows, segments %0d to %0d rows, %0d slices in tile 0",
             pass, rows_total, shortest, longest, slices);
  endtask

  initial begin
    int seed;
    int windows;
    errors = 0;
    checked = 0;
    starve = $test$plusargs("starve");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    station = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Back to back, a full block of normalize or gradient takes 13 slices.
    run_window(PASS_STATISTICS, 64, 4, 9, 0, 1);
    run_window(PASS_NORMALIZE, 64, 4, 9, 0, 1);
    if (slices != 13) begin
      $display("ERROR normalize block took %0d slices, expected 13", slices);
      errors++;
    end
    run_window(PASS_BACKWARD, 64, 4, 9, 0, 1);
    run_window(PASS_GRADIENT, 64, 4, 9, 0, 1);
    if (slices != 13) begin
      $display("ERROR gradient block took %0d slices, expected 13", slices);
      errors++;
    end

    // A gap of every length from 1 to 12 before every beat of a block. The
    // passes keep their order on the bus, which the tile relies on, so each
    // normalize and gradient window follows its own predecessor.
    for (int gap = 1; gap <= 12; gap++) begin
      for (int beat = 1; beat < 8; beat++) begin
        if (beat < 4) begin
          run_window(PASS_STATISTICS, 64, 4, 9, 0, 1);
          run_window(PASS_NORMALIZE, 64, 4, 9, 0, 1, beat, gap);
        end
        run_window(PASS_BACKWARD, 64, 4, 9, 0, 1);
        run_window(PASS_GRADIENT, 64, 4, 9, 0, 1, beat, gap);
      end
    end

    // random windows with gaps of every length up to 12
    windows = starve ? 4 : 40;
    for (int w = 0; w < windows; w++) begin
      int shortest;
      shortest = $urandom_range(1, 6);
      for (int p = 0; p < 4; p++) begin
        run_window(2'(p), $urandom_range(1, 1100), shortest, shortest + $urandom_range(0, 70),
                   $urandom_range(0, 30), 12);
      end
    end

    $display("block buffer: %0d rows checked, %0d failed", checked, errors);
    $finish;
  end

endmodule
