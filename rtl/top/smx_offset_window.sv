// Offset window over the header FIFO

module smx_offset_window #(
  parameter int SIZE = 5
) (
  input  logic [3:0]            entry_valid,
  input  logic [3:0][7:0][31:0] entry_offsets,
  input  logic [3:0][2:0]       entry_count,
  input  logic [3:0]            entry_last,

  input  logic [1:0]            slot,
  input  logic [2:0]            index,

  output logic [SIZE-1:0][31:0] offset,
  output logic [SIZE-1:0]       available,
  output logic [SIZE-1:0]       takeable,
  output logic [SIZE-1:0]       is_end,

  input  logic [2:0]            take,
  output logic [1:0]            next_slot,
  output logic [2:0]            next_index,
  output logic                  finished
);

  logic [1:0] following;
  logic [3:0] count_here;
  logic [3:0] count_next;
  logic [3:0] taken_position;

  assign following  = slot + 2'd1;
  assign count_here = {1'b0, entry_count[slot]};
  assign count_next = {1'b0, entry_count[following]};

  // pick offsets from this entry, then from the next one
  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      logic [3:0] position;
      logic [3:0] beyond;
      position = {1'b0, index} + 4'(p);
      beyond   = position - count_here - 4'd1;
      if (position <= count_here) begin
        offset[p]    = entry_offsets[slot][position[2:0]];
        available[p] = entry_valid[slot];
        takeable[p]  = entry_valid[slot];
        is_end[p]    = entry_last[slot] & (position == count_here);
      end else begin
        // The next entry's last offset can be seen but not taken, so
        // that one read never finishes two entries.
        offset[p]    = entry_offsets[following][beyond[2:0]];
        available[p] = entry_valid[slot] & !entry_last[slot] &
                       entry_valid[following] & (beyond <= count_next);
        takeable[p]  = available[p] & (beyond < count_next);
        is_end[p]    = entry_last[following] & (beyond == count_next);
      end
    end
  end

  // advance past the offsets taken
  assign taken_position = {1'b0, index} + {1'b0, take};

  always_comb begin
    if (taken_position <= count_here) begin
      next_slot  = slot;
      next_index = taken_position[2:0];
      finished   = 1'b0;
    end else begin
      next_slot  = following;
      next_index = 3'(taken_position - count_here - 4'd1);
      finished   = 1'b1;
    end
  end

endmodule
