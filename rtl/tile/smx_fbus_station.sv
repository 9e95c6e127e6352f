// Fragment bus station

module smx_fbus_station (
  input  logic         clk,
  input  logic         rst,

  input  logic [167:0] fbus_e,
  output logic [208:0] fbus_w,

  input  logic         frag0_valid,
  input  logic [39:0]  frag0,
  input  logic         frag1_valid,
  input  logic [39:0]  frag1,
  output logic         frag0_ready,
  output logic         frag1_ready
);

  import smx_pkg::*;

  logic [2:0][FSLOT_WIDTH-1:0] east_slot;
  logic [FSHARED_WIDTH-1:0]    east_shared;
  logic                        shared_busy;
  logic [FSHARED_WIDTH-1:0]    shared_next;

  // split the east side
  assign east_slot = fbus_e[3*FSLOT_WIDTH-1:0];
  assign east_shared = fbus_e[3*FSLOT_WIDTH +: FSHARED_WIDTH];
  assign shared_busy = east_shared[40];

  // own slot is always free, the shared slot only when it passes empty
  assign frag0_ready = 1'b1;
  assign frag1_ready = !shared_busy;

  // fill the shared slot or shift its tag towards the top
  always_comb begin
    if (shared_busy) begin
      shared_next = {east_shared[43:41], 1'b0, east_shared[40:0]};
    end else begin
      shared_next = {3'b000, frag1_valid, frag1_valid, frag1};
    end
  end

  // register the west side
  always_ff @(posedge clk) begin
    fbus_w[FSLOT_WIDTH-2:0] <= frag0;
    fbus_w[FSLOT_WIDTH +: 3*FSLOT_WIDTH] <= east_slot;
    fbus_w[4*FSLOT_WIDTH +: FSHARED_WIDTH] <= shared_next;
    if (rst) begin
      fbus_w[FSLOT_WIDTH-1] <= 1'b0;
      fbus_w[2*FSLOT_WIDTH-1] <= 1'b0;
      fbus_w[3*FSLOT_WIDTH-1] <= 1'b0;
      fbus_w[4*FSLOT_WIDTH-1] <= 1'b0;
      fbus_w[4*FSLOT_WIDTH+FSHARED_WIDTH-1 -: 5] <= 5'b0;
    end else begin
      fbus_w[FSLOT_WIDTH-1] <= frag0_valid;
    end
  end

endmodule
