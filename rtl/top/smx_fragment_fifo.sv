// Merge fragment FIFO

module smx_fragment_fifo #(
  parameter int WIDTH      = 40,
  parameter int BANK_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  first_valid,
  input  logic [WIDTH-1:0]      first_data,
  input  logic                  second_valid,
  input  logic [WIDTH-1:0]      second_data,
  input  logic [2:0]            pop_count,
  output logic [3:0][WIDTH-1:0] head_data,
  output logic [5:0]            count,
  output logic [3:0]            ready
);

  localparam int DEPTH         = 4 * BANK_DEPTH;
  localparam int POINTER_WIDTH = $clog2(BANK_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(BANK_DEPTH - 1);

  logic [1:0]            push_count;
  logic [WIDTH-1:0]      push_early;
  logic [1:0]            head_bank;
  logic [1:0]            tail_bank;
  logic [3:0]            write_enable;
  logic [3:0][WIDTH-1:0] write_word;
  logic [3:0]            pop_enable;
  logic [WIDTH-1:0]      bank_head [4];
  logic [5:0]            count_pushed;
  logic [4:0][5:0]       count_after;
  logic [4:0][3:0]       ready_after;

  // order the pushes
  assign push_count = 2'(first_valid) + 2'(second_valid);
  assign push_early = first_valid ? first_data : second_data;

  // interleave entries over four banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [WIDTH-1:0]         storage [BANK_DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [1:0]               tail_offset;
    logic [1:0]               head_offset;

    assign tail_offset = 2'(bank) - tail_bank;
    assign head_offset = 2'(bank) - head_bank;
    assign write_enable[bank] = (tail_offset == 2'd0 && push_count != 2'd0) ||
                                (tail_offset == 2'd1 && push_count == 2'd2);
    assign write_word[bank] = (tail_offset == 2'd0) ? push_early : second_data;
    assign pop_enable[bank] = 3'(head_offset) < pop_count;
    // read the oldest entry through a one-hot select
    always_comb begin
      bank_head[bank] = '0;
      for (int entry = 0; entry < BANK_DEPTH; entry++) begin
        bank_head[bank] = bank_head[bank] | (storage[entry] & {WIDTH{read_pointer == POINTER_WIDTH'(entry)}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer  <= '0;
        write_pointer <= '0;
      end else begin
        if (pop_enable[bank]) begin
          read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
        end
        if (write_enable[bank]) begin
          write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
        end
      end
    end

    // Gate each entry's clock instead of recirculating it, which keeps the
    // storage to one flop a bit.
    for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      smx_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[bank] && write_pointer == POINTER_WIDTH'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= write_word[bank];
      end

      assign storage[entry] = word;
    end
  end

  // present the four oldest entries
  for (genvar position = 0; position < 4; position++) begin : g_head
    always_comb begin
      head_data[position] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        head_data[position] = head_data[position] |
                              (bank_head[bank] & {WIDTH{2'(head_bank + 2'(position)) == 2'(bank)}});
      end
    end
  end

  // The pop count arrives late, so every outcome is prepared beforehand.
  assign count_pushed = count + 6'(push_count);
  for (genvar popped = 0; popped <= 4; popped++) begin : g_after
    assign count_after[popped] = count_pushed - 6'(popped);
    for (genvar level = 0; level < 4; level++) begin : g_ready
      assign ready_after[popped][level] = count_after[popped] > 6'(level);
    end
  end

  // track the occupancy, with a thermometer of the first four entries
  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= '0;
      tail_bank <= '0;
      count     <= '0;
      ready     <= '0;
    end else begin
      head_bank <= head_bank + pop_count[1:0];
      tail_bank <= tail_bank + push_count;
      count     <= count_after[pop_count];
      ready     <= ready_after[pop_count];
    end
  end

  // check the depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (7'(count_pushed) <= 7'(DEPTH) + 7'(pop_count))
        else $error("fragment FIFO overflow");
      assert (6'(pop_count) <= count)
        else $error("fragment FIFO underflow");
    end
  end

endmodule
