// Block buffer

module smx_block_buffer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [285:0]           ibus,

  output logic                   capture_valid,
  output logic [2:0]             capture_index,
  output logic [4:0]             capture_rows,
  output logic [1:0]             capture_pass,

  input  logic [3:0]             stats_available,
  output logic [1:0]             stats_advance,
  output logic [LANES-1:0][2:0]  stats_take,

  output logic                   pass_finished,
  output logic [10:0]            local_total,
  output logic                   pass_restart,

  output logic                   slice_valid,
  output logic [1:0]             slice_pass,
  output logic                   slice_pass_start,
  output logic [7:0]             slice_local_a,
  output logic                   slice_first_a,
  output logic                   slice_final_a,
  output logic                   slice_has_b,
  output logic [7:0]             slice_local_b,
  output logic                   slice_final_b,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_b,
  output logic [LANES-1:0][15:0] lane_value,
  output logic [LANES-1:0][15:0] lane_grad,
  output logic [LANES-1:0][5:0]  lane_slot
);

  import smx_pkg::*;

  localparam int DEPTH = 8;
  localparam int SPAN = 2 * LANES;

  logic               bus_valid;
  logic               bus_own;
  logic [1:0]         bus_pass;
  logic               bus_first;
  logic               bus_last;
  logic [4:0]         bus_rows;
  logic [15:0]        bus_row_mask;
  logic [15:0]        bus_starts;
  logic               bus_has_start;
  logic               end_event;
  logic               close_event;
  logic               capture_tile_first;
  logic               capture_new_row0;
  logic               statistics_start;
  logic [1:0]         started_pass;

  logic [255:0]       beat_data [DEPTH];
  logic [15:0]        beat_starts [DEPTH];
  logic [15:0]        beat_mask [DEPTH];
  logic [1:0]         beat_pass [DEPTH];
  logic [DEPTH-1:0]   beat_tile_first;
  logic [DEPTH-1:0]   beat_new_row0;
  logic [DEPTH-1:0]   beat_end;
  logic [1:0]         beat_close [DEPTH];

  logic [2:0]         write_index;
  logic [2:0]         read_index;
  logic [2:0]         latest_index;
  logic [3:0]         occupancy;
  logic [3:0]         row;
  logic [3:0]         row_next;
  logic [2:0]         read_next;
  logic               start_between;
  logic               pass_fresh;
  logic               flush_pending;
  logic [1:0]         close_pending;
  logic [1:0]         finish_pass;
  logic               open;
  logic [1:0]         open_pass;
  logic [10:0]        local_count;

  logic               head_valid;
  logic [15:0][15:0]  head_words;
  logic [15:0]        head_starts;
  logic [15:0]        head_mask;
  logic [1:0]         head_pass;
  logic               head_tile_first;
  logic               head_new_row0;
  logic               head_end;
  logic [1:0]         head_close;

  logic [LANES:0]     in_rows;
  logic [LANES:0]     start_at;
  logic               row_zero;
  logic               restart;
  logic               opens;
  logic               merge;
  logic               split;
  logic [LANES-1:0]   in_b;
  logic [2:0]         length;
  logic               stopped;
  logic               stop_start;
  logic               seen;
  logic               last_final;
  logic               beat_done;
  logic               first_a;
  logic [7:0]         local_a;
  logic [1:0]         needed;
  logic               needs_stats;
  logic               stats_ok;
  logic               issue_merge;
  logic               issue_flush;
  logic               issue_slice;
  logic               retire;
  logic               remain;
  logic               open_next;
  logic [10:0]        slice_count;
  logic               complete_beat;
  logic               next_from_bus;
  logic               load_next;
  logic [LANES:0]     window_shift;
  logic               complete_pending;
  logic [1:0]         close_added;
  logic               complete;
  logic [1:0]         complete_pass;
  logic [10:0]        complete_total;

  // decode the passing beat
  assign bus_valid = ibus[IBUS_VALID];
  assign bus_own = bus_valid && ibus[IBUS_TAG];
  assign bus_pass = ibus[IBUS_PASS +: 2];
  assign bus_first = ibus[IBUS_FIRST];
  assign bus_last = ibus[IBUS_LAST];
  assign bus_rows = ibus[IBUS_ROWS +: 5];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      bus_row_mask[i] = 5'(i) < bus_rows;
    end
  end

  assign bus_starts = ibus[IBUS_STARTS +: 16] & bus_row_mask;

  // Test the starts for the end of the open segment without the row mask,
  // because the decoder only sets starts of rows inside the beat. The
  // captured starts keep the mask.
  assign bus_has_start = |ibus[IBUS_STARTS +: 16];

  // find where the open segment ends
  assign end_event = bus_own ? ibus[IBUS_STARTS] : bus_valid && (bus_has_start || bus_last);
  assign close_event = bus_valid && !bus_own && bus_last;

  // A statistics pass may follow any pass. When it does not follow a
  // gradient pass, its first beat restarts the pass sequence here and in the
  // statistics cache. After a gradient pass the sequence gets there by itself,
  // and that pass may still be finishing.
  assign statistics_start = bus_valid && bus_first && bus_pass == PASS_STATISTICS && started_pass != PASS_GRADIENT;

  assign capture_tile_first = bus_first || pass_fresh;
  assign capture_new_row0 = bus_starts[0] || start_between || capture_tile_first;

  // store the beats
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [15:0]  starts;
    logic [15:0]  mask;
    logic [1:0]   pass;
    logic         tile_first;
    logic         new_row0;

    smx_clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_own && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= ibus[255:0];
      starts <= bus_starts;
      mask <= bus_row_mask;
      pass <= bus_pass;
      tile_first <= capture_tile_first;
      new_row0 <= capture_new_row0;
    end

    assign beat_data[i] = data;
    assign beat_starts[i] = starts;
    assign beat_mask[i] = mask;
    assign beat_pass[i] = pass;
    assign beat_tile_first[i] = tile_first;
    assign beat_new_row0[i] = new_row0;
  end

  // Keep a one-hot copy of the read index for every word of the head beat,
  // so that no select fans out to more than one word's bits. Each copy
  // rotates itself, which keeps synthesis from merging the copies.
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic [DEPTH-1:0] word_entry;
    logic [15:0]      word;

    always_ff @(posedge clk) begin
      if (rst) begin
        word_entry <= DEPTH'(1);
      end else if (retire) begin
        word_entry <= {word_entry[DEPTH-2:0], word_entry[DEPTH-1]};
      end
    end

    // select the word of the head beat
    always_comb begin
      word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        logic take;
        take = word_entry[i];
        word = word | (beat_data[i][16*w +: 16] & {16{take}});
      end
    end

    assign head_words[w] = word;
  end

  // Keep one more one-hot copy of the read index for the head beat's
  // control fields.
  logic [DEPTH-1:0] control_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_entry <= DEPTH'(1);
    end else if (retire) begin
      control_entry <= {control_entry[DEPTH-2:0], control_entry[DEPTH-1]};
    end
  end

  always_comb begin
    head_starts = '0;
    head_mask = '0;
    head_pass = '0;
    head_end = 1'b0;
    head_close = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_starts = head_starts | (beat_starts[i] & {16{control_entry[i]}});
      head_mask = head_mask | (beat_mask[i] & {16{control_entry[i]}});
      head_pass = head_pass | (beat_pass[i] & {2{control_entry[i]}});
      head_end = head_end | (beat_end[i] && control_entry[i]);
      head_close = head_close | (beat_close[i] & {2{control_entry[i]}});
    end
  end

  // Decode the rows from row_next onwards a cycle early. A row beyond the
  // beat's 16 decodes to no row at all.
  logic [SPAN:0][15:0] row_window;
  logic [SPAN:0]       window_rows;
  logic [SPAN:0]       window_starts;

  always_ff @(posedge clk) begin
    for (int j = 0; j <= SPAN; j++) begin
      logic [4:0] index;
      index = rst ? 5'(j) : {1'b0, row_next} + 5'(j);
      row_window[j] <= index[4] ? 16'd0 : 16'(1) << index[3:0];
    end
  end

  // check the rows of the window
  always_comb begin
    for (int j = 0; j <= SPAN; j++) begin
      window_rows[j] = |(row_window[j] & head_mask);
      window_starts[j] = |(row_window[j] & head_starts);
    end
  end

  // Register the rows and starts of the next slice, so that the slice is
  // formed from flops. They come from the window, moved on by the slice now
  // being issued, or from the first rows of the next head beat.
  logic [LANES:0] next_mask;
  logic [LANES:0] next_starts;

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      next_mask[k] = next_from_bus ? bus_row_mask[k] : beat_mask[read_index + 3'd1][k];
      next_starts[k] = next_from_bus ? bus_starts[k] : beat_starts[read_index + 3'd1][k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_rows <= '0;
      start_at <= '0;
    end else begin
      for (int k = 0; k <= LANES; k++) begin
        in_rows[k] <= (load_next && next_mask[k]) || |(window_rows[k +: LANES+1] & window_shift);
        start_at[k] <= (load_next && next_starts[k]) || |(window_starts[k +: LANES+1] & window_shift);
      end
    end
  end

  // Register the head beat's flags and whether the slice starts at row 0,
  // because they decide the statistics select of every lane.
  logic next_tile_first;
  logic next_new_row0;

  assign next_tile_first = next_from_bus ? capture_tile_first : beat_tile_first[read_index + 3'd1];
  assign next_new_row0 = next_from_bus ? capture_new_row0 : beat_new_row0[read_index + 3'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      row_zero <= 1'b1;
      head_tile_first <= 1'b0;
      head_new_row0 <= 1'b0;
    end else begin
      head_valid <= remain || bus_own;
      row_zero <= row_next == 4'd0;
      if (load_next) begin
        head_tile_first <= next_tile_first;
        head_new_row0 <= next_new_row0;
      end
    end
  end

  assign restart = row_zero && head_tile_first;

  // Register whether the next slice opens a local index in its first row and
  // whether a start follows in rows 1 to k, which with the merge give each
  // lane's segment. Both come from the window moved on by the issued slice,
  // as the start bits do.
  logic [LANES-1:0] start_since;
  logic             merge_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      opens <= 1'b0;
      start_since <= '0;
      merge_ready <= 1'b0;
    end else begin
      logic             opens_next;
      logic [LANES-1:0] since_next;
      opens_next = load_next ? next_new_row0 : (window_shift[0] && opens);
      since_next = load_next ? '0 : (start_since & {LANES{window_shift[0]}});
      for (int d = 1; d <= LANES; d++) begin
        opens_next = opens_next || (window_shift[d] && window_starts[d]);
      end
      for (int k = 1; k < LANES; k++) begin
        for (int i = 1; i <= k; i++) begin
          since_next[k] = since_next[k] || (load_next && next_starts[i]);
          for (int d = 1; d <= LANES; d++) begin
            since_next[k] = since_next[k] || (window_shift[d] && window_starts[d+i]);
          end
        end
      end
      opens <= opens_next;
      start_since <= since_next;
      merge_ready <= (remain || bus_own) && row_next == 4'd0 && !(load_next ? next_tile_first : head_tile_first)
                     && (load_next ? next_new_row0 : head_new_row0) && !since_next[LANES-1];
    end
  end

  // An ended segment whose flush is still due closes in the slice that opens
  // the next one, to avoid spending a lane cycle on the flush. merge_ready
  // leaves out a slice with another start in rows 1 to LANES - 1, because the
  // merged slice would end at that start and move every later slice of the
  // beat off the slice rule, which changes how the sums truncate. The flush
  // then goes on its own.
  assign merge = flush_pending && merge_ready;

  // form the slice
  always_comb begin
    seen = merge;
    length = 3'(LANES);
    stopped = 1'b0;
    stop_start = 1'b0;
    for (int k = 1; k < LANES; k++) begin
      if (!stopped) begin
        if (!in_rows[k]) begin
          stopped = 1'b1;
          length = 3'(k);
        end else if (start_at[k]) begin
          if (seen) begin
            stopped = 1'b1;
            stop_start = 1'b1;
            length = 3'(k);
          end else begin
            seen = 1'b1;
          end
        end
      end
    end

    if (stop_start) begin
      last_final = 1'b1;
    end else if (stopped) begin
      last_final = head_end;
    end else if (in_rows[LANES]) begin
      last_final = start_at[LANES];
    end else begin
      last_final = head_end;
    end

    beat_done = (stopped && !stop_start) || (!stopped && !in_rows[LANES]);
  end

  // Mark the rows of B straight from the starts, because the rows are a
  // prefix of the window and the first start after row r opens B.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      in_b[k] = merge || start_since[k];
    end
  end

  assign split = in_b[LANES-1];
  assign first_a = !merge && opens;

  always_comb begin
    if (restart) begin
      local_a = 8'd0;
    end else if (first_a) begin
      local_a = local_count[7:0];
    end else begin
      local_a = local_count[7:0] - 8'd1;
    end
  end

  // wait for the statistics of new segments
  assign needed = {1'b0, first_a} + {1'b0, split};
  assign needs_stats = head_pass != PASS_STATISTICS;
  assign stats_ok = !needs_stats || stats_available >= {2'b0, needed};

  assign issue_merge = merge && stats_ok;
  assign issue_flush = flush_pending && !issue_merge;
  assign issue_slice = head_valid && stats_ok && (!flush_pending || issue_merge);
  assign retire = issue_slice && beat_done;

  assign stats_advance = (issue_slice && needs_stats) ? needed : 2'd0;

  // Keep a copy of the pending flush for each lane, and give each lane the
  // one-hot select of its statistics among the current, first and second
  // entries. The copies spare the shared merge a fanout to every select.
  logic [LANES-1:0] lane_flush;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        lane_flush[k] <= 1'b0;
      end else begin
        lane_flush[k] <= (end_event && !remain && open_next) || (lane_flush[k] && !(issue_flush || issue_merge));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic lane_merge;
      logic lane_in_b;
      logic lane_first;
      lane_merge = lane_flush[k] && merge_ready;
      lane_in_b = lane_merge || start_since[k];
      lane_first = !lane_merge && opens;
      stats_take[k] = {lane_in_b && lane_first, lane_in_b != lane_first, !lane_in_b && !lane_first};
    end
  end

  // Find a cycle early whether the next head beat holds pairs. A beat that
  // is captured now becomes the head when the buffer has nothing before it.
  logic stay_pairs;
  logic advance_pairs;
  logic pairs_next;

  assign stay_pairs = (bus_own && write_index == read_index) ? bus_pass[1] : beat_pass[read_index][1];
  assign advance_pairs = (bus_own && write_index == read_index + 3'd1) ? bus_pass[1] : beat_pass[read_index + 3'd1][1];
  assign pairs_next = retire ? advance_pairs : stay_pairs;

  // Decode the words of the rows from row_next onwards a cycle early. Lane k
  // takes one of the rows k to k + LANES of this window, because the slice
  // now being issued moves the next one on by 0 to LANES rows.
  logic [SPAN-1:0][15:0] window_value_take;
  logic [SPAN-1:0][7:0]  window_grad_take;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPAN; j++) begin
      logic [3:0] index;
      index = rst ? 4'(j) : row_next + 4'(j);
      if (pairs_next && !rst) begin
        window_value_take[j] <= 16'(1) << {index[2:0], 1'b0};
        window_grad_take[j] <= 8'(1) << index[2:0];
      end else begin
        window_value_take[j] <= 16'(1) << index;
        window_grad_take[j] <= 8'd0;
      end
    end
  end

  // pick the window's rows from the head beat
  logic [SPAN-1:0][15:0] window_value;
  logic [SPAN-1:0][15:0] window_grad;

  for (genvar j = 0; j < SPAN; j++) begin : g_window
    logic [15:0] value_word;
    logic [15:0] grad_word;

    always_comb begin
      value_word = '0;
      grad_word = '0;
      for (int w = 0; w < 16; w++) begin
        logic take;
        take = window_value_take[j][w];
        value_word = value_word | (head_words[w] & {16{take}});
      end
      for (int i = 0; i < 8; i++) begin
        logic take;
        take = window_grad_take[j][i];
        grad_word = grad_word | (head_words[2*i+1] & {16{take}});
      end
    end

    assign window_value[j] = value_word;
    assign window_grad[j] = grad_word;
  end

  // Take the first rows of the next head beat from the buffer, or from the
  // bus when that beat is being captured now.
  logic                   next_pairs;
  logic [7:0][15:0]       next_words;
  logic [LANES-1:0][15:0] next_value;
  logic [LANES-1:0][15:0] next_grad;

  assign next_pairs = next_from_bus ? bus_pass[1] : beat_pass[read_index + 3'd1][1];

  for (genvar w = 0; w < 8; w++) begin : g_next
    logic [DEPTH-1:0] next_entry;
    logic [15:0]      word;

    always_ff @(posedge clk) begin
      if (rst) begin
        next_entry <= DEPTH'(2);
      end else if (retire) begin
        next_entry <= {next_entry[DEPTH-2:0], next_entry[DEPTH-1]};
      end
    end

    always_comb begin
      word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        logic take;
        take = next_entry[i];
        word = word | (beat_data[i][16*w +: 16] & {16{take}});
      end
    end

    assign next_words[w] = next_from_bus ? ibus[16*w +: 16] : word;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      next_value[k] = next_pairs ? next_words[2*k] : next_words[k];
      next_grad[k] = next_pairs ? next_words[2*k+1] : 16'd0;
    end
  end

  // Register each lane's row for the next slice, so that the lanes start
  // from flops instead of the row selects. The head beat changes after a
  // retire, and the first beat of an empty buffer arrives from the bus.
  assign next_from_bus = occupancy <= 4'd1;
  assign load_next = retire || occupancy == 4'd0;

  always_comb begin
    for (int d = 0; d <= LANES; d++) begin
      window_shift[d] = !load_next && (issue_slice ? length == 3'(d) : d == 0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [15:0] value_word;
      logic [15:0] grad_word;
      value_word = next_value[k] & {16{load_next}};
      grad_word = next_grad[k] & {16{load_next}};
      for (int d = 0; d <= LANES; d++) begin
        value_word = value_word | (window_value[k+d] & {16{window_shift[d]}});
        grad_word = grad_word | (window_grad[k+d] & {16{window_shift[d]}});
      end
      lane_value[k] <= value_word;
      lane_grad[k] <= grad_word;
    end
  end

  // drive the slice
  always_comb begin
    slice_valid = issue_slice || issue_flush;
    slice_pass = issue_slice ? head_pass : open_pass;
    slice_pass_start = issue_slice && restart;
    slice_local_a = issue_slice ? local_a : local_count[7:0] - 8'd1;
    slice_first_a = issue_slice && first_a;
    slice_final_a = issue_slice ? (split || last_final) : 1'b1;
    slice_has_b = issue_slice && split;
    slice_local_b = local_a + 8'd1;
    slice_final_b = issue_slice && split && last_final;
    for (int k = 0; k < LANES; k++) begin
      logic [3:0] index;
      index = row + 4'(k);
      lane_valid[k] = issue_slice && 3'(k) < length;
      lane_b[k] = in_b[k];
      if (head_pass[1]) begin
        lane_slot[k] = {read_index, index[2:0]};
      end else begin
        lane_slot[k] = {read_index[1:0], index};
      end
    end
  end

  // step through the head beat
  always_comb begin
    read_next = read_index;
    row_next = row;
    if (issue_slice) begin
      if (retire) begin
        read_next = read_index + 3'd1;
        row_next = 4'd0;
      end else begin
        row_next = row + 4'(length);
      end
    end
  end

  // track the open segment
  assign latest_index = write_index - 3'd1;
  assign remain = (occupancy - {3'd0, retire}) != 4'd0;

  always_comb begin
    if (issue_slice) begin
      open_next = !last_final;
    end else if (issue_flush) begin
      open_next = 1'b0;
    end else begin
      open_next = open;
    end
  end

  // count local indices and finish passes
  assign slice_count = (restart ? 11'd0 : local_count) + {10'd0, first_a} + {10'd0, split};
  assign complete_beat = retire && head_close != 2'd0;
  assign complete_pending = close_pending != 2'd0 && (!flush_pending || issue_flush) && !complete_beat;
  assign complete = complete_beat || complete_pending;
  assign complete_pass = complete_beat ? head_pass : finish_pass;
  assign complete_total = complete_beat ? slice_count : local_count;

  // A pass in which this tile had no rows can end while older beats wait, so
  // its close is counted on the latest beat and finished after that beat.
  always_comb begin
    close_added = 2'd0;
    if (complete_beat) begin
      close_added = head_close - 2'd1;
    end
    if (close_event && !remain) begin
      close_added = close_added + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      occupancy <= 4'd0;
      row <= 4'd0;
      beat_end <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        beat_close[i] <= 2'd0;
      end
      start_between <= 1'b0;
      pass_fresh <= 1'b0;
      flush_pending <= 1'b0;
      close_pending <= 2'd0;
      finish_pass <= PASS_STATISTICS;
      open <= 1'b0;
      open_pass <= PASS_STATISTICS;
      local_count <= 11'd0;
      local_total <= 11'd0;
      pass_finished <= 1'b0;
      pass_restart <= 1'b0;
      started_pass <= PASS_GRADIENT;
      capture_valid <= 1'b0;
    end else begin
      occupancy <= occupancy + {3'd0, bus_own} - {3'd0, retire};

      // capture a beat of this tile
      if (bus_own) begin
        write_index <= write_index + 3'd1;
        beat_end[write_index] <= bus_last;
        beat_close[write_index] <= {1'b0, bus_last};
        start_between <= 1'b0;
        pass_fresh <= 1'b0;
      end else if (bus_valid) begin
        start_between <= start_between || bus_has_start;
        pass_fresh <= pass_fresh || bus_first;
      end

      // advance through the head beat
      if (issue_slice) begin
        open_pass <= head_pass;
      end
      read_index <= read_next;
      row <= row_next;
      open <= open_next;

      // mark the end of the open segment
      if (issue_flush || issue_merge) begin
        flush_pending <= 1'b0;
      end
      if (end_event) begin
        if (remain) begin
          beat_end[latest_index] <= 1'b1;
        end else if (open_next) begin
          flush_pending <= 1'b1;
        end
      end
      close_pending <= close_pending + close_added - {1'b0, complete_pending};
      if (close_event && remain) begin
        beat_close[latest_index] <= beat_close[latest_index] + 2'd1;
      end

      // count local indices
      if (issue_slice) begin
        local_count <= slice_count;
      end

      // Clear the count also when one beat opens and closes a pass, because a
      // following pass without rows reports the count as its total. Only a
      // close left over from such a pass spares a restart slice's count.
      if (complete_beat || (complete_pending && !(issue_slice && restart))) begin
        local_count <= 11'd0;
      end

      // report a finished pass
      pass_finished <= complete;
      if (complete) begin
        finish_pass <= complete_pass + 2'd1;
      end else if (statistics_start) begin
        finish_pass <= PASS_STATISTICS;
      end
      pass_restart <= statistics_start;
      if (bus_valid && bus_first) begin
        started_pass <= bus_pass;
      end
      if (complete && complete_pass == PASS_STATISTICS) begin
        local_total <= complete_total;
      end

      capture_valid <= bus_own;
    end
  end

  // report captures to the output buffer
  always_ff @(posedge clk) begin
    capture_index <= write_index;
    capture_rows <= bus_rows;
    capture_pass <= bus_pass;
  end

  // check the buffer
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bus_own && occupancy == 4'(DEPTH) && !retire))
        else $error("block buffer overflow");
    end
  end

endmodule
