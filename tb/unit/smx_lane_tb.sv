// Lane testbench

`include "counts.svh"

module smx_lane_tb;

  logic               clk;
  logic [147:0]       vectors [`LANE_COUNT];
  logic               in_valid;
  logic [1:0]         in_pass;
  logic [15:0]        in_value;
  logic [15:0]        in_grad;
  logic signed [26:0] in_lse;
  logic               in_dot_sign;
  logic [23:0]        in_dot_mant;
  logic signed [8:0]  in_dot_exp;
  logic [19:0]        in_info;
  logic [15:0]        in_held_value;
  logic [15:0]        in_held_grad;
  logic [9:0][15:0]   in_words;
  logic [8:0]         in_value_select;
  logic [4:0]         in_grad_select;
  logic [5:0][60:0]   in_entries;
  logic [4:0]         in_starts;
  logic               in_first;
  logic               in_take_held;
  logic [5:0]         in_take_held_hot;
  logic [5:0]         in_take_base_hot;
  logic [4:0]         in_take_row;
  logic               in_take_forced;
  logic               out_valid;
  logic [15:0]        out_result;
  logic signed [9:0]  out_term_exp;
  logic signed [26:0] out_term_sum;
  logic [19:0]        out_info;
  int                 checked;
  int                 errors;

  // Send the other inputs a cycle after the station words and the selects,
  // because the lane registers its own copies of these.
  logic               lane_valid;
  logic [1:0]         lane_pass;
  logic [15:0]        lane_held_value;
  logic [15:0]        lane_held_grad;
  logic [5:0][60:0]   lane_entries;
  logic               lane_take_held;
  logic [5:0]         lane_take_held_hot;
  logic [5:0]         lane_take_base_hot;
  logic               lane_take_forced;
  logic [19:0]        lane_info;

  always_ff @(posedge clk) begin
    lane_valid <= in_valid;
    lane_pass <= in_pass;
    lane_held_value <= in_held_value;
    lane_held_grad <= in_held_grad;
    lane_entries <= in_entries;
    lane_take_held <= in_take_held;
    lane_take_held_hot <= in_take_held_hot;
    lane_take_base_hot <= in_take_base_hot;
    lane_take_forced <= in_take_forced;
    lane_info <= in_info;
  end

  // Test the widest lane, which reads five station rows.
  smx_lane #(
    .INFO_WIDTH (20),
    .ROWS       (5)
  ) dut (
    .clk             (clk),
    .in_valid        (lane_valid),
    .in_pass         (lane_pass),
    .in_held_value   (lane_held_value),
    .in_held_grad    (lane_held_grad),
    .in_bus_words    (in_words),
    .in_value_select_next (in_value_select),
    .in_grad_select_next (in_grad_select),
    .in_bus_starts   (in_starts),
    .in_bus_first    (in_first),
    .in_entries      (lane_entries),
    .in_take_held    (lane_take_held),
    .in_take_held_hot (lane_take_held_hot),
    .in_take_base_hot (lane_take_base_hot),
    .in_take_row_next (in_take_row),
    .in_take_forced  (lane_take_forced),
    .in_info         (lane_info),
    .out_valid    (out_valid),
    .out_result   (out_result),
    .out_term_exp (out_term_exp),
    .out_term_sum (out_term_sum),
    .out_info     (out_info)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Route the vector's row through the held words or a random station
  // word, with other words and entries random, and its statistics through
  // a random entry. A held row names its entry, and a station row reaches
  // it from a random count of held local indices and random starts.
  task automatic route();
    int value_word;
    int grad_row;
    int entry;
    for (int w = 0; w < 10; w++) begin
      in_words[w] = 16'($urandom);
    end
    for (int j = 0; j < 6; j++) begin
      in_entries[j] = {$urandom, $urandom};
    end
    in_held_value = '0;
    in_held_grad = '0;
    in_value_select = '0;
    in_grad_select = '0;
    if ($urandom_range(0, 1) == 0) begin
      in_held_value = in_value;
      in_held_grad = in_grad;
    end else begin
      grad_row = $urandom_range(0, 4);
      value_word = $urandom_range(0, 8);
      if (value_word == 2 * grad_row + 1) begin
        value_word = 2 * grad_row;
      end
      in_words[value_word] = in_value;
      in_words[2*grad_row+1] = in_grad;
      in_value_select[value_word] = 1'b1;
      in_grad_select[grad_row] = 1'b1;
    end
    entry = $urandom_range(0, 5);
    in_entries[entry] = {in_lse, in_dot_sign, in_dot_mant, in_dot_exp};
    in_starts = 5'($urandom);
    in_first = 1'($urandom);
    in_take_forced = 1'($urandom);
    in_take_held = $urandom_range(0, 1) == 0;
    in_take_held_hot = 6'(1) << entry;
    in_take_base_hot = 6'($urandom);
    in_take_row = 5'($urandom);
    if (!in_take_held) begin
      int row;
      int opens;
      int base;
      // pick a station row and starts that give the entry
      row = $urandom_range(0, 4);
      in_take_row = 5'(1) << row;
      if (entry == 0) begin
        in_starts = in_starts & ~5'd1;
        in_first = 1'b0;
        in_take_forced = 1'b0;
      end
      opens = int'(in_starts[0] || in_first || in_take_forced);
      for (int i = 1; i <= row; i++) begin
        opens += int'(in_starts[i]);
      end
      for (int i = row; i >= 1 && opens > entry; i--) begin
        if (in_starts[i]) begin
          in_starts[i] = 1'b0;
          opens--;
        end
      end
      base = entry - opens;
      in_take_base_hot = 6'(1) << base;
    end
  endtask

  // drive one vector a cycle, with the index as info
  initial begin
    checked = 0;
    errors = 0;
    in_valid = 1'b0;
    $readmemh("lane.hex", vectors);
    for (int i = 0; i < `LANE_COUNT + 6; i++) begin
      @(negedge clk);
      in_valid = i < `LANE_COUNT;
      if (in_valid) begin
        {in_pass, in_value, in_grad, in_lse, in_dot_sign, in_dot_mant, in_dot_exp} = vectors[i][147:53];
        in_info = 20'(i);
        route();
      end
      if (i % 50000 == 0) begin
        $display("lane: %0d vectors sent", i);
      end
    end
    $display("lane: %0d vectors checked", checked);
    $display("lane: %0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

  // Check the result in the normalize and gradient passes and the term in
  // the other two.
  always @(posedge clk) begin
    if (out_valid) begin
      logic [147:0] vector;
      logic         wrong;
      vector = vectors[out_info];
      if (vector[146]) begin
        wrong = out_result !== vector[52:37];
      end else begin
        wrong = {out_term_exp, out_term_sum} !== vector[36:0];
      end
      checked++;
      if (wrong) begin
        errors++;
        if (errors <= 10) begin
          $display("lane: vector %0d pass %0d gives %h (%0d, %0d), expected %h (%0d, %0d)", out_info,
                   vector[147:146], out_result, out_term_exp, out_term_sum, vector[52:37],
                   $signed(vector[36:27]), $signed(vector[26:0]));
        end
      end
    end
  end

endmodule
