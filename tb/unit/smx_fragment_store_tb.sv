// Segmented reduction and fragment store testbench

`include "counts.svh"

module smx_fragment_store_tb;

  logic                 clk;
  logic                 rst;
  logic [219:0]         stream [`STREAM_CYCLES];
  logic [39:0]          expected [`FRAGMENT_COUNT];
  logic [4:0]           lane_valid;
  logic [4:0]           lane_b;
  logic [4:0][9:0]      term_exp;
  logic [4:0][26:0]     term_sum;
  logic                 slice_valid;
  logic [1:0]           slice_pass;
  logic [7:0]           local_a;
  logic                 first_a;
  logic                 final_a;
  logic                 has_b;
  logic [7:0]           local_b;
  logic                 final_b;
  logic                 reduce_valid;
  logic [1:0]           reduce_pass;
  logic [7:0]           reduce_local_a;
  logic                 reduce_first_a;
  logic                 reduce_final_a;
  logic                 reduce_has_b;
  logic [7:0]           reduce_local_b;
  logic                 reduce_final_b;
  logic [63:0]          sum_a;
  logic [63:0]          sum_b;
  logic                 frag0_valid;
  logic [39:0]          frag0;
  logic                 frag1_valid;
  logic [39:0]          frag1;
  logic                 frag0_ready;
  logic                 frag1_ready;
  logic [4:0]           queue_free;
  int                   slow;
  int                   received;
  int                   errors;

  smx_segment_reduce u_reduce (
    .clk         (clk),
    .rst         (rst),
    .lane_valid  (lane_valid),
    .lane_b      (lane_b),
    .term_exp    (term_exp),
    .term_sum    (term_sum),
    .slice_valid (slice_valid),
    .slice_pass  (slice_pass),
    .local_a     (local_a),
    .first_a     (first_a),
    .final_a     (final_a),
    .has_b       (has_b),
    .local_b     (local_b),
    .final_b     (final_b),
    .out_valid   (reduce_valid),
    .out_pass    (reduce_pass),
    .out_local_a (reduce_local_a),
    .out_first_a (reduce_first_a),
    .out_final_a (reduce_final_a),
    .out_has_b   (reduce_has_b),
    .out_local_b (reduce_local_b),
    .out_final_b (reduce_final_b),
    .sum_a       (sum_a),
    .sum_b       (sum_b)
  );

  smx_fragment_store u_store (
    .clk         (clk),
    .rst         (rst),
    .pass_start  (1'b0),
    .slice_valid (reduce_valid),
    .slice_pass  (reduce_pass),
    .local_a     (reduce_local_a),
    .first_a     (reduce_first_a),
    .final_a     (reduce_final_a),
    .has_b       (reduce_has_b),
    .local_b     (reduce_local_b),
    .final_b     (reduce_final_b),
    .sum_a       (sum_a),
    .sum_b       (sum_b),
    .frag0_valid (frag0_valid),
    .frag0       (frag0),
    .frag1_valid (frag1_valid),
    .frag1       (frag1),
    .frag0_ready (frag0_ready),
    .frag1_ready (frag1_ready),
    .queue_free  (queue_free)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // play the slice stream, idle entries included
  initial begin
    received = 0;
    errors = 0;
    if (!$value$plusargs("slow=%d", slow)) begin
      slow = 0;
    end
    $readmemh("stream.hex", stream);
    $readmemh("fragments.hex", expected);
    rst = 1'b1;
    slice_valid = 1'b0;
    lane_valid = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < `STREAM_CYCLES; i++) begin
      @(negedge clk);
      {slice_valid, slice_pass, local_a, first_a, final_a, has_b, local_b, final_b,
       lane_valid, lane_b, term_exp, term_sum} = stream[i][217:0];
      if (i % 10000 == 0) begin
        $display("store: %0d stream cycles sent, %0d fragments received", i, received);
      end
    end
    @(negedge clk);
    slice_valid = 1'b0;
    lane_valid = '0;
    repeat (200) @(negedge clk);
    if (received != `FRAGMENT_COUNT) begin
      errors++;
      $display("store: %0d fragments received, %0d expected", received, `FRAGMENT_COUNT);
    end
    $display("store: %0d fragments checked", received);
    $display("store: %0d passed, %0d failed", received - errors, errors);
    $finish;
  end

  // Take fragments as the station would, and with +slow=1 leave many
  // cycles with none taken or only one.
  always @(negedge clk) begin
    frag0_ready = frag0_valid && (slow == 0 || $urandom % 4 != 0);
    frag1_ready = frag0_ready && frag1_valid && (slow == 0 ? $urandom % 2 == 0 : $urandom % 8 == 0);
  end

  function automatic void check(input logic [39:0] fragment);
    if (received >= `FRAGMENT_COUNT || fragment !== expected[received]) begin
      errors++;
      if (errors <= 10) begin
        $display("store: fragment %0d is (%0d, %0d), expected (%0d, %0d)", received,
                 $signed(fragment[39:29]), $signed(fragment[28:0]),
                 $signed(expected[received][39:29]), $signed(expected[received][28:0]));
      end
    end
    received++;
  endfunction

  always @(posedge clk) begin
    if (!rst && frag0_valid && frag0_ready) begin
      check(frag0);
    end
    if (!rst && frag1_valid && frag1_ready) begin
      check(frag1);
    end
  end

endmodule
