// Offset decoder

module smx_offset_decoder
  import smx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             port_header,
  input  logic             port_opens,
  input  logic             port_extends,
  input  logic             port_data_accept,
  input  logic             port_data_drop,
  input  logic             port_data_early,
  input  logic [287:0]     port_data,
  input  logic [7:1]       port_falls,
  input  logic [7:0]       port_top,
  input  logic [7:0][7:0]  port_peak,
  input  logic [7:0]       port_below_last,
  input  logic [7:0]       port_below_peak,
  output logic [31:0]      last_offset,

  output logic             ready_idle,
  output logic             ready_data,
  output logic             ready_header,
  output logic [3:0]       opens_pass,
  output logic             extends_ok,
  output logic             early_idle,
  output logic             early_data,
  output logic             expect_data,
  output logic [1:0]       expect_pass,
  output logic [28:0]      bus_fields,
  output logic             bus_marker,

  output logic [3:0]       desc_valid,
  output logic [3:0][9:0]  desc_segment,
  output logic [3:0]       desc_empty,
  output logic [3:0][1:0]  desc_first_tile,
  output logic [3:0][2:0]  desc_count,
  output logic [3:0]       desc_last,
  output logic [1:0]       desc_pass,
  output logic             early_valid,
  output logic [9:0]       early_segment,
  input  logic [5:0]       merge_desc_space,
  input  logic [5:0]       sender_desc_space,

  input  logic             merge_hold,
  input  logic             sender_hold,
  input  logic             sender_done,
  input  logic [3:0][3:0][10:0] sender_ready_through,

  input  logic             clear,
  output logic             header_overflow,
  output logic             illegal_input,
  output logic [1:0]       current_pass,
  output logic [10:0]      segment_count,
  output logic             busy,
  output logic [15:0]      pass_switch_cycles
);

  localparam int SWITCH_SETTLE = 4;
  localparam int SWITCH_MARGIN = 16;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    SWITCH
  } state_t;

  state_t      state;
  logic [1:0]  window_pass;
  logic        wide_beats;
  logic        previous_valid;
  logic [1:0]  previous_pass;
  logic        last_header_seen;
  logic        compare_last;
  logic        compare_peak;
  logic [7:0]  offset_below;

  // header beat in the port register
  logic [7:0][31:0] header_raw;
  logic [7:0][31:0] header_peak;
  logic [7:0][31:0] header_clean;
  logic [1:0]       header_pass;
  logic [2:0]       header_count;
  logic             header_last;
  logic             header_reserved;
  logic             header_opens;
  logic             header_extends;
  logic             header_overflows;
  logic             write_sure;
  logic             write_freeing;
  logic             header_write;
  logic             header_bad_offset;
  logic             window_start;

  // window end
  logic [31:0] end_offset;
  logic        end_pending;
  logic        end_settle;
  logic        end_known;
  logic        end_zero;
  logic [28:0] end_beat;
  logic [4:0]  end_rows;

  // header FIFO
  logic [3:0]            entry_valid;
  logic [3:0][7:0][31:0] entry_offsets;
  logic [3:0][2:0]       entry_count;
  logic [3:0]            entry_last;
  logic                  fifo_full;
  logic                  fifo_empty;
  logic                  fifo_freeing;
  logic [1:0]            fifo_write_slot;
  logic [3:0]            fifo_write_select;
  logic [3:0]            entry_described;
  logic [2:0]            fifo_used;
  logic [3:0]            entry_unfolded;
  logic [3:0]            entry_undescribed;
  logic [2:0]            outstanding;
  logic [2:0]            outstanding_idle;
  logic [2:0]            outstanding_data;
  logic [2:0]            fifo_after;
  logic                  fifo_idle_ok;
  logic                  fifo_data_ok;
  logic                  fifo_header_ok;
  logic [31:0]           header_top;
  logic [3:0]            tracked_valid;
  logic [3:0]            tracked_held;
  logic [3:0]            tracked_edge;
  logic [3:0][28:0]      tracked_top;
  logic [3:0][2:0]       top_holds;
  logic [1:0]            tracked_free;
  logic [4:0][28:0]      head_ahead;
  logic [3:0][3:0]       top_above;
  logic [3:0]            reach_above;
  logic                  fold_finished;
  logic [1:0]            fold_finished_slot;
  logic                  describe_finished;
  logic [1:0]            describe_finished_slot;
  logic [3:0]            describe_valid;
  logic [3:0][7:0][31:0] describe_offsets;
  logic [3:0][2:0]       describe_count;
  logic [3:0]            describe_last;

  // beat queue
  logic [28:0]      head_beat;
  logic [3:0]       beat_valid;
  logic [3:0][15:0] beat_starts;
  logic [3:0][4:0]  beat_rows;
  logic [3:0]       beat_first;
  logic [3:0]       beat_last;
  logic [3:0][1:0]  beat_tile;
  logic [3:0][10:0] beat_local;
  logic [3:0]       beat_final;
  logic [4:0]       beat_supplied;
  logic             join_valid;
  logic [1:0]       join_position;
  logic [1:0]       join_tile;
  logic [10:0]      join_local;
  logic [2:0][10:0] join_group_local;
  logic [10:0]      join_last;
  logic [3:0][5:0]  join_opens;
  logic [3:0]       join_missing;
  logic [15:0]      join_starts;
  logic [4:0]       join_rows;
  logic [3:0]       join_close;
  logic [3:0]       supplied;
  logic [3:0]       unchecked;
  logic [3:0][6:0]  waiting_rows;
  logic [4:0][4:0]  beat_wait;
  logic [3:0][4:0]  wait_queue;
  logic             header_due_idle;
  logic             header_due_data;
  logic [3:0]       beat_open;
  logic [3:0]       settled;
  logic [3:0]       final_known;
  logic [28:0]      reach_top;
  logic             reach_partial;
  logic             reach_valid;
  logic             rewinding;
  logic             switch_now;
  logic             marker_due;
  logic             marker_sent;
  logic             builder_done;
  logic             header_late;

  // descriptors
  logic        describe_done;
  logic        too_many;

  // lane backlog
  logic            backlog_idle_ok;
  logic            backlog_data_ok;

  // in_ready terms
  logic        hold_common;
  logic        first_wait;
  logic        first_pending;
  logic [2:0]  switch_settle;
  logic [4:0]  switch_margin;
  logic        switch_done_seen;

  // status
  logic        data_reserved;
  logic        overflow_event;
  logic        illegal_event;

  assign wide_beats = !window_pass[1];

  // count the bits of a mask as a tree of adders
  function automatic logic [4:0] count_ones(input logic [15:0] mask);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, mask[2 * i]} + {1'b0, mask[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // unpack the header beat
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      header_raw[i] = port_data[32 * i +: 32];
    end
  end

  assign header_pass     = port_data[IN_PASS_LSB +: 2];
  assign header_last     = port_data[IN_LAST];
  assign header_count    = port_data[IN_COUNT_LSB +: 3];
  assign header_reserved = |port_data[287:263];

  // Accept headers of the open window or the next pass. The input stage
  // registers the kind of a header beat with the beat, from the terms
  // below in the cycle before. The state, the window's pass and the
  // previous pass change only at edges after which no header beat can
  // follow at once (a window's opening header and the pass switch hold
  // in_ready low), and the last header's own flag is included.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      opens_pass[p] = (state == IDLE) &&
                      (2'(p) == PASS_STATISTICS || (previous_valid && 2'(p) == previous_pass + 2'd1));
    end
  end

  assign extends_ok     = (state == OPEN) && !last_header_seen && !(header_write && header_last);
  assign header_opens   = port_opens;
  assign header_extends = port_extends;

  // A header beat stays outstanding while its last offset lies beyond the
  // row just past the next data beat. The decoder often folds and frees it
  // earlier, so the limit of four is counted on the header tops, not on the
  // FIFO.
  always_comb begin
    outstanding = '0;
    for (int s = 0; s < 4; s++) begin
      outstanding = outstanding + {2'b00, tracked_held[s]};
    end
  end

  // A header beat is late when its first offset lies in a data beat that
  // has already been accepted.
  assign header_late = header_extends &&
                       (header_pass[1] ? header_raw[0][31:3] : {1'b0, header_raw[0][31:4]}) < head_beat;

  // Split the write decision into terms from flops and the FIFO's freeing,
  // from which the beat builder forms its own copy of the write, because
  // the write has more loads than one driver takes in time.
  assign write_sure       = header_opens | (header_extends & (outstanding != 3'd4) & !fifo_full);
  assign write_freeing    = header_extends & (outstanding != 3'd4) & fifo_full;
  assign header_overflows = header_extends & ((outstanding == 3'd4) | (fifo_full & !fifo_freeing));
  assign header_write     = write_sure | (write_freeing & fifo_freeing);
  assign window_start     = port_header & header_opens;

  // Keep the head beat and the four beats after it in registers, so that
  // the compares with the header tops start at flops.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (rst || window_start) begin
        head_ahead[k] <= 29'(k);
      end else if (port_data_accept) begin
        head_ahead[k] <= head_ahead[k] + 29'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        top_above[s][k] = tracked_top[s] > head_ahead[k];
      end
      reach_above[k] = reach_top > head_ahead[k + 1] || (reach_partial && reach_top == head_ahead[k + 1]);
    end
  end

  // A top on the first row of the beat after the one compared ends a
  // segment in that beat and holds the header no longer. A window end on a
  // beat boundary followed by 32 or more empty segments needs this, since
  // the sender may then send five header beats ahead of the last data beat.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 3; k++) begin
        top_holds[s][k] = top_above[s][k] && (!tracked_edge[s] || top_above[s][k + 1]);
      end
    end
  end

  // Track the tops of the headers written. A new header counts as
  // outstanding for its first cycle. It can be wrong only while no other
  // header is outstanding, because the offsets never decrease, so the count
  // never reaches four by mistake. A tracked top that no longer holds its
  // header may be replaced, because a newer top is never lower, which keeps
  // the compares of the beats that the tops reach (tracked_valid) as they
  // were.
  always_comb begin
    header_top = '0;
    for (int i = 0; i < 8; i++) begin
      header_top = header_top | ({32{port_top[i]}} & header_clean[i]);
    end
    tracked_free = '0;
    for (int s = 3; s >= 0; s--) begin
      if (window_start || !tracked_held[s]) begin
        tracked_free = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracked_valid <= '0;
      tracked_held  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (window_start || !(port_data_accept ? top_above[s][1] : top_above[s][0])) begin
          tracked_valid[s] <= 1'b0;
        end
        if (window_start || !(port_data_accept ? top_holds[s][1] : top_holds[s][0])) begin
          tracked_held[s] <= 1'b0;
        end
      end
      if (header_write) begin
        tracked_valid[tracked_free] <= 1'b1;
        tracked_held[tracked_free]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      tracked_top[tracked_free]  <= header_pass[1] ? header_top[31:3] : {1'b0, header_top[31:4]};
      tracked_edge[tracked_free] <= header_pass[1] ? header_top[2:0] == 3'd0 : header_top[3:0] == 4'd0;
    end
  end

  // Keep the beat of the last row that the offsets received so far reach.
  // A beat before it cannot be the last of the window. The top offset is
  // kept as its beat and whether it lies inside that beat, which spares the
  // decrement. The last row's beat then lies beyond beat b when the top's
  // beat lies beyond b + 1, or is b + 1 with the top inside it.
  always_ff @(posedge clk) begin
    if (rst) begin
      reach_valid <= 1'b0;
    end else if (header_write) begin
      reach_valid <= header_top != 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      reach_top     <= header_pass[1] ? header_top[31:3] : {1'b0, header_top[31:4]};
      reach_partial <= header_pass[1] ? header_top[2:0] != 3'd0 : header_top[3:0] != 4'd0;
    end
  end

  // The offset before a header beat, as used, is the last offset after the
  // edge that takes the beat, or 0 in a window's opening beat. The input
  // stage compares the beat's offsets with the last offset as it stands at
  // that edge and with the highest offset of the beat in the port register.
  // Register which compares apply: both after a header beat written at that
  // edge, the second alone after an opening beat, the first otherwise.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_last <= 1'b1;
      compare_peak <= 1'b0;
    end else begin
      compare_last <= !(header_write && header_opens);
      compare_peak <= header_write;
    end
  end

  assign offset_below = {8{!header_opens}} &
                        (({8{compare_last}} & port_below_last) | ({8{compare_peak}} & port_below_peak));

  // Replace each offset by the highest offset up to it, or by the last
  // offset where all of them lie below it, so that the offsets as used
  // never fall and the tiles and the merge still see the same segments.
  always_comb begin
    logic [7:0][31:0] offset;
    offset    = header_raw;
    offset[0] = header_opens ? 32'd0 : header_raw[0];
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 32; b++) begin
        logic [7:0] bits;
        for (int j = 0; j < 8; j++) begin
          bits[j] = offset[j][b];
        end
        header_peak[i][b] = |(port_peak[i] & bits);
      end
      header_clean[i] = offset_below[i] ? last_offset : header_peak[i];
    end
    header_bad_offset = (header_opens ? header_raw[0] != 32'd0 : offset_below[0]) | (|port_falls);
  end

  smx_header_fifo u_header_fifo (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .write             (header_write),
    .write_offsets     (header_clean),
    .write_count       (header_count),
    .write_last        (header_last),
    .entry_valid       (entry_valid),
    .entry_offsets     (entry_offsets),
    .entry_count       (entry_count),
    .entry_last        (entry_last),
    .full              (fifo_full),
    .used              (fifo_used),
    .write_slot        (fifo_write_slot),
    .write_select      (fifo_write_select),
    .entry_described   (entry_described),
    .empty             (fifo_empty),
    .freeing           (fifo_freeing),
    .unfolded          (entry_unfolded),
    .undescribed       (entry_undescribed),
    .fold_finished     (fold_finished),
    .fold_slot         (fold_finished_slot),
    .describe_finished (describe_finished),
    .describe_slot     (describe_finished_slot)
  );

  // track the window and its end
  always_ff @(posedge clk) begin
    if (rst) begin
      window_pass      <= PASS_STATISTICS;
      last_header_seen <= 1'b0;
      end_pending      <= 1'b0;
      end_settle       <= 1'b0;
      end_known        <= 1'b0;
    end else begin
      if (window_start) begin
        window_pass      <= header_pass;
        last_header_seen <= 1'b0;
        end_known        <= 1'b0;
      end
      end_pending <= 1'b0;
      end_settle  <= end_pending;
      if (header_write && header_last) begin
        last_header_seen <= 1'b1;
        end_pending      <= 1'b1;
      end
      if (end_pending) begin
        end_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      last_offset <= header_top;
    end
    if (header_write && header_last) begin
      end_offset <= header_top;
    end
    if (end_pending) begin
      logic [31:0] final_row;
      final_row = end_offset - 32'd1;
      end_zero <= end_offset == 32'd0;
      if (wide_beats) begin
        end_beat <= {1'b0, final_row[31:4]};
        end_rows <= {1'b0, final_row[3:0]} + 5'd1;
      end else begin
        end_beat <= final_row[31:3];
        end_rows <= {2'b00, final_row[2:0]} + 5'd1;
      end
    end
  end

  smx_beat_builder u_beat_builder (
    .clk                 (clk),
    .rst                 (rst),
    .window_start        (window_start),
    .wide_beats          (wide_beats),
    .entry_valid         (entry_unfolded),
    .entry_offsets       (entry_offsets),
    .entry_count         (entry_count),
    .entry_last          (entry_last),
    .entry_finished      (fold_finished),
    .entry_finished_slot (fold_finished_slot),
    .end_known           (end_known),
    .end_pending         (end_pending),
    .end_zero            (end_zero),
    .end_beat            (end_beat),
    .end_rows            (end_rows),
    .header_pending      (port_header),
    .rewind_sure         (write_sure),
    .rewind_freeing      (write_freeing),
    .freeing             (fifo_freeing),
    .header_slot         (fifo_write_slot),
    .header_offsets      (header_clean),
    .rewinding           (rewinding),
    .end_settle          (end_settle),
    .pop                 (port_data_accept),
    .head_beat           (head_beat),
    .beat_valid          (beat_valid),
    .beat_starts         (beat_starts),
    .beat_rows           (beat_rows),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_tile           (beat_tile),
    .beat_local          (beat_local),
    .beat_open           (beat_open),
    .join_valid          (join_valid),
    .join_position       (join_position),
    .join_tile           (join_tile),
    .join_local          (join_local),
    .join_group_local    (join_group_local),
    .join_last           (join_last),
    .join_opens          (join_opens),
    .join_starts         (join_starts),
    .join_rows           (join_rows),
    .join_close          (join_close),
    .done                (builder_done)
  );

  // Let the emitter read a header beat from the port register while it is
  // written into the FIFO, a cycle before the FIFO shows it, because that
  // cycle counts in the lead of the refills that the header's segments need.
  // The header that opens a window is read from the FIFO, since the window's
  // counts restart at that edge. The words of the FIFO's tail are replaced
  // whenever the emitter does not need them, which keeps the write decision
  // off the 256 selects, and only the valid bit waits for the write. The
  // tail holds an entry only while the FIFO is full, so the registered full
  // flag and the tail's one-hot select form each entry's choice in one gate.
  // The valid bit takes the write's terms for its own entry, where a full
  // FIFO frees the tail once the beat builder has folded it, instead of the
  // write itself, whose loads would delay it.
  always_comb begin
    describe_valid   = entry_undescribed;
    describe_offsets = entry_offsets;
    describe_count   = entry_count;
    describe_last    = entry_last;
    for (int s = 0; s < 4; s++) begin
      if (port_header && fifo_write_select[s] && (!fifo_full || entry_described[s])) begin
        describe_offsets[s] = header_clean;
        describe_count[s]   = header_count;
        describe_last[s]    = header_last;
      end
      if (fifo_write_select[s] && header_extends && tracked_held != 4'b1111 && (!fifo_full || !entry_unfolded[s])) begin
        describe_valid[s] = 1'b1;
      end
    end
  end

  smx_descriptor_emitter u_descriptor_emitter (
    .clk                 (clk),
    .rst                 (rst),
    .window_start        (window_start),
    .window_pass         (window_pass),
    .entry_valid         (describe_valid),
    .entry_offsets       (describe_offsets),
    .entry_count         (describe_count),
    .entry_last          (describe_last),
    .entry_finished      (describe_finished),
    .entry_finished_slot (describe_finished_slot),
    .merge_desc_space    (merge_desc_space),
    .sender_desc_space   (sender_desc_space),
    .desc_valid          (desc_valid),
    .desc_segment        (desc_segment),
    .desc_empty          (desc_empty),
    .desc_first_tile     (desc_first_tile),
    .desc_count          (desc_count),
    .desc_last           (desc_last),
    .desc_pass           (desc_pass),
    .done                (describe_done),
    .segment_count       (segment_count),
    .too_many            (too_many)
  );

  // Name the first segment that the emitter may describe in this cycle, so
  // that the sender can read its refills before the descriptors arrive.
  assign early_valid   = port_header | (|entry_undescribed);
  assign early_segment = segment_count[9:0];

  assign beat_final = beat_last;

  // Keep for each tile a lower bound of the rows that wait for the lanes,
  // counted at the edge that accepts the next beat. The lanes take at most
  // five rows an edge, so the count falls by five a cycle.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [6:0] left;
      left = waiting_rows[t] > 7'd5 ? waiting_rows[t] - 7'd5 : 7'd0;
      if (rst || window_start) begin
        waiting_rows[t] <= '0;
      end else if (port_data_accept && bus_fields[25 + t]) begin
        waiting_rows[t] <= left + 7'(bus_fields[20:16]);
      end else begin
        waiting_rows[t] <= left;
      end
    end
  end

  // The joining beat's count is formed for every place that it can take,
  // and its place, which follows the accept, picks one at the end.
  function automatic logic [4:0] rows_waiting(input logic [1:0] tile, input int position,
                                              input logic [3:0][6:0] waiting, input logic [3:0] valid,
                                              input logic [3:0][1:0] tiles, input logic [3:0][4:0] rows);
    logic [7:0] ahead;
    ahead = 8'(waiting[tile]);
    for (int m = 0; m < 4; m++) begin
      if (m < position && valid[m] && tiles[m] == tile) begin
        ahead = ahead + 8'(rows[m]);
      end
    end
    return ahead > 8'd44 ? 5'd19 : ahead > 8'd25 ? 5'(ahead - 8'd25) : 5'd0;
  endfunction

  // Count for each queued beat, and for the beat that joins the queue now,
  // the rows that wait for its tile's lanes ahead of it: the tile's waiting
  // rows and the rows of its beats ahead in the queue. The count is kept in
  // a register with the queue and used by the refill check a cycle later,
  // which decides the edge three cycles after that. The lanes take at most
  // 25 rows in the five edges up to the beat's capture, so the register
  // holds the count less 25 rows, and no more than 19. A position without a
  // beat holds no count, because the beat built there later may belong to
  // another tile.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      if (i == 4) begin
        logic [3:0][4:0] placed;
        for (int p = 0; p < 4; p++) begin
          placed[p] = rows_waiting(join_tile, p, waiting_rows, beat_valid, beat_tile, beat_rows);
        end
        beat_wait[i] = placed[join_position];
      end else begin
        beat_wait[i] = rows_waiting(beat_tile[i], i, waiting_rows, beat_valid, beat_tile, beat_rows);
      end
      if (!((i == 4) ? join_valid : beat_valid[i % 4])) begin
        beat_wait[i] = 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_queue <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (port_data_accept) begin
          wait_queue[i] <= (i < 3) ? beat_wait[i + 1] : 5'd0;
        end else begin
          wait_queue[i] <= beat_wait[i];
        end
      end
      if (join_valid) begin
        wait_queue[join_position] <= beat_wait[4];
      end
    end
  end

  // The joining beat's index of each group of rows is the tile's last
  // index plus the indices that the beat opens there, 11 bits wide. Compare
  // the opened count with the bounds that the last index gives, which are
  // formed while the beat builder counts. A sum that wraps past 2,047 is a
  // small index and needs no refill.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [10:0]        ready;
      logic signed [12:0] last;
      logic signed [12:0] opened;
      ready  = sender_ready_through[k][join_tile];
      last   = $signed({2'b00, join_last});
      opened = $signed({7'd0, join_opens[k]});
      join_missing[k] = opened < 13'sd2048 - last && opened >= 13'sd256 - last &&
                        opened > $signed({{2{ready[10]}}, ready}) - last;
    end
  end

  // Check that the refills of each queued beat, and of the beat that joins
  // the queue now, have been sent. The cache holds every local index below
  // 256, so only indices from 256 on are checked. A segment that starts at
  // row r of a beat is first needed by the slice that enters S1
  // (w + r) / 5 cycles after the beat's first possible slice, where w rows
  // of earlier beats still wait for the lanes. The beat's highest index
  // that starts in each group of five rows is therefore checked against the
  // report with that many cycles less lead, up to the last report. A lower
  // refill in the beat was needed by an earlier beat. The joining beat has
  // no count of its own yet and takes none.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic [10:0] highest;
      logic [1:0]  tile;
      logic [15:0] starts;
      logic [4:0]  wait_rows;
      highest   = (i == 4) ? join_local : beat_local[i % 4];
      tile      = (i == 4) ? join_tile : beat_tile[i % 4];
      starts    = (i == 4) ? join_starts : beat_starts[i % 4];
      wait_rows = (i == 4) ? 5'd0 : wait_queue[i % 4];
      beat_supplied[i] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        logic [4:0]         later;
        logic [10:0]        index;
        logic [10:0]        ready;
        logic [15:0]        late_starts;
        logic signed [12:0] below_top;
        logic signed [12:0] above_ready;
        logic               missing;
        for (int r = 0; r < 16; r++) begin
          late_starts[r] = starts[r] && k < 3 && 6'(r) + 6'(wait_rows) >= 6'(5 * k + 5);
        end
        later = count_ones(late_starts);
        ready = sender_ready_through[k][tile];
        // A queued beat's index (highest less later, 11 bits) is compared
        // by comparing later with the highest index less 256 and less the
        // report, which are formed while the starts are counted. An index
        // that wraps below zero is always a missing refill, as before.
        below_top   = $signed({2'b00, highest}) - 13'sd256;
        above_ready = $signed({2'b00, highest}) - $signed({{2{ready[10]}}, ready});
        missing     = highest < 11'(later) ||
                      (below_top >= $signed({8'd0, later}) && above_ready > $signed({8'd0, later}));
        if (i == 4) begin
          missing = join_missing[k];
        end
        if (window_pass != PASS_STATISTICS && missing && (k == 3 || 6'(wait_rows) <= 6'(5 * k + 4))) begin
          beat_supplied[i] = 1'b0;
        end
      end
    end
  end

  // Register the refill checks for the queue as it stands after this edge,
  // to keep the compares off the in_ready path.
  always_ff @(posedge clk) begin
    if (rst) begin
      supplied <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (port_data_accept) begin
          supplied[i] <= (i < 3) && beat_valid[(i + 1) % 4] && beat_supplied[(i + 1) % 4];
        end else begin
          supplied[i] <= beat_valid[i] && beat_supplied[i];
        end
      end
      if (join_valid) begin
        supplied[join_position] <= beat_supplied[4];
      end
    end
  end

  // A beat that cannot need a refill passes without the registered check.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      unchecked[i] = (window_pass == PASS_STATISTICS) || beat_local[i][10:8] == 3'd0;
    end
  end

  // A pass without rows has no data beat, so the decoder marks it with one
  // beat for no tile, first and last of its pass. Every tile then sees each
  // pass begin and end, as in a pass in which it has no rows.
  assign marker_due = state == OPEN && end_known && end_zero && builder_done && !marker_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_sent <= 1'b0;
      bus_marker  <= 1'b0;
    end else begin
      if (window_start) begin
        marker_sent <= 1'b0;
      end else if (marker_due) begin
        marker_sent <= 1'b1;
      end
      bus_marker <= marker_due;
    end
  end

  // load the fields of the beat accepted at this edge
  always_ff @(posedge clk) begin
    logic [1:0] position;
    position = {1'b0, port_data_accept};
    bus_fields[15:0]  <= beat_starts[position];
    bus_fields[20:16] <= beat_rows[position];
    bus_fields[22:21] <= window_pass;
    bus_fields[23]    <= beat_first[position];
    bus_fields[24]    <= beat_final[position];
    bus_fields[28:25] <= 4'b0001 << beat_tile[position];
    if (marker_due) begin
      bus_fields[20:0]  <= '0;
      bus_fields[24:23] <= 2'b11;
      bus_fields[28:25] <= 4'b0000;
    end
  end

  // model each tile's lanes
  smx_lane_backlog u_lane_backlog (
    .clk           (clk),
    .rst           (rst),
    .pass          (window_pass),
    .accept        (port_data_accept),
    .accepted      (bus_fields),
    .beat_valid    (beat_valid),
    .beat_starts   (beat_starts),
    .beat_rows     (beat_rows),
    .beat_first    (beat_first),
    .beat_last     (beat_final),
    .beat_tile     (beat_tile),
    .join_valid    (join_valid),
    .join_position (join_position),
    .join_starts   (join_starts),
    .join_rows     (join_rows),
    .join_close    (join_close),
    .idle_ok       (backlog_idle_ok),
    .data_ok       (backlog_data_ok)
  );

  // Once no header beat received reaches past the next data beat, the
  // header rules make the next beat a header beat, so let it in even while
  // the next data beat's refills are not all sent. A data beat that comes
  // instead breaks the rules and is flagged. A header beat in the port
  // register may reach further, so it allows no exception yet. The compares
  // take the head beat from its register and pick the outcome by the beat in
  // the port register afterwards, to stay short on this path.
  always_comb begin
    logic [2:0] beyond;
    beyond = '0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 3; k++) begin
        beyond[k] = beyond[k] | (tracked_valid[s] && top_above[s][k]);
      end
    end
    header_due_idle = !last_header_seen && !port_header && !(port_data_accept ? beyond[1] : beyond[0]);
    header_due_data = !last_header_seen && !port_header && !(port_data_accept ? beyond[2] : beyond[1]);
  end

  // A queued beat carries its final last flag once the offsets reach past
  // it or the window end has settled in the queue. Before the last header
  // beat the rules keep every data beat from being the last one, but the
  // header beat taken at the next edge may be the last.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      final_known[i] = (reach_valid && reach_above[i]) || (end_known && !end_settle);
      settled[i]     = final_known[i] || !(last_header_seen || (header_write && header_last));
    end
  end

  // Count the header beats that stay outstanding after the next edge, with
  // and without a data beat at that edge. A header beat written now is
  // outstanding as soon as another one is.
  always_comb begin
    logic [2:0] live_idle;
    logic [2:0] live_data;
    live_idle = '0;
    live_data = '0;
    for (int s = 0; s < 4; s++) begin
      live_idle = live_idle + 3'(tracked_held[s] && (port_data_accept ? top_holds[s][1] : top_holds[s][0]));
      live_data = live_data + 3'(tracked_held[s] && (port_data_accept ? top_holds[s][2] : top_holds[s][1]));
    end
    outstanding_idle = live_idle + 3'(header_write && live_idle != '0);
    outstanding_data = live_data + 3'(header_write && live_data != '0);
  end

  // A header beat that finds the FIFO full while fewer than four are
  // outstanding would be dropped although the sender kept the rule, so hold
  // the edge that could bring it. After a header beat at the next edge, a
  // further header is only safe while the FIFO keeps a free entry or the
  // new header makes four outstanding, which makes the further one an
  // overflow anyway.
  assign fifo_after     = fifo_used + 3'(header_write) - 3'(fifo_freeing);
  assign fifo_idle_ok   = fifo_after != 3'd4 || outstanding_idle == 3'd4;
  assign fifo_data_ok   = fifo_after != 3'd4 || outstanding_data == 3'd4;
  assign fifo_header_ok = fifo_after <= 3'd2 || outstanding_idle >= 3'd3;

  // A rewind drops queued beats at the next edge, and a window's first
  // beats are not built yet after its opening header.
  assign hold_common = merge_hold | sender_hold | rewinding | window_start | (state == SWITCH);

  // Take a window's first data beat only once the two beats after it are
  // built too, as far as the offsets received reach into them, and never at
  // the edge right after a header beat. The decoder is still folding the
  // first header beats then, and the rebuild of the open beats after the
  // last of them would otherwise hold the data inside the pass. Waiting
  // cannot lock up, because it waits only for a beat that the offsets
  // received already reach.
  always_comb begin
    logic reach_second;
    logic reach_third;
    reach_second = last_header_seen;
    reach_third  = last_header_seen;
    for (int s = 0; s < 4; s++) begin
      reach_second = reach_second | (tracked_valid[s] && tracked_top[s] != '0);
      reach_third  = reach_third | (tracked_valid[s] && tracked_top[s] > 29'd1);
    end
    first_pending = head_beat == '0 && !port_data_accept;
    first_wait    = first_pending && !beat_final[0] &&
                    ((!beat_valid[1] && reach_second) ||
                     (beat_valid[1] && !beat_final[1] && !beat_valid[2] && reach_third));
  end

  // Answer for the edge after next, by what the next edge takes. After a
  // header beat only a closed beat whose last flag is final can follow at
  // once, because the header is read only after that edge.
  always_comb begin
    logic [1:0] next;
    logic [1:0] after;
    logic       checked_next;
    logic       checked_after;
    next  = {1'b0, port_data_accept};
    after = next + 2'd1;
    checked_next  = supplied[next] | unchecked[next];
    checked_after = supplied[after] | unchecked[after];
    if (state == OPEN) begin
      ready_idle   = !hold_common & fifo_idle_ok & beat_valid[next] & settled[next] &
                     (checked_next | header_due_idle) & backlog_idle_ok & !first_wait;
      ready_data   = !hold_common & fifo_data_ok & !beat_final[next] & beat_valid[after] & settled[after] &
                     (checked_after | header_due_data) & backlog_data_ok;
      ready_header = !hold_common & fifo_header_ok & beat_valid[next] & !beat_open[next] & final_known[next] &
                     checked_next & backlog_idle_ok & !first_pending;
      early_idle   = !checked_next;
      early_data   = !checked_after;
    end else begin
      ready_idle   = !hold_common & fifo_idle_ok;
      ready_data   = !hold_common & fifo_data_ok;
      ready_header = 1'b0;
      early_idle   = 1'b0;
      early_data   = 1'b0;
    end
  end

  assign expect_data = state == OPEN;
  assign expect_pass = window_pass;

  // pass state machine
  assign switch_now = builder_done & describe_done & !beat_valid[0] & fifo_empty &
                      !(end_zero & !marker_sent) & !bus_marker &
                      (desc_valid == '0) & !port_data_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      previous_valid     <= 1'b0;
      previous_pass      <= PASS_STATISTICS;
      switch_settle      <= '0;
      switch_margin      <= '0;
      switch_done_seen   <= 1'b0;
      pass_switch_cycles <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (window_start) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (switch_now) begin
            state              <= SWITCH;
            previous_valid     <= 1'b1;
            previous_pass      <= window_pass;
            switch_settle      <= 3'(SWITCH_SETTLE);
            switch_margin      <= 5'(SWITCH_MARGIN);
            switch_done_seen   <= 1'b0;
            pass_switch_cycles <= '0;
          end
        end
        default: begin
          if (pass_switch_cycles != 16'hFFFF) begin
            pass_switch_cycles <= pass_switch_cycles + 16'd1;
          end
          // give the sender time to see the last descriptor
          if (switch_settle != '0) begin
            switch_settle <= switch_settle - 3'd1;
          end else if (!switch_done_seen) begin
            switch_done_seen <= sender_done;
          end else if (switch_margin != '0) begin
            switch_margin <= switch_margin - 5'd1;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // sticky error flags
  assign data_reserved = (port_data_accept | port_data_drop) & (|port_data[287:259]);

  // Register the error events first, because the offset checks end late
  // in the cycle. A flag then sets a cycle after its event.
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_event <= 1'b0;
      illegal_event  <= 1'b0;
    end else begin
      overflow_event <= header_overflows;
      illegal_event  <= (port_header && !header_opens && !header_extends) ||
                        (port_header && header_reserved) ||
                        (header_write && header_bad_offset) ||
                        (header_write && header_late) ||
                        port_data_drop || port_data_early || data_reserved || too_many;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_overflow <= 1'b0;
      illegal_input   <= 1'b0;
    end else begin
      if (clear) begin
        header_overflow <= 1'b0;
        illegal_input   <= 1'b0;
      end
      if (overflow_event) begin
        header_overflow <= 1'b1;
      end
      if (illegal_event) begin
        illegal_input <= 1'b1;
      end
    end
  end

  assign current_pass = window_pass;
  assign busy         = (state != IDLE) | !fifo_empty;

`ifndef SYNTHESIS
  // beat of the last row reached, as a check of the compares above
  logic [28:0] reach_beat;

  always_ff @(posedge clk) begin
    if (header_write) begin
      logic [31:0] reach_row;
      reach_row  = header_top - 32'd1;
      reach_beat <= header_pass[1] ? reach_row[31:3] : {1'b0, reach_row[31:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reach_valid) begin
      for (int k = 0; k < 4; k++) begin
        assert (reach_above[k] == (reach_beat > head_ahead[k]))
          else $error("offset decoder: reach compare %0d is %0d for the last row's beat %0d", k, reach_above[k],
                      reach_beat);
      end
    end
  end

  // Check the copies of the head beat, the kind of a header beat
  // registered in the input stage and the joining beat's indices by groups
  // of rows.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (join_valid) begin
        for (int k = 0; k < 4; k++) begin
          logic [10:0] index;
          logic [10:0] ready;
          index = (k < 3) ? join_group_local[k] : join_local;
          ready = sender_ready_through[k][join_tile];
          assert (join_missing[k] == (index >= 11'd256 && $signed({1'b0, index}) > $signed({ready[10], ready})))
            else $error("offset decoder: joining beat's refill check %0d is %0d for index %0d", k, join_missing[k],
                        index);
        end
        for (int k = 0; k < 3; k++) begin
          logic [15:0] late_starts;
          for (int r = 0; r < 16; r++) begin
            late_starts[r] = join_starts[r] && r >= 5 * k + 5;
          end
          assert (join_group_local[k] == join_local - 11'(count_ones(late_starts)))
            else $error("offset decoder: joining beat's index of rows 0 to %0d is %0d instead of %0d", 5 * k + 4,
                        join_group_local[k], join_local - 11'(count_ones(late_starts)));
        end
      end
      assert (describe_valid == (entry_undescribed | ((header_write && !window_start) ? 4'(1 << fifo_write_slot) : 4'b0000)))
        else $error("offset decoder: emitter's view of the FIFO's valid entries %b is wrong", describe_valid);
      assert (!port_header || port_top == 8'(1) << header_count)
        else $error("offset decoder: one-hot count %b of a header beat is wrong", port_top);
      assert (!header_write || !entry_undescribed[fifo_write_slot])
        else $error("offset decoder: header written over an entry that the emitter still reads");
      if (port_header) begin
        logic [31:0] highest;
        highest = header_opens ? 32'd0 : last_offset;
        for (int i = 0; i <= int'(header_count); i++) begin
          if (!(i == 0 && header_opens) && header_raw[i] > highest) begin
            highest = header_raw[i];
          end
          assert (header_clean[i] == highest)
            else $error("offset decoder: offset %0d used as %0d instead of %0d", i, header_clean[i], highest);
        end
      end
      assert (port_opens == (port_header && state == IDLE &&
                             (header_pass == PASS_STATISTICS ||
                              (previous_valid && header_pass == previous_pass + 2'd1))))
        else $error("offset decoder: registered opening flag %0d is wrong", port_opens);
      assert (port_extends == (port_header && state == OPEN && header_pass == window_pass && !last_header_seen))
        else $error("offset decoder: registered extending flag %0d is wrong", port_extends);
      for (int k = 0; k < 5; k++) begin
        assert (head_ahead[k] == head_beat + 29'(k))
          else $error("offset decoder: head beat copy %0d is %0d instead of %0d", k, head_ahead[k],
                      head_beat + 29'(k));
      end
    end
  end
`endif

endmodule
