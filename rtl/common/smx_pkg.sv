// Corer-SMX shared constants

package smx_pkg;

  // passes
  localparam logic [1:0] PASS_STATISTICS = 2'd0;
  localparam logic [1:0] PASS_NORMALIZE  = 2'd1;
  localparam logic [1:0] PASS_BACKWARD   = 2'd2;
  localparam logic [1:0] PASS_GRADIENT   = 2'd3;

  // lanes per tile
  localparam int LANES          = 5;

  // input beat
  localparam int IN_WIDTH       = 288;
  localparam int IN_HEADER      = 256;
  localparam int IN_PASS_LSB    = 257;
  localparam int IN_LAST        = 259;
  localparam int IN_COUNT_LSB   = 260;

  // output beat
  localparam int OUT_WIDTH      = 272;

  // input bus
  localparam int IBUS_WIDTH     = 286;
  localparam int IBUS_STARTS    = 256;
  localparam int IBUS_ROWS      = 272;
  localparam int IBUS_PASS      = 277;
  localparam int IBUS_FIRST     = 279;
  localparam int IBUS_LAST      = 280;
  localparam int IBUS_TAG       = 281;
  localparam int IBUS_VALID     = 285;

  // output chain
  localparam int OBUS_WIDTH     = 273;

  // statistics bus
  localparam int SSLOT_WIDTH    = 35;
  localparam int SSHARED_WIDTH  = 39;
  localparam int SBUS_W_WIDTH   = 4 * SSLOT_WIDTH + SSHARED_WIDTH;
  localparam int SBUS_E_WIDTH   = 3 * SSLOT_WIDTH + SSHARED_WIDTH;

  // fragment bus
  localparam int FSLOT_WIDTH    = 41;
  localparam int FSHARED_WIDTH  = 45;
  localparam int FBUS_W_WIDTH   = 4 * FSLOT_WIDTH + FSHARED_WIDTH;
  localparam int FBUS_E_WIDTH   = 3 * FSLOT_WIDTH + FSHARED_WIDTH;

  // number formats
  localparam int SUM_WIDTH      = 54;
  localparam int EXP_WIDTH      = 10;
  localparam int FRAG_EXP_WIDTH = 11;
  localparam int FRAG_SIG_WIDTH = 29;
  localparam int LSE_FIX_WIDTH  = 27;
  localparam logic signed [EXP_WIDTH-1:0] EXP_ZERO = -10'sd512;
  localparam logic [31:0] FP32_MINUS_INF = 32'hFF800000;

endpackage
