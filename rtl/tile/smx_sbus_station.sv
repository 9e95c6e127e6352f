// Statistics bus station

module smx_sbus_station (
  input  logic         clk,
  input  logic         rst,

  input  logic [178:0] sbus_w,
  output logic [143:0] sbus_e,

  output logic         first_valid,
  output logic         first_kind,
  output logic [31:0]  first_value,
  output logic         second_valid,
  output logic         second_kind,
  output logic [31:0]  second_value,
  output logic         pass_end
);

  import smx_pkg::*;

  logic [3:0][SSLOT_WIDTH-1:0] slot;
  logic [SSHARED_WIDTH-1:0]    shared;
  logic                        shared_taken;
  logic [SSHARED_WIDTH-1:0]    shared_next;

  // split the west side
  assign slot = sbus_w[4*SSLOT_WIDTH-1:0];
  assign shared = sbus_w[4*SSLOT_WIDTH +: SSHARED_WIDTH];
  assign shared_taken = shared[35];

  // pass the shared slot on with its tag shifted, empty once taken
  always_comb begin
    shared_next = '0;
    if (!shared_taken) begin
      shared_next = {1'b0, shared[38:36], shared[34:0]};
    end
  end

  // register the east side
  always_ff @(posedge clk) begin
    sbus_e[3*SSLOT_WIDTH-1:0] <= slot[3:1];
    sbus_e[3*SSLOT_WIDTH +: SSHARED_WIDTH] <= shared_next;
    if (rst) begin
      sbus_e[SSLOT_WIDTH-1 -: 2] <= 2'b00;
      sbus_e[2*SSLOT_WIDTH-1 -: 2] <= 2'b00;
      sbus_e[3*SSLOT_WIDTH-1 -: 2] <= 2'b00;
      sbus_e[3*SSLOT_WIDTH+SSHARED_WIDTH-1 -: 6] <= 6'b0;
    end
  end

  // register the values for this tile, the shared one first
  always_ff @(posedge clk) begin
    first_kind <= shared[32];
    first_value <= shared[31:0];
    second_kind <= slot[0][32];
    second_value <= slot[0][31:0];
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      first_valid <= shared_taken && shared[34];
      second_valid <= slot[0][34];
      pass_end <= slot[0][33] || (shared_taken && shared[33]);
    end
  end

endmodule
