// Output buffer

module smx_output_buffer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   capture_valid,
  input  logic [2:0]             capture_index,
  input  logic [4:0]             capture_rows,
  input  logic [1:0]             capture_pass,

  input  logic                   result_enable,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][15:0] result_value,
  input  logic [LANES-1:0][5:0]  result_slot,

  input  logic [272:0]           obus_w,
  output logic [272:0]           obus_e
);

  import smx_pkg::*;

  // A beat captured at edge c loads the slot register at edge c + 17.
  localparam int DUE_STAGES = 16;

  logic                       capture_output;
  logic [DUE_STAGES-1:0]      due_valid;
  // Packed, so that synthesis keeps one register per stage and bit instead of
  // a memory whose merged words no longer carry the stage numbers.
  logic [DUE_STAGES-1:0][2:0] due_index;
  logic [4:0]                 beat_rows [8];
  logic [7:0]                 beat_gradient;
  logic [63:0]                row_write;
  logic [63:0][15:0]          row_write_value;
  logic [15:0]                row_data [64];
  logic [63:0]                row_done;
  logic [63:0]                row_clear;
  logic                       due;
  logic [2:0]                 due_beat;
  logic [4:0]                 due_rows;
  logic                       due_gradient;
  logic [15:0]                due_mask;
  logic [15:0]                due_ready;
  logic [255:0]               due_data;
  logic [272:0]               slot;

  assign capture_output = capture_valid && (capture_pass == PASS_NORMALIZE || capture_pass == PASS_GRADIENT);

  // remember each beat's rows
  always_ff @(posedge clk) begin
    if (capture_output) begin
      beat_rows[capture_index] <= capture_rows;
      beat_gradient[capture_index] <= capture_pass == PASS_GRADIENT;
    end
  end

  // count each beat down to its slot
  always_ff @(posedge clk) begin
    if (rst) begin
      due_valid <= '0;
    end else begin
      due_valid <= {due_valid[DUE_STAGES-2:0], capture_output};
    end
    due_index[0] <= capture_index;
    for (int i = 1; i < DUE_STAGES; i++) begin
      due_index[i] <= due_index[i-1];
    end
  end

  // A slice fills consecutive rows of one beat, so row j takes lane
  // (j - first row) mod 4. The four rotated values serve all 64 rows, and
  // only the write enables are decoded per row.
  always_comb begin
    logic [1:0] base_entry;
    logic [3:0] base_row;
    logic [LANES-1:0][15:0] rotated;
    logic [LANES-1:0]       rotated_valid;
    base_entry = result_slot[0][5:4];
    base_row = result_slot[0][3:0];
    for (int c = 0; c < LANES; c++) begin
      logic [1:0] lane;
      lane = 2'(c) - base_row[1:0];
      rotated[c] = result_value[lane];
      rotated_valid[c] = result_enable && result_valid[lane];
    end
    for (int e = 0; e < 4; e++) begin
      for (int j = 0; j < 16; j++) begin
        logic [3:0] offset;
        offset = 4'(j) - base_row;
        row_write[16*e+j] = rotated_valid[j % LANES] && offset < 4'(LANES) && base_entry == 2'(e);
        row_write_value[16*e+j] = rotated[j % LANES];
      end
    end
  end

  // store rows behind their own clock gates
  for (genvar i = 0; i < 64; i++) begin : g_row
    logic        row_clk;
    logic [15:0] value;

    smx_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= row_write_value[i];
    end

    assign row_data[i] = value;
  end

  // pick the beat that is due
  assign due = due_valid[DUE_STAGES-1];
  assign due_beat = due_index[DUE_STAGES-1];
  assign due_rows = beat_rows[due_beat];
  assign due_gradient = beat_gradient[due_beat];

  // Rows that arrive in the cycle the beat is due go straight to the slot.
  always_comb begin
    row_clear = '0;
    due_data = '0;
    due_mask = '0;
    due_ready = '0;
    for (int j = 0; j < 16; j++) begin
      logic [5:0] index;
      if (due_gradient) begin
        index = {due_beat, j[2:0]};
      end else begin
        index = {due_beat[1:0], j[3:0]};
      end
      if (5'(j) < due_rows && !(due_gradient && j >= 8)) begin
        due_mask[j] = 1'b1;
        due_ready[j] = row_done[index] || row_write[index];
        due_data[16*j +: 16] = row_write[index] ? row_write_value[index] : row_data[index];
        row_clear[index] = due;
      end
    end
  end

  // keep a done bit for every row
  always_ff @(posedge clk) begin
    if (rst) begin
      row_done <= '0;
    end else begin
      row_done <= (row_done | row_write) & ~row_clear;
    end
  end

  // Load the slot register. Only the valid bit takes the reset, to keep
  // the reset out of the wide data select. The data bits load zeros in every
  // cycle without a due beat, so they are clear from the second reset cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot[272] <= 1'b0;
    end else begin
      slot[272] <= due;
    end
    slot[271:0] <= due ? {due_mask, due_data} : '0;
  end

  assign obus_e = obus_w | slot;

  // check that every beat is complete when due
  always_ff @(posedge clk) begin
    if (!rst && due) begin
      assert (due_ready == due_mask)
        else $error("output beat %0d incomplete when due", due_beat);
    end
  end

endmodule
