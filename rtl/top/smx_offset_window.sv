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
  output logic [SIZE-1:0]       blocked,
  output logic [SIZE-1:0]       is_end,

  input  logic [2:0]            take,
  output logic [1:0]            next_slot,
  output logic [2:0]            next_index,
  output logic                  finished
);

  logic [1:0]       following;
  logic [7:0][31:0] here;
  logic [3:0][31:0] ahead;
  logic [3:0]       count_here;
  logic [3:0]       count_next;
  logic             full_here;
  logic             ahead_valid;
  logic [3:0]       taken_position;

  // select the two entries once
  assign following   = slot + 2'd1;
  assign here        = entry_offsets[slot];
  assign count_here  = {1'b0, entry_count[slot]};
  assign count_next  = {1'b0, entry_count[following]};
  assign full_here   = entry_count[slot] == 3'd7;
  assign ahead_valid = entry_valid[slot] & !entry_last[slot] & entry_valid[following];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ahead[w] = entry_offsets[following][w];
    end
  end

  // Read across into the next entry only from a full entry, so that each
  // position has few sources. A short entry is finished first.
  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      logic [3:0] position;
      logic [3:0] beyond;
      position = {1'b0, index} + 4'(p);
      beyond   = position - 4'd8;
      offset[p]    = here[position[2:0]];
      available[p] = 1'b0;
      takeable[p]  = 1'b0;
      is_end[p]    = 1'b0;
      if (position <= count_here) begin
        available[p] = entry_valid[slot];
        takeable[p]  = entry_valid[slot];
        is_end[p]    = entry_last[slot] & (position == count_here);
      end else if (full_here) begin
        // The next entry's last offset can be seen but not taken, so
        // that one read never finishes two entries.
        offset[p]    = ahead[beyond[1:0]];
        available[p] = ahead_valid & (beyond <= count_next);
        takeable[p]  = ahead_valid & (beyond < count_next);
        is_end[p]    = entry_last[following] & (beyond == count_next);
      end
      blocked[p] = !available[p] & ahead_valid;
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
