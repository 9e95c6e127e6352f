// Slices per input beat

module smx_slice_count (
  input  logic [15:0] starts,
  input  logic [4:0]  rows,
  output logic [3:0]  slices
);

  logic [18:0]          padded;
  logic [15:0][2:0]     length;
  logic [3:0][3:0][1:0] exit_row;
  logic [3:0][3:0]      has_second;
  logic [3:0][3:0][1:0] second_row;
  logic                 folded;

  assign padded = {3'b000, starts};

  // length of a slice that begins at each row
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      logic one;
      logic two;
      logic three;
      one   = padded[r + 1];
      two   = padded[r + 2];
      three = padded[r + 3];
      if (one && two) begin
        length[r] = 3'd2;
      end else if ((one || two) && three) begin
        length[r] = 3'd3;
      end else begin
        length[r] = 3'd4;
      end
    end
  end

  // Walk each group of four rows from each entry row. A slice holds at
  // least two rows here, so at most two slices begin in a group.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 4; e++) begin
        logic [4:0] first_next;
        logic [4:0] second_next;
        logic [3:0] second_begin;
        first_next   = 5'(e) + {2'b00, length[4 * c + e]};
        second_begin = 4'(4 * c) + {2'b00, first_next[1:0]};
        second_next  = first_next + {2'b00, length[second_begin]};
        second_row[c][e] = first_next[1:0];
        if (first_next < 5'd4) begin
          has_second[c][e] = 1'b1;
          exit_row[c][e]   = 2'(second_next - 5'd4);
        end else begin
          has_second[c][e] = 1'b0;
          exit_row[c][e]   = 2'(first_next - 5'd4);
        end
      end
    end
  end

  // A tile folds a pending flush into a beat that starts a segment at row 0,
  // and that first slice then ends at the next start. Count one more slice
  // for such a beat, because the tile cannot know in advance.
  assign folded = starts[0] && (starts[1] || starts[2] || starts[3]);

  // chain the groups and count slice starts inside the rows
  always_comb begin
    logic [3:0] total;
    logic [1:0] entry;
    total = {3'd0, folded};
    entry = 2'd0;
    for (int c = 0; c < 4; c++) begin
      logic [4:0] first_start;
      logic [4:0] second_start;
      first_start  = 5'(4 * c) + {3'b000, entry};
      second_start = 5'(4 * c) + {3'b000, second_row[c][entry]};
      if (first_start < rows) begin
        total = total + 4'd1;
      end
      if (has_second[c][entry] && second_start < rows) begin
        total = total + 4'd1;
      end
      entry = exit_row[c][entry];
    end
    slices = total;
  end

endmodule
