// Fragment store

module smx_fragment_store #(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  // Left unused, because first_a already marks each first touch of a pass.
  input  logic                   pass_start,
  input  logic                   slice_valid,
  input  logic [1:0]             slice_pass,
  input  logic [7:0]             local_a,
  input  logic                   first_a,
  input  logic                   final_a,
  input  logic                   has_b,
  input  logic [7:0]             local_b,
  input  logic                   final_b,
  input  logic [63:0]            sum_a,
  input  logic [63:0]            sum_b,
  output logic                   frag0_valid,
  output logic [39:0]            frag0,
  output logic                   frag1_valid,
  output logic [39:0]            frag1,
  input  logic                   frag0_ready,
  input  logic                   frag1_ready,
  output logic [$clog2(DEPTH):0] queue_free
);

  import smx_pkg::*;

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // A slice adds at most five terms of 27 bits, so its sums fit 30 bits.
  localparam int SLICE_WIDTH = 30;

  logic [1:0]  read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data [2];
  logic [1:0]  write_enable;
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];

  // even and odd banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    smx_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b])
    );
  end

  // F1: read the word of segment A

  logic accept;

  // The store only sums in the statistics and backward passes.
  assign accept = slice_valid && !slice_pass[0];

  // A segment B always starts in its slice, so only A needs the old word.
  assign read_enable[0] = accept && !first_a && !local_a[0];
  assign read_enable[1] = accept && !first_a && local_a[0];
  assign read_address = local_a[7:1];

  logic        f2_valid;
  logic [7:0]  f2_local_a;
  logic        f2_first_a;
  logic        f2_final_a;
  logic        f2_has_b;
  logic [7:0]  f2_local_b;
  logic        f2_final_b;
  logic [9:0]  f2_exp_a;
  logic [SLICE_WIDTH-1:0] f2_sum_a;
  logic [9:0]  f2_exp_b;
  logic [SLICE_WIDTH-1:0] f2_sum_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    f2_local_a <= local_a;
    f2_first_a <= first_a;
    f2_final_a <= final_a;
    f2_has_b <= has_b;
    f2_local_b <= local_b;
    f2_final_b <= final_b;
    f2_exp_a <= sum_a[63:54];
    f2_sum_a <= sum_a[SLICE_WIDTH-1:0];
    f2_exp_b <= sum_b[63:54];
    f2_sum_b <= sum_b[SLICE_WIDTH-1:0];
  end

  // F2: pick the old word and precompute the alignment

  logic        f3_valid;
  logic [7:0]  f3_local_a;
  logic        f3_final_a;
  logic        f3_has_b;
  logic [7:0]  f3_local_b;
  logic        f3_final_b;
  logic [SLICE_WIDTH-1:0] f3_new_sum;
  logic [9:0]  f3_exp_b;
  logic [SLICE_WIDTH-1:0] f3_sum_b;
  logic [53:0] f3_old_sum;
  logic        f3_take_result;
  logic        f3_take_sum_b;
  logic        f3_take_old;
  logic [7:0]  f3_old_fine;
  logic [7:0]  f3_old_coarse;
  logic [5:0]  f3_new_count;
  logic [9:0]  f3_result_exp;

  logic        f4_valid;
  logic [7:0]  f4_local_a;
  logic        f4_final_a;
  logic        f4_has_b;
  logic [7:0]  f4_local_b;
  logic        f4_final_b;
  logic [63:0] f4_result_a;
  logic [9:0]  f4_exp_b;
  logic [SLICE_WIDTH-1:0] f4_sum_b;

  logic [7:0]  f3_last_local;
  logic [9:0]  f3_last_exp;
  logic [7:0]  f4_last_local;
  logic [63:0] f4_last_word;
  logic        f5_valid;
  logic [7:0]  f5_last_local;
  logic [63:0] f5_last_word;
  logic        near;
  logic        far;
  logic        farthest;
  logic [63:0] old_word;
  logic signed [9:0]  old_exp;
  logic signed [9:0]  new_exp;
  logic signed [10:0] old_lead;
  logic signed [10:0] new_lead;
  logic [5:0]  old_count;
  logic [5:0]  new_count;
  logic [9:0]  result_exp;

  // Compare with the open segments of the three slices ahead, because
  // their results are not yet in the bank when this slice's read was made.
  // The compares are made a stage early against the slices that will be
  // ahead, so that the old word's select starts from flops.
  assign f4_last_local = f4_has_b ? f4_local_b : f4_local_a;
  assign f4_last_word = f4_has_b ? {f4_exp_b, 54'($signed(f4_sum_b))} : f4_result_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      near <= 1'b0;
      far <= 1'b0;
      farthest <= 1'b0;
    end else begin
      near <= f2_valid && (f2_has_b ? f2_local_b : f2_local_a) == local_a;
      far <= f3_valid && f3_last_local == local_a;
      farthest <= f4_valid && f4_last_local == local_a;
    end
  end

  // take the old word from the newest slice ahead or the bank
  always_comb begin
    if (far) begin
      old_word = f4_last_word;
    end else if (farthest) begin
      old_word = f5_last_word;
    end else begin
      old_word = read_data[f2_local_a[0]];
    end
  end
  assign old_exp = near ? f3_last_exp : old_word[63:54];
  assign new_exp = f2_exp_a;

  // compare the exponents both ways
  assign old_lead = 11'(old_exp) - 11'(new_exp);
  assign new_lead = 11'(new_exp) - 11'(old_exp);

  // Count up to 63 only, because a 54-bit sum is all sign bits by then.
  always_comb begin
    if (f2_first_a) begin
      result_exp = new_exp;
      old_count = '0;
      new_count = '0;
    end else if (!old_lead[10]) begin
      result_exp = old_exp;
      old_count = '0;
      new_count = (old_lead < 11'sd63) ? old_lead[5:0] : 6'd63;
    end else begin
      result_exp = new_exp;
      old_count = (new_lead < 11'sd63) ? new_lead[5:0] : 6'd63;
      new_count = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_local_a <= f2_local_a;
    f3_final_a <= f2_final_a;
    f3_has_b <= f2_has_b;
    f3_local_b <= f2_local_b;
    f3_final_b <= f2_final_b;
    f3_new_sum <= f2_sum_a;
    f3_exp_b <= f2_exp_b;
    f3_sum_b <= f2_sum_b;
    f3_old_sum <= old_word[53:0];
    f3_take_result <= near && !f3_has_b && !f2_first_a;
    f3_take_sum_b <= near && f3_has_b && !f2_first_a;
    f3_take_old <= !near && !f2_first_a;
    f3_old_fine <= 8'd1 << old_count[2:0];
    f3_old_coarse <= 8'd1 << old_count[5:3];
    f3_new_count <= new_count;
    f3_result_exp <= result_exp;
    f3_last_local <= f2_has_b ? f2_local_b : f2_local_a;
    f3_last_exp <= f2_has_b ? f2_exp_b : result_exp;
  end

  // F3: combine and write back

  logic signed [53:0] old_sum;
  logic signed [53:0] result_sum;

  logic signed [53:0] old_fine;
  logic signed [53:0] old_aligned;

  // Select the old sum with one-hot flags from F2, because this add closes
  // the loop through the forwarding registers. No flag gives a first touch.
  assign old_sum = ({54{f3_take_result}} & f4_result_a[53:0]) | ({54{f3_take_sum_b}} & 54'($signed(f4_sum_b))) | ({54{f3_take_old}} & f3_old_sum);

  // Shift the old sum in two one-hot steps of 1 and 8 places, decoded in
  // F2, which is shallower in the loop than six binary steps.
  always_comb begin
    logic signed [53:0] step;
    old_fine = '0;
    old_aligned = '0;
    for (int i = 0; i < 8; i++) begin
      step = old_sum >>> i;
      old_fine = old_fine | ({54{f3_old_fine[i]}} & step);
    end
    for (int i = 0; i < 8; i++) begin
      step = old_fine >>> (8 * i);
      old_aligned = old_aligned | ({54{f3_old_coarse[i]}} & step);
    end
  end

  logic signed [SLICE_WIDTH-1:0] new_aligned;

  assign new_aligned = $signed(f3_new_sum) >>> f3_new_count;
  assign result_sum = old_aligned + 54'(new_aligned);

  always_ff @(posedge clk) begin
    if (rst) begin
      f4_valid <= 1'b0;
    end else begin
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    f4_local_a <= f3_local_a;
    f4_final_a <= f3_final_a;
    f4_has_b <= f3_has_b;
    f4_local_b <= f3_local_b;
    f4_final_b <= f3_final_b;
    f4_result_a <= {f3_result_exp, result_sum};
    f4_exp_b <= f3_exp_b;
    f4_sum_b <= f3_sum_b;
  end

  // F4: write back and compress

  // Write the open partial sums from registers, which keeps the loop away
  // from the macro pins at the cost of a third forwarding distance.
  always_comb begin
    write_enable = '0;
    write_address[0] = '0;
    write_address[1] = '0;
    write_data[0] = '0;
    write_data[1] = '0;
    if (f4_valid && !f4_final_a) begin
      write_enable[f4_local_a[0]] = 1'b1;
      write_address[f4_local_a[0]] = f4_local_a[7:1];
      write_data[f4_local_a[0]] = f4_result_a;
    end
    if (f4_valid && f4_has_b && !f4_final_b) begin
      write_enable[f4_local_b[0]] = 1'b1;
      write_address[f4_local_b[0]] = f4_local_b[7:1];
      write_data[f4_local_b[0]] = {f4_exp_b, 54'($signed(f4_sum_b))};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f5_valid <= 1'b0;
    end else begin
      f5_valid <= f4_valid;
    end
  end

  always_ff @(posedge clk) begin
    f5_last_local <= f4_last_local;
    f5_last_word <= f4_last_word;
  end

  // compress the finished sums into fragments

  function automatic logic [39:0] compress(input logic [63:0] word);
    logic [24:0] spill;
    logic [4:0]  shift;
    logic signed [53:0] sum;
    logic signed [53:0] shifted;
    logic signed [10:0] exponent;
    logic [31:0] padded;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic [1:0]  sixteenth;
    logic [4:0]  top;
    sum = word[53:0];
    spill = word[52:28] ^ {25{word[53]}};

    // find the highest spill bit in a tree of halves
    padded = {7'd0, spill};
    top[4] = padded[31:16] != 16'd0;
    half = top[4] ? padded[31:16] : padded[15:0];
    top[3] = half[15:8] != 8'd0;
    quarter = top[3] ? half[15:8] : half[7:0];
    top[2] = quarter[7:4] != 4'd0;
    eighth = top[2] ? quarter[7:4] : quarter[3:0];
    top[1] = eighth[3:2] != 2'd0;
    sixteenth = top[1] ? eighth[3:2] : eighth[1:0];
    top[0] = sixteenth[1];
    shift = (spill != 25'd0) ? top + 5'd1 : 5'd0;
    shifted = sum >>> shift;
    exponent = 11'($signed(word[63:54])) + 11'(shift);
    return {exponent, shifted[28:0]};
  endfunction

  logic        push_a;
  logic        push_b;
  logic [39:0] fragment_a;
  logic [39:0] fragment_b;

  assign push_a = f4_valid && f4_final_a;
  assign push_b = f4_valid && f4_has_b && f4_final_b;
  assign fragment_a = compress(f4_result_a);

  // Compress B as well, because five terms of one slice can need 30 bits.
  assign fragment_b = compress({f4_exp_b, 54'($signed(f4_sum_b))});

  // Fragment queue

  logic [39:0]              queue [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   queue_count;
  logic [1:0]               push_count;
  logic [1:0]               pop_count;
  logic [1:0][1:0]          pop_by;
  logic [1:0][POINTER_WIDTH-1:0] read_by;
  logic [1:0][POINTER_WIDTH:0]   count_by;
  logic [POINTER_WIDTH-1:0] next_read;

  logic [POINTER_WIDTH-1:0] read_after;
  logic [POINTER_WIDTH:0]   count_after;

  assign push_count = 2'(push_a) + 2'(push_b);
  assign pop_count = pop_by[frag1_ready];

  // Step the pointers for both answers of the second slot, because its
  // ready comes from the east pins late in the cycle. The answer is picked
  // in a module of its own, so that synthesis, which sees no input delay,
  // keeps the pick as the last gate ahead of the registers.
  for (genvar r = 0; r < 2; r++) begin : g_pop
    assign pop_by[r] = (frag0_valid && frag0_ready) ? 2'd1 + 2'(frag1_valid && r != 0) : 2'd0;
    assign read_by[r] = read_pointer + POINTER_WIDTH'(pop_by[r]);
    assign count_by[r] = queue_count + (POINTER_WIDTH + 1)'(push_count) - (POINTER_WIDTH + 1)'(pop_by[r]);
  end

  smx_late_pick #(
    .WIDTH (2 * POINTER_WIDTH + 1)
  ) u_pop_pick (
    .pick   (frag1_ready),
    .low    ({read_by[0], count_by[0]}),
    .high   ({read_by[1], count_by[1]}),
    .picked ({read_after, count_after})
  );

  // store the fragments in local order
  always_ff @(posedge clk) begin
    if (push_a) begin
      queue[write_pointer] <= fragment_a;
    end
    if (push_b) begin
      queue[write_pointer + POINTER_WIDTH'(push_a)] <= fragment_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push_count);
      read_pointer <= read_after;
      queue_count <= count_after;
    end
  end

  // offer the two oldest fragments
  assign next_read = read_pointer + 1'b1;
  assign frag0_valid = queue_count != '0;
  assign frag1_valid = queue_count > (POINTER_WIDTH + 1)'(1);
  assign frag0 = queue[read_pointer];
  assign frag1 = queue[next_read];
  assign queue_free = (POINTER_WIDTH + 1)'(DEPTH) - queue_count;

  // check the queue and the bank writes
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(queue_count) + 32'(push_count) <= DEPTH + 32'(pop_count))
        else $error("fragment queue overflow");
      assert (!(frag1_ready && !frag0_ready))
        else $error("second fragment taken without the first");
      assert (!(f4_valid && f4_has_b && !f4_final_a))
        else $error("segment A open after segment B started");
      assert (!(accept && has_b && local_b != local_a + 8'd1))
        else $error("segment B is not the local index after A");
      assert (!accept || (sum_a[53:SLICE_WIDTH-1] == {(55 - SLICE_WIDTH){sum_a[SLICE_WIDTH-1]}}
                          && sum_b[53:SLICE_WIDTH-1] == {(55 - SLICE_WIDTH){sum_b[SLICE_WIDTH-1]}}))
        else $error("slice sum wider than %0d bits", SLICE_WIDTH);
    end
  end

endmodule
