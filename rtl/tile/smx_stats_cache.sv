// Statistics cache

module smx_stats_cache #(
  parameter int REFILL_DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               first_valid,
  input  logic               first_kind,
  input  logic [31:0]        first_value,
  input  logic               second_valid,
  input  logic               second_kind,
  input  logic [31:0]        second_value,
  input  logic               pass_end,

  input  logic               pass_finished,
  input  logic [10:0]        local_total,
  input  logic               pass_restart,

  input  logic [2:0]         advance,
  output logic [2:0]         available,
  output logic [5:0][60:0]   entry
);

  import smx_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_ROWS = QUEUE_DEPTH / 2;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int VISIBLE = 5;
  localparam int REFILL_ROWS = REFILL_DEPTH / 2;
  localparam int REFILL_BITS = $clog2(REFILL_DEPTH);
  localparam int ENTRY_WIDTH = 61;
  localparam int LSE_LSB = ENTRY_WIDTH - 27;

  // arrivals
  logic [1:0]                    arrival_pass;
  logic [1:0][10:0]              arrival_count;
  logic [1:0]                    half_valid;
  logic [1:0][31:0]              half_value;
  logic [1:0][7:0]               half_word;
  logic [1:0][10:0]              arrival_count_next;
  logic [1:0]                    half_valid_next;
  logic [1:0][31:0]              half_value_next;
  logic [1:0][7:0]               half_word_next;
  logic [1:0][1:0]               word_push;
  logic [1:0][1:0][7:0]          word_push_address;
  logic [1:0][1:0][63:0]         word_push_data;
  logic [1:0][1:0]               refill_push;
  logic [1:0][1:0][31:0]         refill_push_value;

  // pair writes
  logic [1:0][1:0]               write_valid;
  logic [1:0][1:0][7:0]          write_address;
  logic [1:0][1:0][63:0]         write_data;
  logic                          write_busy;
  logic                          write_kind;
  logic                          write_turn;
  logic [1:0]                    write_pop;
  logic [7:0]                    lse_words;
  logic [7:0]                    dot_words;

  // refill queues
  logic [1:0][31:0]              refill_at_head;
  logic [1:0][31:0]              refill_after_head;
  logic [1:0][REFILL_BITS-1:0]   refill_head;
  logic [1:0][REFILL_BITS:0]     refill_count;
  logic [1:0][REFILL_BITS-1:0]   refill_tail;
  logic [1:0][1:0]               refill_pop;

  // memory port
  logic                          ram_enable;
  logic                          ram_write;
  logic [7:0]                    ram_address;
  logic [63:0]                   ram_write_data;
  logic [63:0]                   ram_read_data;

  // pass sequence
  logic [2:0]                    marker_count;
  logic [2:0]                    finished_count;
  logic [2:0]                    fetched_count;
  logic                          pass_switch;

  // prefetch
  logic [1:0]                    fetch_pass;
  logic [10:0]                   fetch_local;
  logic [10:0]                   fetch_local_one;
  logic [10:0]                   fetch_local_two;
  logic                          fetch_dot_part;
  // Keep the group count out of FSM recoding. Yosys recodes its two values
  // one-hot under the same bit names, which swaps their meaning against the RTL.
  (* fsm_encoding = "none" *)
  logic [1:0]                    group_count;
  logic                          local_in_range;
  logic                          pair_second;
  logic [1:0]                    part_count;
  logic                          lse_cached;
  logic                          dot_cached;
  logic                          with_dot;
  logic                          two_reads;
  logic                          part_take_dot;
  logic                          part_lse_read;
  logic                          part_lse_refill;
  logic                          part_dot_read;
  logic                          part_dot_refill;
  logic                          part_read;
  logic                          part_refill;
  logic                          part_last;
  logic                          pair_room;
  logic                          fetching;
  logic                          part_go;
  logic                          fetch_valid;
  logic                          fetch_lse;
  logic                          fetch_dot;
  logic                          fetch_last;
  logic [1:0]                    fetch_count;
  logic                          fetch_odd;
  logic [63:0]                   head_lse;
  logic [63:0]                   head_dot;
  logic [63:0]                   raw_lse;
  logic [63:0]                   raw_dot;
  logic                          raw_valid;
  logic [1:0]                    raw_count;
  logic                          raw_odd;
  logic                          convert_valid;
  logic [1:0]                    convert_count;
  logic [1:0][ENTRY_WIDTH-1:0]   converted;

  // prefetch queue
  logic [QUEUE_BITS-1:0]         queue_head;
  logic [QUEUE_BITS:0]           queue_end;
  logic [QUEUE_BITS-1:0]         queue_tail;
  logic [QUEUE_BITS-1:0]         queue_after_tail;
  logic [ENTRY_WIDTH-1:0]        queue_value [QUEUE_DEPTH];
  logic [VISIBLE-1:0][ENTRY_WIDTH-1:0] visible;
  logic [ENTRY_WIDTH-1:0]        current;
  logic [QUEUE_BITS:0]           queue_count;
  logic [QUEUE_BITS:0]           reserved;
  logic [1:0]                    push_count;

  // Take arriving values in local order. Results are paired into cache
  // words. A refill goes only to its refill queue, because no pass reads a
  // refilled local index back from the cache.
  always_comb begin
    arrival_count_next = arrival_count;
    half_valid_next = half_valid;
    half_value_next = half_value;
    half_word_next = half_word;
    word_push = '0;
    word_push_address = '0;
    word_push_data = '0;
    refill_push = '0;
    refill_push_value = '0;

    for (int v = 0; v < 2; v++) begin
      logic        valid;
      logic        kind;
      logic [31:0] value;
      logic [10:0] count;
      logic        result;
      logic [7:0]  word;
      valid = v == 0 ? first_valid : second_valid;
      kind = v == 0 ? first_kind : second_kind;
      value = v == 0 ? first_value : second_value;
      count = arrival_count_next[kind];
      result = kind ? arrival_pass == PASS_BACKWARD : arrival_pass == PASS_STATISTICS;
      word = {kind, count[7:1]};

      if (valid) begin
        arrival_count_next[kind] = count + 11'd1;

        // queue a refill, or pair a result with its neighbour
        if (!result) begin
          refill_push_value[kind][refill_push[kind][0]] = value;
          refill_push[kind] = {refill_push[kind][0], 1'b1};
        end else if (!count[0]) begin
          half_valid_next[kind] = 1'b1;
          half_value_next[kind] = value;
          half_word_next[kind] = word;
        end else begin
          word_push_address[kind][word_push[kind][0]] = word;
          word_push_data[kind][word_push[kind][0]] = {value, half_value_next[kind]};
          word_push[kind] = {word_push[kind][0], 1'b1};
          half_valid_next[kind] = 1'b0;
        end
      end
    end

    // write a half pair at the end of the pass
    if (pass_end) begin
      for (int k = 0; k < 2; k++) begin
        if (half_valid_next[k]) begin
          word_push_address[k][word_push[k][0]] = half_word_next[k];
          word_push_data[k][word_push[k][0]] = {k == 0 ? FP32_MINUS_INF : 32'd0, half_value_next[k]};
          word_push[k] = {word_push[k][0], 1'b1};
        end
        half_valid_next[k] = 1'b0;
        arrival_count_next[k] = 11'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    half_value <= half_value_next;
    half_word <= half_word_next;
    if (rst || pass_restart) begin
      arrival_pass <= PASS_STATISTICS;
      arrival_count <= '0;
      half_valid <= '0;
      marker_count <= 3'd0;
    end else begin
      arrival_count <= arrival_count_next;
      half_valid <= half_valid_next;
      if (pass_end) begin
        arrival_pass <= arrival_pass + 2'd1;
        marker_count <= marker_count + 3'd1;
      end
    end
  end

  // queue pair writes, two a kind
  assign write_busy = |write_valid[0] || |write_valid[1];

  always_comb begin
    if (write_valid[0][0] && write_valid[1][0]) begin
      write_kind = write_turn;
    end else begin
      write_kind = !write_valid[0][0];
    end
    write_pop = '0;
    write_pop[write_kind] = write_busy;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [3:0]       valid;
      logic [3:0][7:0]  address;
      logic [3:0][63:0] data;
      logic [2:0]       fill;
      fill = 3'd0;
      valid = '0;
      address = '0;
      data = '0;
      for (int i = 0; i < 2; i++) begin
        if (write_valid[k][i] && !(write_pop[k] && i == 0)) begin
          valid[fill[1:0]] = 1'b1;
          address[fill[1:0]] = write_address[k][i];
          data[fill[1:0]] = write_data[k][i];
          fill = fill + 3'd1;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (word_push[k][i]) begin
          valid[fill[1:0]] = 1'b1;
          address[fill[1:0]] = word_push_address[k][i];
          data[fill[1:0]] = word_push_data[k][i];
          fill = fill + 3'd1;
        end
      end
      write_address[k] <= address[1:0];
      write_data[k] <= data[1:0];
      if (rst) begin
        write_valid[k] <= '0;
      end else begin
        write_valid[k] <= valid[1:0];
      end
      if (!rst) begin
        assert (!valid[2]) else $error("statistics write queue overflow");
      end
    end
    if (rst) begin
      write_turn <= 1'b0;
    end else if (write_busy) begin
      write_turn <= !write_kind;
    end
  end

  // count result words written in this window
  always_ff @(posedge clk) begin
    if (rst) begin
      lse_words <= 8'd0;
      dot_words <= 8'd0;
    end else if (pass_restart) begin
      lse_words <= 8'd0;
    end else begin
      lse_words <= (pass_switch && fetch_pass == PASS_GRADIENT ? 8'd0 : lse_words)
                   + 8'(word_push[0][0]) + 8'(word_push[0][1]);
      dot_words <= (pass_switch && fetch_pass == PASS_NORMALIZE ? 8'd0 : dot_words)
                   + 8'(word_push[1][0]) + 8'(word_push[1][1]);
    end
  end

  // Refill entries alternate between two banks, so the two values of a push
  // or a pair read always sit in different banks and each bank needs one
  // write multiplexer and one read multiplexer.
  for (genvar k = 0; k < 2; k++) begin : g_refill
    logic [1:0][31:0] bank_value;

    assign refill_tail[k] = refill_head[k] + refill_count[k][REFILL_BITS-1:0];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic                         own_first;
      logic                         push;
      logic [REFILL_BITS-2:0]       push_row;
      logic [REFILL_BITS-2:0]       read_row;
      logic [REFILL_BITS-1:0]       after_tail;
      logic [31:0]                  push_value;
      logic [31:0]                  entry_value [REFILL_ROWS];

      // place the first value at the tail and the second after it
      assign after_tail = refill_tail[k] + REFILL_BITS'(1);
      assign own_first = refill_tail[k][0] == 1'(b);
      assign push = own_first ? refill_push[k][0] : refill_push[k][1];
      assign push_row = own_first ? refill_tail[k][REFILL_BITS-1:1] : after_tail[REFILL_BITS-1:1];
      assign push_value = own_first ? refill_push_value[k][0] : refill_push_value[k][1];

      for (genvar r = 0; r < REFILL_ROWS; r++) begin : g_entry
        logic        entry_clk;
        logic [31:0] value;

        smx_clock_gate u_gate (
          .clk         (clk),
          .enable      (push && push_row == (REFILL_BITS-1)'(r)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= push_value;
        end

        assign entry_value[r] = value;
      end

      // read the head and the entry after it
      if (b == 0) begin : g_even
        logic [REFILL_BITS-1:0] odd_next;
        assign odd_next = refill_head[k] + REFILL_BITS'(1);
        assign read_row = odd_next[REFILL_BITS-1:1];
      end else begin : g_odd
        assign read_row = refill_head[k][REFILL_BITS-1:1];
      end

      assign bank_value[b] = entry_value[read_row];
    end

    assign refill_at_head[k] = refill_head[k][0] ? bank_value[1] : bank_value[0];
    assign refill_after_head[k] = refill_head[k][0] ? bank_value[0] : bank_value[1];
  end

  // Form the head and count for every pop ahead of the pop, which comes
  // late from the prefetch's decision.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [REFILL_BITS:0] pushed;
      pushed = refill_count[k] + (REFILL_BITS+1)'(refill_push[k][0]) + (REFILL_BITS+1)'(refill_push[k][1]);
      if (rst || pass_restart) begin
        refill_head[k] <= '0;
        refill_count[k] <= '0;
      end else begin
        case (refill_pop[k])
          2'd0: begin
            refill_count[k] <= pushed;
          end
          2'd1: begin
            refill_head[k] <= refill_head[k] + REFILL_BITS'(1);
            refill_count[k] <= pushed - (REFILL_BITS+1)'(1);
          end
          default: begin
            refill_head[k] <= refill_head[k] + REFILL_BITS'(2);
            refill_count[k] <= pushed - (REFILL_BITS+1)'(2);
          end
        endcase
        assert (refill_count[k] + (REFILL_BITS+1)'(refill_push[k][0]) + (REFILL_BITS+1)'(refill_push[k][1])
                - (REFILL_BITS+1)'(refill_pop[k]) <= (REFILL_BITS+1)'(REFILL_DEPTH))
          else $error("refill queue overflow");
      end
    end
  end


  // Run the pass sequence. The first beat of a statistics pass starts it
  // again, because a window may follow any pass, also one that was dropped.
  assign pass_switch = finished_count != fetched_count && marker_count != fetched_count;

  always_ff @(posedge clk) begin
    if (rst || pass_restart) begin
      finished_count <= 3'd0;
      fetched_count <= 3'd0;
    end else begin
      finished_count <= finished_count + 3'(pass_finished);
      fetched_count <= fetched_count + 3'(pass_switch);
    end
  end

  // choose the source of the next local indices
  assign local_in_range = fetch_local < local_total;
  // An even index has its partner in range when the halves compare, which
  // keeps an increment out of the compare.
  assign pair_second = !fetch_local[0] && fetch_local[10:1] < local_total[10:1];
  assign lse_cached = fetch_local < 11'd256;
  assign dot_cached = fetch_local < 11'd256;
  assign with_dot = fetch_pass == PASS_GRADIENT;

  // A gradient group reads its log-sum-exp word and then its dot word. A
  // group whose log-sum-exp is refilled needs at most the dot read, so it
  // takes one cycle.
  assign two_reads = with_dot && lse_cached;
  assign part_take_dot = fetch_dot_part || (with_dot && !lse_cached);
  assign part_lse_read = !fetch_dot_part && lse_cached;
  assign part_lse_refill = !fetch_dot_part && !lse_cached;
  assign part_dot_read = part_take_dot && dot_cached;
  assign part_dot_refill = part_take_dot && !dot_cached;
  assign part_read = part_lse_read || part_dot_read;
  assign part_refill = !part_read;
  assign part_last = fetch_dot_part || !two_reads;
  assign pair_room = fetch_dot_part || reserved + (QUEUE_BITS+1)'(2) <= (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign fetching = fetch_pass != PASS_STATISTICS && local_in_range && pair_room && !pass_switch;

  // A refill is taken alone when its pair has not arrived yet.
  always_comb begin
    if (fetch_dot_part) begin
      part_count = group_count;
    end else if (pair_second && (lse_cached || refill_count[0] >= (REFILL_BITS+1)'(2))
                 && (!part_dot_refill || refill_count[1] >= (REFILL_BITS+1)'(2))) begin
      part_count = 2'd2;
    end else begin
      part_count = 2'd1;
    end
  end

  // Result writes go first, because the write queue holds only two pairs
  // of each kind. A refilled group skips the read register and would meet
  // the raw register together with a read of the cycle before, so it waits
  // for that read, which happens once a pass where the cached indices end.
  always_comb begin
    part_go = fetching
              && !(part_read && write_busy)
              && !(part_refill && fetch_valid)
              && !(part_lse_refill && refill_count[0] < (REFILL_BITS+1)'(part_count))
              && !(part_dot_refill && refill_count[1] < (REFILL_BITS+1)'(part_count));
    refill_pop = '0;
    if (part_go && part_lse_refill) begin
      refill_pop[0] = part_count;
    end
    if (part_go && part_dot_refill) begin
      refill_pop[1] = part_count;
    end
  end

  // drive the memory port
  assign ram_enable = write_busy || (fetching && part_read);
  assign ram_write = write_busy;
  assign ram_address = write_busy ? write_address[write_kind][0] : {part_dot_read, fetch_local[7:1]};
  assign ram_write_data = write_data[write_kind][0];

  smx_ram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // step the prefetch pointer
  assign fetch_local_one = fetch_local + 11'd1;
  assign fetch_local_two = fetch_local + 11'd2;

  always_ff @(posedge clk) begin
    if (rst || pass_restart) begin
      fetch_pass <= PASS_STATISTICS;
      fetch_local <= 11'd0;
      fetch_dot_part <= 1'b0;
      fetch_valid <= 1'b0;
    end else if (pass_switch) begin
      fetch_pass <= fetch_pass + 2'd1;
      fetch_local <= 11'd0;
      fetch_dot_part <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= part_go && part_read;
      if (part_go) begin
        fetch_dot_part <= !part_last;
        if (part_last) begin
          fetch_local <= part_count[1] ? fetch_local_two : fetch_local_one;
        end
      end
    end
  end

  // place refills at the half of their local index
  always_comb begin
    if (fetch_local[0]) begin
      head_lse = {refill_at_head[0], 32'd0};
      head_dot = {refill_at_head[1], 32'd0};
    end else begin
      head_lse = {refill_after_head[0], refill_at_head[0]};
      head_dot = {refill_after_head[1], refill_at_head[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (part_go && !fetch_dot_part) begin
      group_count <= part_count;
    end
    fetch_lse <= !fetch_dot_part;
    fetch_dot <= part_take_dot;
    fetch_last <= part_last;
    fetch_count <= part_count;
    fetch_odd <= fetch_local[0];
  end

  // Collect the raw pair from the cache, or take refills from their queues
  // in the fetch cycle, a cycle earlier than a read.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      if (fetch_lse) begin
        raw_lse <= ram_read_data;
      end
      if (fetch_dot) begin
        raw_dot <= ram_read_data;
      end
      raw_count <= fetch_count;
      raw_odd <= fetch_odd;
    end else if (part_go && part_refill) begin
      raw_lse <= head_lse;
      if (part_dot_refill) begin
        raw_dot <= head_dot;
      end
      raw_count <= part_count;
      raw_odd <= fetch_local[0];
    end
    if (rst || pass_switch || pass_restart) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= (fetch_valid && fetch_last) || (part_go && part_refill);
    end
  end

  // convert both halves
  for (genvar h = 0; h < 2; h++) begin : g_convert
    logic signed [26:0] lse_fix;
    logic               dot_sign;
    logic [23:0]        dot_mant;
    logic signed [8:0]  dot_exp;

    smx_stat_convert u_convert (
      .clk      (clk),
      .lse_fp32 (raw_lse[32*h +: 32]),
      .lse_fix  (lse_fix),
      .dot_fp32 (raw_dot[32*h +: 32]),
      .dot_sign (dot_sign),
      .dot_mant (dot_mant),
      .dot_exp  (dot_exp)
    );

    assign converted[h] = {lse_fix, dot_sign, dot_mant, dot_exp};
  end

  // Follow the conversion's register stage, which costs the prefetch one
  // more cycle of lead but no entries, because reserved counts it.
  always_ff @(posedge clk) begin
    convert_count <= raw_count;
    if (rst || pass_switch || pass_restart) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= raw_valid;
    end
  end

  assign push_count = convert_valid ? convert_count : 2'd0;

  // place pushes at the tail
  assign queue_end = (QUEUE_BITS+1)'(queue_head) + queue_count;
  assign queue_tail = queue_end >= (QUEUE_BITS+1)'(QUEUE_DEPTH)
                      ? QUEUE_BITS'(queue_end - (QUEUE_BITS+1)'(QUEUE_DEPTH))
                      : QUEUE_BITS'(queue_end);
  assign queue_after_tail = queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_tail + QUEUE_BITS'(1);

  // Choose each bank's half a cycle ahead, so that the converted entries
  // meet a registered select. The tail moves only with pushes, because an
  // advance moves the head and the count alike, and a cleared count also
  // clears the conversion stage, so no push follows it.
  logic [1:0] push_high;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      push_high[b] <= (queue_tail[0] ^ push_count[0]) == 1'(b) ? raw_odd : 1'b1;
    end
  end

  // Queue entries alternate between two banks, each entry behind its own
  // clock gate, because the depth is even.
  for (genvar b = 0; b < 2; b++) begin : g_queue_bank
    logic                         own_first;
    logic                         push;
    logic [QUEUE_BITS-2:0]        push_row;
    logic [ENTRY_WIDTH-1:0]       push_entry;

    assign own_first = queue_tail[0] == 1'(b);
    assign push = own_first ? push_count != 2'd0 : push_count == 2'd2;
    assign push_row = own_first ? queue_tail[QUEUE_BITS-1:1] : queue_after_tail[QUEUE_BITS-1:1];
    assign push_entry = push_high[b] ? converted[1] : converted[0];

    for (genvar r = 0; r < QUEUE_ROWS; r++) begin : g_entry
      logic                   entry_clk;
      logic [ENTRY_WIDTH-1:0] value;

      smx_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && push_row == (QUEUE_BITS-1)'(r)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_entry;
      end

      assign queue_value[2*r+b] = value;
    end
  end

  // Keep two one-hot selects for each of the five entries after the head,
  // one for the log-sum-exp field and one for the dot fields, so that the
  // lanes' candidates come from the entries through registered selects
  // only. A select moves on by the slice's advance of 0 to 5.
  logic [VISIBLE-1:0][1:0][QUEUE_DEPTH-1:0]      select;
  logic [5:0][VISIBLE-1:0][1:0][QUEUE_DEPTH-1:0] select_choice;

  // rotate by every advance, with the reset in each choice
  always_comb begin
    for (int a = 0; a < 6; a++) begin
      for (int k = 0; k < VISIBLE; k++) begin
        for (int c = 0; c < 2; c++) begin
          if (rst) begin
            select_choice[a][k][c] = QUEUE_DEPTH'(1) << k;
          end else begin
            select_choice[a][k][c] = (select[k][c] << a) | (select[k][c] >> (QUEUE_DEPTH - a));
          end
        end
      end
    end
  end

  // Combine the masked entries in a tree of ORs. An OR accumulated entry by
  // entry maps to a chain of sixteen gates in front of the lanes.
  always_comb begin
    for (int k = 0; k < VISIBLE; k++) begin
      logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] level;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        level[i] = queue_value[i] & {{(ENTRY_WIDTH-LSE_LSB){select[k][1][i]}}, {LSE_LSB{select[k][0][i]}}};
      end
      for (int width = QUEUE_DEPTH / 2; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          level[i] = level[2*i] | level[2*i+1];
        end
      end
      visible[k] = level[0];
    end
  end

  // take the entry of the last local index that the slice opens
  logic [5:0][ENTRY_WIDTH-1:0] current_choice;

  assign current_choice = {visible, current};

  // move the head and count the entries for every advance
  logic                             count_clear;
  logic [QUEUE_BITS:0]              reserved_taken;
  logic [5:0][QUEUE_BITS-1:0]       head_choice;
  logic [5:0][QUEUE_BITS:0]         count_choice;
  logic [5:0][QUEUE_BITS:0]         reserved_choice;
  logic [5:0][3*QUEUE_BITS+1:0]     step_choice;

  assign count_clear = rst || pass_switch || pass_restart;
  assign reserved_taken = reserved + ((part_go && !fetch_dot_part) ? (QUEUE_BITS+1)'(part_count) : '0);

  always_comb begin
    for (int a = 0; a < 6; a++) begin
      logic [QUEUE_BITS:0] sum;
      sum = (QUEUE_BITS+1)'(queue_head) + (QUEUE_BITS+1)'(a);
      if (rst) begin
        head_choice[a] = '0;
      end else if (sum >= (QUEUE_BITS+1)'(QUEUE_DEPTH)) begin
        head_choice[a] = QUEUE_BITS'(sum - (QUEUE_BITS+1)'(QUEUE_DEPTH));
      end else begin
        head_choice[a] = QUEUE_BITS'(sum);
      end
      count_choice[a] = count_clear ? '0 : queue_count + (QUEUE_BITS+1)'(push_count) - (QUEUE_BITS+1)'(a);
      reserved_choice[a] = count_clear ? '0 : reserved_taken - (QUEUE_BITS+1)'(a);
      step_choice[a] = {head_choice[a], count_choice[a], reserved_choice[a]};
    end
  end

  // Pick every register that follows advance in a module of its own.
  // Synthesis maps each module apart, so the late advance stays the last
  // gate ahead of the registers, and it drives the inputs of one decode.
  localparam int PICK_WIDTH = VISIBLE * 2 * QUEUE_DEPTH + ENTRY_WIDTH + 3 * QUEUE_BITS + 2;

  logic [5:0][PICK_WIDTH-1:0] pick_choice;
  logic [PICK_WIDTH-1:0]      picked;

  always_comb begin
    for (int a = 0; a < 6; a++) begin
      pick_choice[a] = {step_choice[a], current_choice[a], select_choice[a]};
    end
  end

  smx_advance_pick #(
    .WIDTH (PICK_WIDTH)
  ) u_advance_pick (
    .advance (advance),
    .choice  (pick_choice),
    .picked  (picked)
  );

  always_ff @(posedge clk) begin
    {queue_head, queue_count, reserved, current, select} <= picked;
  end

  assign available = queue_count >= (QUEUE_BITS+1)'(VISIBLE) ? 3'(VISIBLE) : 3'(queue_count);

  // hand the six candidate entries to the lanes, which pick their own
  assign entry[0] = current;
  for (genvar k = 0; k < VISIBLE; k++) begin : g_visible
    assign entry[k+1] = visible[k];
  end

  // check the prefetch against what the window has written
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({2'b0, advance} <= queue_count && advance <= 3'(VISIBLE))
        else $error("lanes took statistics that were not fetched");
      assert (queue_count + (QUEUE_BITS+1)'(push_count) <= (QUEUE_BITS+1)'(QUEUE_DEPTH) + (QUEUE_BITS+1)'(advance))
        else $error("prefetch queue overflow");
      if (part_go && part_lse_read) begin
        assert (fetch_local[10:1] < {2'b0, lse_words})
          else $error("statistics read before written, local %0d", fetch_local);
      end
    end
  end

`ifndef SYNTHESIS
  // Count the entries that the lanes take in a pass. A pass that takes
  // fewer than the statistics pass wrote follows a dropped header beat, so
  // it may leave fetched statistics behind, which the switch clears. After
  // such a backward pass the gradient pass reads dot words that were not
  // written, whose results are undefined.
  int   taken;
  logic pass_short;
  logic backward_short;

  assign pass_short = taken + int'(advance) < int'(local_total);

  always_ff @(posedge clk) begin
    if (rst || pass_switch || pass_restart) begin
      taken <= 0;
    end else begin
      taken <= taken + int'(advance);
    end
    if (rst || pass_restart) begin
      backward_short <= 1'b0;
    end else if (pass_switch) begin
      backward_short <= fetch_pass == PASS_BACKWARD && pass_short;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (part_go && part_dot_read && !backward_short) begin
        assert (fetch_local[10:1] < {2'b0, dot_words})
          else $error("dot read before written, local %0d", fetch_local);
      end
      if (pass_switch && !pass_short) begin
        assert (!fetch_valid && !raw_valid && !convert_valid && queue_count == '0)
          else $error("statistics left over at the end of a pass");
      end
    end
  end
`endif

endmodule
