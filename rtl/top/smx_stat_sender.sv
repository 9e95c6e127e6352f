// Statistics sender

module smx_stat_sender (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       desc_valid,
  input  logic [3:0][9:0]  desc_segment,
  input  logic [3:0]       desc_empty,
  input  logic [3:0][1:0]  desc_first_tile,
  input  logic [3:0][2:0]  desc_count,
  input  logic [3:0]       desc_last,
  input  logic [1:0]       desc_pass,
  output logic [5:0]       sender_desc_space,

  input  logic [3:0]       result_valid,
  input  logic [3:0][31:0] result_value,
  input  logic             result_kind,
  input  logic [3:0][1:0]  result_first_tile,
  input  logic [3:0][2:0]  result_count,
  input  logic [3:0]       result_last,
  input  logic             result_ready,
  output logic             sender_result_ready,

  output logic             refill_read,
  output logic             refill_read_lse,
  output logic             refill_read_dot,
  output logic [9:0]       refill_segment,
  input  logic             refill_grant,
  input  logic [31:0]      refill_lse,
  input  logic [31:0]      refill_dot,

  input  logic [285:0]     ibus,
  output logic [178:0]     sbus,

  output logic             sender_done,
  output logic [3:0][10:0] sender_ready_through,
  output logic             sender_hold,
  output logic             sender_idle
);

  import smx_pkg::*;

  localparam int DESC_DEPTH    = 32;
  localparam int REFILL_DEPTH  = 8;
  localparam int RESULT_DEPTH  = 16;
  localparam int REFILL_LEAD   = 12;
  localparam int REFILL_WINDOW = 32;
  localparam int ISSUE_DELAY   = 16;
  localparam int CACHE_ENTRIES = 256;
  localparam int SEGMENT_LIMIT = 1024;

  typedef struct packed {
    logic [9:0] segment;
    logic [1:0] first_tile;
    logic [2:0] count;
    logic       last;
    logic [1:0] pass;
  } descriptor_t;

  typedef struct packed {
    logic [9:0]       segment;
    logic [3:0]       need_lse;
    logic [3:0]       need_dot;
    logic [3:0][10:0] local_index;
  } request_t;

  typedef struct packed {
    logic [10:0] local_index;
    logic        kind;
    logic [31:0] value;
  } refill_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  tile;
    logic [1:0]  pass;
    logic        first;
    logic [4:0]  opened;
  } issue_t;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t            state;
  logic [1:0]        current_pass;
  logic              last_beat_seen;
  logic [1:0]        last_beat_pass;
  logic              descriptors_done;
  logic              results_done;
  logic [3:0]        end_lead;

  // descriptor queue
  descriptor_t       desc_fifo [DESC_DEPTH];
  logic [4:0]        desc_write_pointer;
  logic [4:0]        desc_read_pointer;
  logic [5:0]        desc_occupancy;
  logic [2:0]        desc_push_count;
  logic [2:0]        desc_pop_count;
  descriptor_t [3:0] head;

  // descriptor walk
  logic [3:0]        eligible;
  logic [3:0][3:0]   touch;
  logic [3:0][3:0][1:0] prefix;
  logic [3:0][3:0]   above_cache;
  logic [3:0][3:0]   below_rewritten;
  logic [3:0][3:0]   need_lse;
  logic [3:0][3:0]   need_dot;
  logic [3:0]        refill_slot;
  logic [3:0]        consume;
  logic              request_load;
  request_t          request_new;
  logic              last_consumed;
  logic [3:0][10:0]  processed;
  logic [3:0][10:0]  processed_next;
  logic [3:0][10:0]  tile_segments;
  logic [3:0][10:0]  rewritten;

  // refill requests and reads
  request_t          request_fifo [2];
  logic              request_read_pointer;
  logic              request_write_pointer;
  logic [1:0]        request_count;
  request_t          request_head;
  logic              request_room;
  logic              data_valid;
  logic [3:0]        data_need_lse;
  logic [3:0]        data_need_dot;
  logic [3:0][10:0]  data_local;

  // refill queues
  refill_t           refill_fifo [4][REFILL_DEPTH];
  logic [3:0][2:0]   refill_write_pointer;
  logic [3:0][2:0]   refill_read_pointer;
  logic [3:0][3:0]   refill_occupancy;
  logic [3:0]        refill_pop;
  logic [3:0]        refill_ok;
  refill_t [3:0]     refill_head;

  // result queues
  logic [32:0]       result_fifo [4][RESULT_DEPTH];
  logic [3:0][3:0]   result_write_pointer;
  logic [3:0][3:0]   result_read_pointer;
  logic [3:0][4:0]   result_occupancy;
  logic [3:0][8:0]   received;
  logic              result_accept;
  logic [3:0][3:0]   result_touch;
  logic [3:0][3:0]   result_push;
  logic [3:0][3:0][1:0] result_prefix;
  logic [3:0][2:0]   result_push_count;
  logic [3:0][1:0]   result_pop_count;
  logic [3:0][32:0] result_first;
  logic [3:0][32:0] result_second;

  // bus slots
  logic [3:0]        shared_candidate;
  logic [1:0]        shared_pointer;
  logic              shared_grant_valid;
  logic [1:0]        shared_grant;
  logic [3:0][34:0]  private_slot;
  logic [38:0]       shared_slot;
  logic              finish_pass;

  // input bus watch
  logic              beat_valid;
  logic [3:0]        beat_tag;
  logic [15:0]       beat_starts;
  logic              beat_first;
  logic [1:0]        beat_pass;
  logic [1:0]        beat_tile;
  logic [4:0]        beat_start_count;
  logic [4:0]        beat_opened;
  logic [1:0]        last_beat_tile;
  logic [3:0]        start_seen;
  issue_t            issue_delay [ISSUE_DELAY];
  logic [3:0][10:0]  issued;
  logic [1:0]        issued_pass;
  logic [3:0][11:0]  credit_limit;

  // refill lead
  logic [3:0][10:0]  unsent;
  logic [3:0][10:0]  unsent_history [REFILL_LEAD];
  logic [3:0][3:0]   since_send;

  // unpack the descriptor groups
  always_comb begin
    desc_push_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (desc_valid[i]) begin
        desc_push_count = desc_push_count + 3'd1;
      end
    end
  end

  // push descriptors in segment order
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (desc_valid[i]) begin
        desc_fifo[desc_write_pointer + 5'(i)].segment <= desc_segment[i];
        desc_fifo[desc_write_pointer + 5'(i)].first_tile <= desc_first_tile[i];
        desc_fifo[desc_write_pointer + 5'(i)].count <= desc_empty[i] ? 3'd0 : desc_count[i];
        desc_fifo[desc_write_pointer + 5'(i)].last <= desc_last[i];
        desc_fifo[desc_write_pointer + 5'(i)].pass <= desc_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_pointer <= '0;
      desc_read_pointer <= '0;
      desc_occupancy <= '0;
    end else begin
      desc_write_pointer <= desc_write_pointer + 5'(desc_push_count);
      desc_read_pointer <= desc_read_pointer + 5'(desc_pop_count);
      desc_occupancy <= desc_occupancy + 6'(desc_push_count) - 6'(desc_pop_count);
    end
  end

  assign sender_desc_space = 6'(DESC_DEPTH) - desc_occupancy;

  // read the four oldest descriptors
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head[i] = desc_fifo[desc_read_pointer + 5'(i)];
    end
  end

  // find the tiles that touch each segment
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 4; t++) begin
        logic [1:0] distance;
        distance = 2'(t) - head[i].first_tile;
        touch[i][t] = head[i].count > {1'b0, distance};
      end
    end
  end

  // count earlier touches in the group
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [1:0] running;
      running = 2'd0;
      for (int i = 0; i < 4; i++) begin
        prefix[i][t] = running;
        running = running + 2'(touch[i][t]);
      end
    end
  end

  // Compare the counters with the four possible offsets ahead of the
  // descriptor mux, so the walk needs no adder.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 4; p++) begin
        above_cache[t][p] = (12'(processed[t]) + 12'(p)) >= 12'(CACHE_ENTRIES);
        below_rewritten[t][p] = (12'(processed[t]) + 12'(p)) < 12'(rewritten[t]);
      end
    end
  end

  // decide which values each segment needs
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 4; t++) begin
        logic above;
        logic below;
        above = above_cache[t][prefix[i][t]];
        below = below_rewritten[t][prefix[i][t]];
        need_lse[i][t] = 1'b0;
        need_dot[i][t] = 1'b0;
        if (touch[i][t]) begin
          case (current_pass)
            PASS_NORMALIZE: begin
              need_lse[i][t] = above;
            end
            PASS_BACKWARD: begin
              need_lse[i][t] = above || below;
            end
            PASS_GRADIENT: begin
              need_lse[i][t] = above || below;
              need_dot[i][t] = above;
            end
            default: begin
              need_lse[i][t] = 1'b0;
            end
          endcase
        end
      end
    end
  end

  // take the segments of the current pass up to the first refill
  always_comb begin
    logic stop;
    stop = 1'b0;
    for (int i = 0; i < 4; i++) begin
      eligible[i] = 1'b0;
      if (!stop && state == RUN && !descriptors_done && desc_occupancy > 6'(i) && head[i].pass == current_pass) begin
        eligible[i] = 1'b1;
        if (head[i].last) begin
          stop = 1'b1;
        end
      end else begin
        stop = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      refill_slot[i] = eligible[i] && ((need_lse[i] | need_dot[i]) != 4'b0000);
    end
    consume = '0;
    request_load = 1'b0;
    request_new = '0;
    stop = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!stop && eligible[i]) begin
        if (refill_slot[i]) begin
          stop = 1'b1;
          if (request_room) begin
            consume[i] = 1'b1;
            request_load = 1'b1;
            request_new.segment = head[i].segment;
            request_new.need_lse = need_lse[i];
            request_new.need_dot = need_dot[i];
            for (int t = 0; t < 4; t++) begin
              request_new.local_index[t] = processed[t] + 11'(prefix[i][t]);
            end
          end
        end else begin
          consume[i] = 1'b1;
        end
      end else begin
        stop = 1'b1;
      end
    end
    desc_pop_count = 3'd0;
    last_consumed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (consume[i]) begin
        desc_pop_count = desc_pop_count + 3'd1;
        last_consumed = last_consumed || head[i].last;
      end
    end
    for (int t = 0; t < 4; t++) begin
      processed_next[t] = processed[t];
      for (int i = 0; i < 4; i++) begin
        if (consume[i] && touch[i][t]) begin
          processed_next[t] = processed_next[t] + 11'd1;
        end
      end
    end
  end

  // queue the refill reads
  assign request_room = request_count != 2'd2;
  assign request_head = request_fifo[request_read_pointer];

  always_comb begin
    logic room;
    room = 1'b1;
    for (int t = 0; t < 4; t++) begin
      if ((request_head.need_lse[t] || request_head.need_dot[t]) && refill_occupancy[t] > 4'(REFILL_DEPTH - 4)) begin
        room = 1'b0;
      end
    end
    refill_read = request_count != 2'd0 && room;
    refill_read_lse = request_head.need_lse != 4'b0000;
    refill_read_dot = request_head.need_dot != 4'b0000;
    refill_segment = request_head.segment;
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_fifo[request_write_pointer] <= request_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_read_pointer <= 1'b0;
      request_write_pointer <= 1'b0;
      request_count <= 2'd0;
    end else begin
      if (request_load) begin
        request_write_pointer <= !request_write_pointer;
      end
      if (refill_read && refill_grant) begin
        request_read_pointer <= !request_read_pointer;
      end
      request_count <= request_count + 2'(request_load) - 2'(refill_read && refill_grant);
    end
  end

  // follow each granted read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= refill_read && refill_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_read && refill_grant) begin
      data_need_lse <= request_head.need_lse;
      data_need_dot <= request_head.need_dot;
      data_local <= request_head.local_index;
    end
  end

  // fill the refill queues, log-sum-exp before dot
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (data_valid && data_need_lse[t]) begin
        refill_fifo[t][refill_write_pointer[t]] <= '{local_index: data_local[t], kind: 1'b0, value: refill_lse};
      end
      if (data_valid && data_need_dot[t]) begin
        refill_fifo[t][refill_write_pointer[t] + 3'(data_need_lse[t])] <= '{local_index: data_local[t], kind: 1'b1, value: refill_dot};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_write_pointer <= '0;
      refill_read_pointer <= '0;
      refill_occupancy <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        logic [1:0] pushes;
        pushes = 2'(data_valid && data_need_lse[t]) + 2'(data_valid && data_need_dot[t]);
        refill_write_pointer[t] <= refill_write_pointer[t] + 3'(pushes);
        refill_read_pointer[t] <= refill_read_pointer[t] + 3'(refill_pop[t]);
        refill_occupancy[t] <= refill_occupancy[t] + 4'(pushes) - 4'(refill_pop[t]);
      end
    end
  end

  // Let a refill leave only within 32 local indices of the data that went
  // on the input bus 16 cycles ago, because by then the tile has taken every
  // earlier refill out of its 32-entry queue.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      credit_limit[t] = 12'(REFILL_WINDOW);
      if (issued_pass == current_pass) begin
        credit_limit[t] = 12'(issued[t]) + 12'(REFILL_WINDOW);
      end
      refill_head[t] = refill_fifo[t][refill_read_pointer[t]];
      refill_ok[t] = refill_occupancy[t] != 4'd0 && 12'(refill_head[t].local_index) < credit_limit[t];
    end
  end

  // accept result groups in the statistics and backward passes
  assign sender_result_ready = state == RUN && !results_done && !current_pass[0]
                               && result_occupancy[0] <= 5'(RESULT_DEPTH - 4)
                               && result_occupancy[1] <= 5'(RESULT_DEPTH - 4)
                               && result_occupancy[2] <= 5'(RESULT_DEPTH - 4)
                               && result_occupancy[3] <= 5'(RESULT_DEPTH - 4);
  assign result_accept = result_valid[0] && result_ready;

  // send each result to its tiles until they hold 256
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 4; t++) begin
        logic [1:0] distance;
        distance = 2'(t) - result_first_tile[i];
        result_touch[i][t] = result_valid[i] && result_count[i] > {1'b0, distance};
      end
    end
    for (int t = 0; t < 4; t++) begin
      logic [1:0] running;
      running = 2'd0;
      for (int i = 0; i < 4; i++) begin
        result_prefix[i][t] = running;
        running = running + 2'(result_touch[i][t]);
      end
      result_push_count[t] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        result_push[i][t] = result_accept && result_touch[i][t] && (10'(received[t]) + 10'(result_prefix[i][t])) < 10'(CACHE_ENTRIES);
        result_push_count[t] = result_push_count[t] + 3'(result_push[i][t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        if (result_push[i][t]) begin
          result_fifo[t][result_write_pointer[t] + 4'(result_prefix[i][t])] <= {result_kind, result_value[i]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write_pointer <= '0;
      result_read_pointer <= '0;
      result_occupancy <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        result_write_pointer[t] <= result_write_pointer[t] + 4'(result_push_count[t]);
        result_read_pointer[t] <= result_read_pointer[t] + 4'(result_pop_count[t]);
        result_occupancy[t] <= result_occupancy[t] + 5'(result_push_count[t]) - 5'(result_pop_count[t]);
      end
    end
  end

  // pick the tile that gets the shared slot
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      result_first[t] = result_fifo[t][result_read_pointer[t]];
      result_second[t] = result_fifo[t][result_read_pointer[t] + 4'd1];
      shared_candidate[t] = refill_ok[t] ? result_occupancy[t] >= 5'd1 : result_occupancy[t] >= 5'd2;
    end
    shared_grant_valid = 1'b0;
    shared_grant = shared_pointer;
    for (int k = 3; k >= 0; k--) begin
      if (shared_candidate[shared_pointer + 2'(k)]) begin
        shared_grant_valid = 1'b1;
        shared_grant = shared_pointer + 2'(k);
      end
    end
  end

  // Fill the slots. A tile that gets two results in one cycle takes the
  // older one from the shared slot, because its station reads that first.
  always_comb begin
    finish_pass = state == FINISH;
    shared_slot = '0;
    for (int t = 0; t < 4; t++) begin
      private_slot[t] = '0;
      refill_pop[t] = 1'b0;
      result_pop_count[t] = 2'd0;
      if (finish_pass) begin
        private_slot[t][33] = 1'b1;
      end else begin
        if (shared_grant_valid && shared_grant == 2'(t)) begin
          shared_slot = {4'(1 << t), 1'b1, 1'b0, result_first[t]};
          result_pop_count[t] = 2'd1;
        end
        if (refill_ok[t]) begin
          private_slot[t] = {1'b1, 1'b0, refill_head[t].kind, refill_head[t].value};
          refill_pop[t] = 1'b1;
        end else if (result_occupancy[t] != 5'd0) begin
          if (shared_grant_valid && shared_grant == 2'(t)) begin
            private_slot[t] = {1'b1, 1'b0, result_second[t]};
            result_pop_count[t] = 2'd2;
          end else begin
            private_slot[t] = {1'b1, 1'b0, result_first[t]};
            result_pop_count[t] = 2'd1;
          end
        end
      end
    end
  end

  // register the statistics bus
  always_ff @(posedge clk) begin
    if (rst) begin
      sbus <= '0;
      shared_pointer <= 2'd0;
    end else begin
      sbus <= {shared_slot, private_slot[3], private_slot[2], private_slot[1], private_slot[0]};
      if (shared_grant_valid) begin
        shared_pointer <= shared_grant + 2'd1;
      end
    end
  end

  // run the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      current_pass <= PASS_STATISTICS;
      descriptors_done <= 1'b0;
      results_done <= 1'b0;
      end_lead <= 4'(REFILL_LEAD);
      processed <= '0;
      received <= '0;
      tile_segments <= '0;
    end else begin
      if (end_lead != 4'(REFILL_LEAD)) begin
        end_lead <= end_lead + 4'd1;
      end
      case (state)
        IDLE: begin
          if (desc_occupancy != 6'd0) begin
            state <= RUN;
            current_pass <= head[0].pass;
            descriptors_done <= 1'b0;
            results_done <= 1'b0;
            received <= '0;
          end
        end
        RUN: begin
          processed <= processed_next;
          if (last_consumed) begin
            descriptors_done <= 1'b1;
          end
          if (result_accept && sender_result_ready && (result_valid & result_last) != 4'b0000) begin
            results_done <= 1'b1;
          end
          for (int t = 0; t < 4; t++) begin
            received[t] <= received[t] + 9'(result_push_count[t]);
          end
          if (descriptors_done && (results_done || current_pass[0])
              && request_count == 2'd0 && !data_valid
              && refill_occupancy == '0 && result_occupancy == '0
              && since_send == {4{4'(REFILL_LEAD)}}
              && ((last_beat_seen && last_beat_pass == current_pass) || processed == '0)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          end_lead <= 4'd0;
          processed <= '0;
          if (current_pass == PASS_STATISTICS) begin
            tile_segments <= processed;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // count the entries that the next statistics pass rewrote
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (tile_segments[t] > 11'(CACHE_ENTRIES)) begin
        rewritten[t] = (tile_segments[t] - 11'(CACHE_ENTRIES) + 11'd1) & 11'h7FE;
      end else begin
        rewritten[t] = 11'd0;
      end
    end
  end

  // watch the input bus for the local indices each beat opens
  always_comb begin
    beat_valid = ibus[IBUS_VALID];
    beat_tag = ibus[IBUS_TAG +: 4];
    beat_starts = ibus[IBUS_STARTS +: 16];
    beat_first = ibus[IBUS_FIRST];
    beat_pass = ibus[IBUS_PASS +: 2];
    beat_tile = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (beat_tag[t]) begin
        beat_tile = 2'(t);
      end
    end
    beat_start_count = 5'd0;
    for (int r = 0; r < 16; r++) begin
      beat_start_count = beat_start_count + 5'(beat_starts[r]);
    end
    beat_opened = beat_start_count;
    if (last_beat_tile != beat_tile && !beat_first && start_seen[beat_tile] && !beat_starts[0]) begin
      beat_opened = beat_start_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_beat_tile <= 2'd0;
      start_seen <= '0;
    end else if (beat_valid) begin
      last_beat_tile <= beat_tile;
      for (int t = 0; t < 4; t++) begin
        if (beat_tile == 2'(t)) begin
          start_seen[t] <= 1'b0;
        end else begin
          start_seen[t] <= (start_seen[t] && !beat_first) || beat_starts != 16'd0;
        end
      end
    end
  end

  // delay the opened counts by the lane lag
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < ISSUE_DELAY; k++) begin
        issue_delay[k] <= '0;
      end
    end else begin
      issue_delay[0] <= '{valid: beat_valid, tile: beat_tile, pass: beat_pass, first: beat_first, opened: beat_opened};
      for (int k = 1; k < ISSUE_DELAY; k++) begin
        issue_delay[k] <= issue_delay[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      issued_pass <= PASS_STATISTICS;
    end else if (issue_delay[ISSUE_DELAY-1].valid) begin
      if (issue_delay[ISSUE_DELAY-1].first) begin
        issued_pass <= issue_delay[ISSUE_DELAY-1].pass;
      end
      for (int t = 0; t < 4; t++) begin
        if (issue_delay[ISSUE_DELAY-1].tile == 2'(t)) begin
          if (issue_delay[ISSUE_DELAY-1].first) begin
            issued[t] <= 11'(issue_delay[ISSUE_DELAY-1].opened);
          end else begin
            issued[t] <= issued[t] + 11'(issue_delay[ISSUE_DELAY-1].opened);
          end
        end else if (issue_delay[ISSUE_DELAY-1].first) begin
          issued[t] <= 11'd0;
        end
      end
    end
  end

  // Find each tile's oldest refill not yet sent. Whether a local index
  // needs a refill follows from the index alone, so indices that the walk
  // has not reached count as ready up to the next one that will.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [10:0] next_refill;
      next_refill = processed[t];
      if (next_refill < 11'(CACHE_ENTRIES) && (current_pass == PASS_NORMALIZE || next_refill >= rewritten[t])) begin
        next_refill = 11'(CACHE_ENTRIES);
      end
      if (current_pass == PASS_STATISTICS || next_refill >= tile_segments[t]) begin
        next_refill = 11'(SEGMENT_LIMIT);
      end
      unsent[t] = next_refill;
      if (request_count == 2'd2 && (request_fifo[!request_read_pointer].need_lse[t] || request_fifo[!request_read_pointer].need_dot[t])) begin
        unsent[t] = request_fifo[!request_read_pointer].local_index[t];
      end
      if (request_count != 2'd0 && (request_head.need_lse[t] || request_head.need_dot[t])) begin
        unsent[t] = request_head.local_index[t];
      end
      if (data_valid && (data_need_lse[t] || data_need_dot[t])) begin
        unsent[t] = data_local[t];
      end
      if (refill_occupancy[t] != 4'd0) begin
        unsent[t] = refill_head[t].local_index;
      end
    end
  end

  // Report a local index as ready only once its refill has been on the bus
  // for REFILL_LEAD cycles. The oldest refill sent within that time is no
  // older than the oldest unsent one REFILL_LEAD cycles ago.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < REFILL_LEAD; k++) begin
        unsent_history[k] <= '0;
      end
    end else begin
      unsent_history[0] <= state == RUN ? unsent : '0;
      for (int k = 1; k < REFILL_LEAD; k++) begin
        unsent_history[k] <= unsent_history[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_send <= {4{4'(REFILL_LEAD)}};
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (refill_pop[t]) begin
          since_send[t] <= 4'd0;
        end else if (since_send[t] != 4'(REFILL_LEAD)) begin
          since_send[t] <= since_send[t] + 4'd1;
        end
      end
    end
  end

  // Report the last ready local index, -1 for none and between passes,
  // because the next pass's beats may reach the decoder ahead of its
  // descriptors.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [10:0] ready_count;
      ready_count = unsent[t];
      if (since_send[t] != 4'(REFILL_LEAD) && unsent_history[REFILL_LEAD-1][t] < unsent[t]) begin
        ready_count = unsent_history[REFILL_LEAD-1][t];
      end
      sender_ready_through[t] = state == RUN ? ready_count - 11'd1 : 11'h7FF;
    end
  end

  // report progress to the decoder
  assign sender_done = end_lead == 4'(REFILL_LEAD) && state == IDLE && desc_occupancy == 6'd0;
  assign sender_idle = state == IDLE && desc_occupancy == 6'd0;

  // Remember the last beat of the pass on the input bus, because a pass
  // must not end while the decoder still checks its ready reports.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_beat_seen <= 1'b0;
      last_beat_pass <= PASS_STATISTICS;
    end else if (beat_valid && ibus[IBUS_LAST]) begin
      last_beat_seen <= 1'b1;
      last_beat_pass <= beat_pass;
    end else if (state == FINISH) begin
      last_beat_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sender_hold <= 1'b0;
    end else begin
      sender_hold <= result_occupancy[0] >= 5'(RESULT_DEPTH / 2)
                     || result_occupancy[1] >= 5'(RESULT_DEPTH / 2)
                     || result_occupancy[2] >= 5'(RESULT_DEPTH / 2)
                     || result_occupancy[3] >= 5'(RESULT_DEPTH / 2);
    end
  end

  // check the queues
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (desc_occupancy + 6'(desc_push_count) <= 6'(DESC_DEPTH))
        else $error("descriptor queue overflow");
      for (int t = 0; t < 4; t++) begin
        assert (result_occupancy[t] + 5'(result_push_count[t]) <= 5'(RESULT_DEPTH))
          else $error("result queue overflow");
        assert (refill_occupancy[t] <= 4'(REFILL_DEPTH))
          else $error("refill queue overflow");
      end
    end
  end

endmodule
