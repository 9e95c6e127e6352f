// Output buffer

module smx_output_buffer #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   capture_valid,
  input  logic [2:0]             capture_index,
  input  logic [4:0]             capture_rows,
  input  logic [1:0]             capture_pass,

  input  logic                   next_enable,
  input  logic [LANES-1:0]       next_valid,
  input  logic [LANES-1:0][5:0]  next_slot,
  input  logic [LANES-1:0][15:0] result_value,

  input  logic [272:0]           obus_w,
  output logic [272:0]           obus_e
);

  import smx_pkg::*;

  // A beat captured at edge c is due after edge c + 13, and the output
  // station loads it at edge c + 14.
  localparam int DUE_STAGES = 13;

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
  logic [272:0]               obus_station;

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

  // A slice fills consecutive rows of one block, which follow each other
  // modulo 64 across the beats of the block, so row j takes lane
  // (j - first row) mod 64. Decode the first row one-hot and the lanes'
  // valid bits a cycle ahead from the lanes' S3, so that the results reach
  // the rows and the output station through two gates.
  logic [63:0]      first_row;
  logic [LANES-1:0] lane_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_write <= '0;
    end else begin
      lane_write <= next_valid & {LANES{next_enable}};
    end
    for (int j = 0; j < 64; j++) begin
      first_row[j] <= next_slot[0] == 6'(j);
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      row_write[j] = 1'b0;
      row_write_value[j] = '0;
      for (int k = 0; k < LANES; k++) begin
        row_write[j] = row_write[j] || (first_row[(j - k) & 63] && lane_write[k]);
        row_write_value[j] = row_write_value[j] | (result_value[k] & {16{first_row[(j - k) & 63]}});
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

  // Load the output station with the chain and the due beat. Only the
  // valid bit takes the reset, to keep the reset out of the wide data
  // select. The data bits load zeros from a quiet chain, so they are clear
  // from the second reset cycle.
  assign slot = due ? {1'b1, due_mask, due_data} : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      obus_station[272] <= 1'b0;
    end else begin
      obus_station[272] <= obus_w[272] | slot[272];
    end
    obus_station[271:0] <= obus_w[271:0] | slot[271:0];
  end

  assign obus_e = obus_station;

  // check that every beat is complete when due
  always_ff @(posedge clk) begin
    if (!rst && due) begin
      assert (due_ready == due_mask)
        else $error("output beat %0d incomplete when due", due_beat);
    end
  end

endmodule
