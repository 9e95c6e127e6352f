// Statistics cache testbench

module smx_stats_cache_tb;

  import smx_pkg::*;

  localparam int MAX_LOCALS = 1024;
  localparam int STALL_LIMIT = 12;

  logic               clk;
  logic               rst;
  logic               first_valid;
  logic               first_kind;
  logic [31:0]        first_value;
  logic               second_valid;
  logic               second_kind;
  logic [31:0]        second_value;
  logic               pass_end;
  logic               pass_finished;
  logic [10:0]        local_total;
  logic               pass_restart;
  logic [2:0]         advance;
  logic [2:0]         available;
  logic [5:0][60:0]   entry;

  logic [31:0]        lse_value [MAX_LOCALS];
  logic [31:0]        dot_value [MAX_LOCALS];
  int                 send_local [2][MAX_LOCALS];
  bit                 send_result [2][MAX_LOCALS];
  int                 send_length [2];
  int                 sent [2];
  int                 total;
  int                 taken;
  int                 pass_now;
  bit                 lanes_on;
  bit                 lanes_slow;
  bit                 lanes_greedy;
  int                 first_take;
  int                 last_take;
  int                 waiting;
  int                 errors;
  int                 checked;
  int                 windows;
  int                 credit;
  int                 cycles;

  smx_stats_cache u_cache (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .first_valid   (first_valid),
    .first_kind    (first_kind),
    .first_value   (first_value),
    .second_valid  (second_valid),
    .second_kind   (second_kind),
    .second_value  (second_value),
    .pass_end      (pass_end),
    .pass_finished (pass_finished),
    .local_total   (local_total),
    .pass_restart  (pass_restart),
    .advance       (advance),
    .available     (available),
    .entry         (entry)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // expected lane entry of one local index
  function automatic logic [60:0] converted(input int local_index);
    logic [31:0] lse;
    logic [31:0] dot;
    logic [54:0] product;
    logic [25:0] magnitude;
    logic [26:0] fix;
    logic [23:0] mant;
    logic [8:0]  exponent;
    lse = lse_value[local_index];
    dot = dot_value[local_index];
    product = {1'b1, lse[22:0]} * 55'd1549082005;
    if (lse[30:23] < 8'd110 || lse[30:23] == 8'd255) begin
      magnitude = '0;
    end else if (lse[30:23] > 8'd135) begin
      magnitude = {26{1'b1}};
    end else begin
      magnitude = product[54:29] >> (8'd135 - lse[30:23]);
    end
    fix = lse[31] ? -{1'b0, magnitude} : {1'b0, magnitude};
    mant = {1'b1, dot[22:0]};
    exponent = 9'({1'b0, dot[30:23]}) - 9'd127;
    return {fix, dot[31], mant, exponent};
  endfunction

  // make up the window's values
  task automatic make_values();
    for (int j = 0; j < MAX_LOCALS; j++) begin
      lse_value[j] = {1'($urandom), 8'(112 + $urandom % 22), 23'($urandom)};
      dot_value[j] = {1'($urandom), 8'(100 + $urandom % 56), 23'($urandom)};
    end
  endtask

  // List what the sender delivers in each pass, per kind in local order.
  // Local indices from 256 up are refilled in every later pass, and no
  // other, because the cache keeps the results of those below.
  task automatic plan_pass(input int pass);
    int cached;
    cached = total < 256 ? total : 256;
    send_length = '{0, 0};
    sent = '{0, 0};
    for (int j = 0; j < total; j++) begin
      if (pass == 0 && j < cached || pass != 0 && j >= 256) begin
        send_local[0][send_length[0]] = j;
        send_result[0][send_length[0]] = pass == 0;
        send_length[0]++;
      end
    end
    for (int j = 0; j < total; j++) begin
      if (pass == 2 && j < cached || pass == 3 && j >= 256) begin
        send_local[1][send_length[1]] = j;
        send_result[1][send_length[1]] = pass == 2;
        send_length[1]++;
      end
    end
  endtask

  // A refill may leave while it is within the credit of the lanes, and a
  // backward result once the lanes have passed its segment.
  function automatic bit ready_to_send(input int kind);
    int local_index;
    if (sent[kind] >= send_length[kind]) begin
      return 1'b0;
    end
    local_index = send_local[kind][sent[kind]];
    if (!send_result[kind][sent[kind]]) begin
      return local_index < taken + credit;
    end
    return pass_now == 0 || local_index < taken;
  endfunction

  function automatic logic [31:0] next_value(input int kind);
    int local_index;
    local_index = send_local[kind][sent[kind]];
    return kind == 0 ? lse_value[local_index] : dot_value[local_index];
  endfunction

  // Drive up to two values a cycle, the shared slot's first. A slow sender
  // leaves gaps, so that refill pairs arrive apart.
  task automatic send_cycle(input int gap_percent);
    first_valid = 1'b0;
    second_valid = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      int kind;
      kind = $urandom % 2;
      if (!ready_to_send(kind)) begin
        kind = 1 - kind;
      end
      if (ready_to_send(kind) && $urandom % 100 >= gap_percent) begin
        if (!first_valid) begin
          first_valid = 1'b1;
          first_kind = 1'(kind);
          first_value = next_value(kind);
        end else begin
          second_valid = 1'b1;
          second_kind = 1'(kind);
          second_value = next_value(kind);
        end
        sent[kind]++;
      end
    end
  endtask

  // run one pass from its first value to its switch
  task automatic run_pass(input int pass, input int gap_percent);
    pass_now = pass;
    plan_pass(pass);
    lanes_slow = !lanes_greedy && $urandom % 3 == 0;
    first_take = -1;
    lanes_on = pass != 0;
    $display("cache: window %0d pass %0d, T = %0d, %0d and %0d values, sender gaps %0d%%, credit %0d, lanes %s",
             windows, pass, total, send_length[0], send_length[1], gap_percent, credit, lanes_slow ? "slow" : "fast");
    while (sent[0] < send_length[0] || sent[1] < send_length[1] || (lanes_on && taken < total)) begin
      @(negedge clk);
      send_cycle(gap_percent);
    end
    @(negedge clk);
    first_valid = 1'b0;
    second_valid = 1'b0;
    pass_end = 1'b1;
    @(negedge clk);
    pass_end = 1'b0;
    repeat ($urandom % 8) @(negedge clk);
    lanes_on = 1'b0;
    if (lanes_greedy && pass != 0 && first_take >= 0) begin
      $display("cache: greedy lanes took %0d locals in %0d cycles", total, last_take - first_take + 1);
    end
    if (pass == 0) begin
      local_total = 11'(total);
    end
    pass_finished = 1'b1;
    @(negedge clk);
    pass_finished = 1'b0;
    taken = 0;
    repeat (4) @(negedge clk);
  endtask

  // A local index can be fetched once its refills, if any, have been sent.
  function automatic bit delivered(input int local_index);
    bit lse_refill;
    bit dot_refill;
    lse_refill = local_index >= 256;
    dot_refill = pass_now == 3 && local_index >= 256;
    if (lse_refill && (sent[0] == 0 || send_local[0][sent[0] - 1] < local_index)) begin
      return 1'b0;
    end
    if (dot_refill && (sent[1] == 0 || send_local[1][sent[1] - 1] < local_index)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Act as the lanes: take 0 to 5 new entries a cycle and check them, and
  // the current entry, against the window's values.
  always @(negedge clk) begin
    int want;
    int limit;
    advance = 3'd0;
    if (!rst && lanes_on && taken < total) begin
      limit = total - taken < 5 ? total - taken : 5;
      want = lanes_slow && $urandom % 2 == 0 ? 0 : 1 + $urandom % limit;
      if (lanes_greedy || $urandom % 4 == 0) begin
        want = limit;
      end
      if (want > 0 && int'(available) == 0 && delivered(taken)) begin
        waiting++;
        if (waiting > STALL_LIMIT) begin
          errors++;
          if (errors <= 10) begin
            $display("cache: lanes waited %0d cycles for local %0d", waiting, taken);
          end
          waiting = 0;
        end

        // stop a run that no longer moves
        if (errors >= 100) begin
          $display("cache: stopped after %0d errors", errors);
          $display("cache: %0d passed, %0d failed", checked - errors, errors);
          $finish;
        end
      end else begin
        waiting = 0;
      end
      if (want > int'(available)) begin
        want = int'(available);
      end
      advance = 3'(want);
    end
  end

  always @(posedge clk) begin
    int count;
    cycles++;
    count = int'(advance);
    if (!rst && lanes_on && taken > 0) begin
      compare(entry[0], taken - 1, 0);
    end
    if (!rst && count > 0) begin
      if (first_take < 0) begin
        first_take = cycles;
      end
      last_take = cycles;
      for (int k = 1; k <= count; k++) begin
        compare(entry[k], taken + k - 1, k);
      end
      taken += count;
    end
  end

  task automatic compare(input logic [60:0] actual, input int local_index, input int position);
    logic [60:0] expected;
    logic [60:0] mask;
    expected = converted(local_index);
    mask = pass_now == 3 ? {61{1'b1}} : {{27{1'b1}}, 34'd0};
    checked++;
    if ((actual & mask) !== (expected & mask)) begin
      errors++;
      if (errors <= 10) begin
        $display("cache: pass %0d entry %0d for local %0d is %h, expected %h", pass_now, position, local_index,
                 actual & mask, expected & mask);
      end
    end
  endtask

  // Run windows of several sizes through all four passes, in four rounds:
  // back to back, with sender gaps, with greedy lanes, and with each refill
  // sent only once the lanes need it, every other window of that round
  // restarted after its normalize pass.
  initial begin
    int sizes [10] = '{0, 1, 7, 64, 255, 256, 257, 272, 512, 1024};
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    checked = 0;
    cycles = 0;
    taken = 0;
    waiting = 0;
    lanes_on = 1'b0;
    lanes_greedy = 1'b0;
    rst = 1'b1;
    first_valid = 1'b0;
    second_valid = 1'b0;
    first_kind = 1'b0;
    second_kind = 1'b0;
    first_value = '0;
    second_value = '0;
    pass_end = 1'b0;
    pass_finished = 1'b0;
    pass_restart = 1'b0;
    local_total = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (windows = 0; windows < 4 * $size(sizes); windows++) begin
      int  round;
      int  gap_percent;
      bit  restart;
      round = windows / $size(sizes);
      total = sizes[windows % $size(sizes)];
      lanes_greedy = round == 2;
      credit = round == 3 ? 1 : 32;
      gap_percent = round == 1 ? 60 : round == 3 ? 30 : 0;
      restart = round == 3 && windows % 2 == 1;
      make_values();
      for (int pass = 0; pass < (restart ? 2 : 4); pass++) begin
        run_pass(pass, gap_percent);
      end

      // start the next window after normalize
      if (restart) begin
        $display("cache: window %0d restarted after normalize", windows);
        pass_restart = 1'b1;
        @(negedge clk);
        pass_restart = 1'b0;
        repeat (2) @(negedge clk);
      end
    end
    $display("cache: %0d entries checked in %0d cycles", checked, cycles);
    $display("cache: %0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

endmodule
