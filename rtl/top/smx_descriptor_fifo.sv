// Merge descriptor FIFO

module smx_descriptor_fifo #(
  parameter int WIDTH      = 7,
  parameter int BANK_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2:0]            push_count,
  input  logic [3:0][WIDTH-1:0] push_data,
  input  logic [2:0]            pop_count,
  output logic [3:0][WIDTH-1:0] head_data,
  output logic [2:0]            head_count,
  output logic [5:0]            space,
  output logic                  empty
);

  localparam int DEPTH         = 4 * BANK_DEPTH;
  localparam int POINTER_WIDTH = $clog2(BANK_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [1:0]                  head_bank;
  logic [1:0]                  tail_bank;
  logic [COUNT_WIDTH-1:0]      total;
  logic [COUNT_WIDTH-1:0]      total_pushed;
  logic [4:0][COUNT_WIDTH-1:0] total_after;
  logic [COUNT_WIDTH-1:0]      free;
  logic [5:0]                  space_next;
  logic [3:0]                  write_enable;
  logic [3:0][WIDTH-1:0]       write_word;
  logic [3:0]                  pop_enable;
  logic [WIDTH-1:0]            bank_head [4];

  // interleave entries over four banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [WIDTH-1:0]         storage [BANK_DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [1:0]               tail_offset;
    logic [1:0]               head_offset;

    assign tail_offset = 2'(bank) - tail_bank;
    assign head_offset = 2'(bank) - head_bank;
    assign write_enable[bank] = 3'(tail_offset) < push_count;
    assign write_word[bank] = push_data[tail_offset];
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
          read_pointer <= read_pointer + 1'b1;
        end
        if (write_enable[bank]) begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
    end

    // gate the clock of each entry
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

  assign head_count = (total > COUNT_WIDTH'(4)) ? 3'd4 : 3'(total);
  assign empty = total == '0;

  // The pop count arrives late, so every outcome is prepared beforehand.
  assign total_pushed = total + COUNT_WIDTH'(push_count);
  for (genvar popped = 0; popped <= 4; popped++) begin : g_after
    assign total_after[popped] = total_pushed - COUNT_WIDTH'(popped);
  end

  // Report the space before this cycle's pops, which errs on the safe side
  // and keeps the port off the issue loop.
  assign free = COUNT_WIDTH'(DEPTH) - total_pushed;

  // clamp the report to the port
  if (DEPTH > 63) begin : g_clamp
    assign space_next = (free > COUNT_WIDTH'(63)) ? 6'd63 : 6'(free);
  end else begin : g_direct
    assign space_next = 6'(free);
  end

  // track the occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= '0;
      tail_bank <= '0;
      total     <= '0;
      space     <= '0;
    end else begin
      head_bank <= head_bank + pop_count[1:0];
      tail_bank <= tail_bank + push_count[1:0];
      total     <= total_after[pop_count];
      space     <= space_next;
    end
  end

  // check the depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (total_pushed <= COUNT_WIDTH'(DEPTH) + COUNT_WIDTH'(pop_count))
        else $error("descriptor FIFO overflow");
      assert (pop_count <= head_count)
        else $error("descriptor FIFO underflow");
    end
  end

endmodule
