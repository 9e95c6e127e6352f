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
  localparam int STORED_WIDTH  = POINTER_WIDTH + 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [1:0]             head_bank;
  logic [1:0]             tail_bank;
  logic [COUNT_WIDTH-1:0] total;
  logic [COUNT_WIDTH-1:0] total_next;
  logic [COUNT_WIDTH-1:0] free;
  logic [COUNT_WIDTH-1:0] free_next;
  logic [3:0]             write_enable;
  logic [3:0][WIDTH-1:0]  write_word;
  logic [3:0]             pop_enable;
  logic [3:0]             head_valid;
  logic [3:0][WIDTH-1:0]  head_word;

  // Each bank keeps its oldest entry in a register, so that the issue loop
  // starts from flops rather than from a read multiplexer.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [WIDTH-1:0]         storage [BANK_DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [STORED_WIDTH-1:0]  stored;
    logic [1:0]               tail_offset;
    logic [1:0]               head_offset;
    logic                     refill;
    logic                     take_stored;
    logic                     bypass;
    logic                     store;

    assign tail_offset = 2'(bank) - tail_bank;
    assign head_offset = 2'(bank) - head_bank;
    assign write_enable[bank] = 3'(tail_offset) < push_count;
    assign write_word[bank] = push_data[tail_offset];
    assign pop_enable[bank] = 3'(head_offset) < pop_count;

    // refill the head register
    assign refill = !head_valid[bank] || pop_enable[bank];
    assign take_stored = refill && stored != '0;
    assign bypass = refill && stored == '0 && write_enable[bank];
    assign store = write_enable[bank] && !bypass;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[bank] <= 1'b0;
        read_pointer     <= '0;
        write_pointer    <= '0;
        stored           <= '0;
      end else begin
        if (refill) begin
          head_valid[bank] <= take_stored || bypass;
        end
        if (take_stored) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (store) begin
          write_pointer <= write_pointer + 1'b1;
        end
        stored <= stored + STORED_WIDTH'(store) - STORED_WIDTH'(take_stored);
      end
    end

    always_ff @(posedge clk) begin
      if (take_stored) begin
        head_word[bank] <= storage[read_pointer];
      end else if (bypass) begin
        head_word[bank] <= write_word[bank];
      end
    end

    // gate the clock of each entry
    for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      smx_clock_gate u_gate (
        .clk         (clk),
        .enable      (store && write_pointer == POINTER_WIDTH'(entry)),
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
    assign head_data[position] = head_word[2'(head_bank + 2'(position))];
  end

  // The valid heads always follow head_bank without a gap.
  assign head_count = 3'(head_valid[0]) + 3'(head_valid[1]) + 3'(head_valid[2]) + 3'(head_valid[3]);

  // track the occupancy
  assign total_next = total + COUNT_WIDTH'(push_count) - COUNT_WIDTH'(pop_count);
  assign free = COUNT_WIDTH'(DEPTH) - total;
  assign free_next = COUNT_WIDTH'(DEPTH) - total_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= '0;
      tail_bank <= '0;
      total     <= '0;
      space     <= '0;
    end else begin
      head_bank <= head_bank + pop_count[1:0];
      tail_bank <= tail_bank + push_count[1:0];
      total     <= total_next;
      space     <= (free_next > COUNT_WIDTH'(63)) ? 6'd63 : 6'(free_next);
    end
  end

  assign empty = total == '0;

  // check the depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (COUNT_WIDTH'(push_count) <= free + COUNT_WIDTH'(pop_count))
        else $error("descriptor FIFO overflow");
      assert (pop_count <= head_count)
        else $error("descriptor FIFO underflow");
    end
  end

endmodule
