// Corer-SMX top level

module smx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [271:0] out_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // resets and clocks
  logic             cfg_clock;
  logic             clk_reset_n;
  logic             rst;
  logic [3:0]       tile_rst;
  logic             cfg_reset_n;
  logic             cfg_rst;

  // input stage and decoder
  logic             ready_idle;
  logic             ready_data;
  logic             ready_header;
  logic             early_idle;
  logic             early_data;
  logic             expect_data;
  logic [1:0]       expect_pass;
  logic [28:0]      bus_fields;
  logic             bus_marker;
  logic [287:0]     port_data;
  logic [7:1]       port_falls;
  logic [7:0]       port_top;
  logic [7:0][7:0]  port_peak;
  logic [7:0]       port_below_last;
  logic [7:0]       port_below_peak;
  logic [31:0]      last_offset;
  logic             port_header;
  logic             port_opens;
  logic             port_extends;
  logic [3:0]       opens_pass;
  logic             extends_ok;
  logic             port_data_accept;
  logic             port_data_drop;
  logic             port_data_early;
  logic [285:0]     ibus;

  // descriptors
  logic [3:0]       desc_valid;
  logic [3:0][9:0]  desc_segment;
  logic [3:0]       desc_empty;
  logic [3:0][1:0]  desc_first_tile;
  logic [3:0][2:0]  desc_count;
  logic [3:0]       desc_last;
  logic [1:0]       desc_pass;
  logic             early_valid;
  logic [9:0]       early_segment;
  logic [5:0]       merge_desc_space;
  logic [5:0]       sender_desc_space;

  // results
  logic [3:0]       result_valid;
  logic [3:0][9:0]  result_segment;
  logic [3:0][31:0] result_value;
  logic             result_kind;
  logic [3:0][1:0]  result_first_tile;
  logic [3:0][2:0]  result_count;
  logic [3:0]       result_last;
  logic             result_ready;
  logic             banks_ready;
  logic             sender_result_ready;
  logic             merge_hold;
  logic             merge_idle;

  // sender
  logic             sender_done;
  logic [3:0][3:0][10:0] sender_ready_through;
  logic             sender_hold;
  logic             sender_idle;
  logic             refill_read;
  logic             refill_early;
  logic [3:0]       refill_banks;
  logic [3:0]       refill_kinds;
  logic [3:0][7:0]  refill_words;
  logic             refill_grant;
  logic             refill_blocked;
  logic [3:0][63:0] refill_data;

  // control port
  logic             status_busy;
  logic             clear;
  logic             header_overflow;
  logic             illegal_input;
  logic [1:0]       current_pass;
  logic [10:0]      segment_count;
  logic             decoder_busy;
  logic [15:0]      pass_switch_cycles;
  logic             control_read;
  logic             control_kind;
  logic [9:0]       control_segment;
  logic             control_grant;
  logic [31:0]      control_data;

  // tile buses, index k is the west side of u_tile<k>
  logic [3:0][285:0] ibus_w;
  logic [3:0][285:0] ibus_e;
  logic [3:0][272:0] obus_w;
  logic [3:0][272:0] obus_e;
  logic [3:0][178:0] sbus_w;
  logic [3:0][143:0] sbus_e;
  logic [3:0][167:0] fbus_e;
  logic [3:0][208:0] fbus_w;
  logic [3:0][7:0]   tile_scan_in;
  logic [3:0][7:0]   tile_scan_out;

  smx_reset_clock u_reset_clock (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk_in  (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .test_mode   (test_mode),
    .cfg_clk     (cfg_clock),
    .clk_reset_n (clk_reset_n),
    .rst         (rst),
    .tile_rst    (tile_rst),
    .cfg_reset_n (cfg_reset_n),
    .cfg_rst     (cfg_rst)
  );

  smx_input_stage u_input_stage (
    .clk              (clk),
    .rst              (rst),
    .rst_sync_n       (clk_reset_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .ready_idle       (ready_idle),
    .ready_data       (ready_data),
    .ready_header     (ready_header),
    .opens_pass       (opens_pass),
    .extends_ok       (extends_ok),
    .last_offset      (last_offset),
    .early_idle       (early_idle),
    .early_data       (early_data),
    .expect_data      (expect_data),
    .expect_pass      (expect_pass),
    .bus_fields       (bus_fields),
    .bus_marker       (bus_marker),
    .port_data        (port_data),
    .port_falls       (port_falls),
    .port_top         (port_top),
    .port_peak        (port_peak),
    .port_below_last  (port_below_last),
    .port_below_peak  (port_below_peak),
    .port_header      (port_header),
    .port_opens       (port_opens),
    .port_extends     (port_extends),
    .port_data_accept (port_data_accept),
    .port_data_drop   (port_data_drop),
    .port_data_early  (port_data_early),
    .ibus             (ibus)
  );

  smx_offset_decoder u_offset_decoder (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .port_header          (port_header),
    .port_opens           (port_opens),
    .port_extends         (port_extends),
    .port_data_accept     (port_data_accept),
    .port_data_drop       (port_data_drop),
    .port_data_early      (port_data_early),
    .port_data            (port_data),
    .port_falls           (port_falls),
    .port_top             (port_top),
    .port_peak            (port_peak),
    .port_below_last      (port_below_last),
    .port_below_peak      (port_below_peak),
    .last_offset          (last_offset),
    .ready_idle           (ready_idle),
    .ready_data           (ready_data),
    .ready_header         (ready_header),
    .opens_pass           (opens_pass),
    .extends_ok           (extends_ok),
    .early_idle           (early_idle),
    .early_data           (early_data),
    .expect_data          (expect_data),
    .expect_pass          (expect_pass),
    .bus_fields           (bus_fields),
    .bus_marker           (bus_marker),
    .desc_valid           (desc_valid),
    .desc_segment         (desc_segment),
    .desc_empty           (desc_empty),
    .desc_first_tile      (desc_first_tile),
    .desc_count           (desc_count),
    .desc_last            (desc_last),
    .desc_pass            (desc_pass),
    .early_valid          (early_valid),
    .early_segment        (early_segment),
    .merge_desc_space     (merge_desc_space),
    .sender_desc_space    (sender_desc_space),
    .merge_hold           (merge_hold),
    .sender_hold          (sender_hold),
    .sender_done          (sender_done),
    .sender_ready_through (sender_ready_through),
    .clear                (clear),
    .header_overflow      (header_overflow),
    .illegal_input        (illegal_input),
    .current_pass         (current_pass),
    .segment_count        (segment_count),
    .busy                 (decoder_busy),
    .pass_switch_cycles   (pass_switch_cycles)
  );

  smx_merge u_merge (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .fbus              (fbus_w[0]),
    .desc_valid        (desc_valid),
    .desc_segment      (desc_segment),
    .desc_empty        (desc_empty),
    .desc_first_tile   (desc_first_tile),
    .desc_count        (desc_count),
    .desc_last         (desc_last),
    .desc_pass         (desc_pass),
    .merge_desc_space  (merge_desc_space),
    .result_valid      (result_valid),
    .result_segment    (result_segment),
    .result_value      (result_value),
    .result_kind       (result_kind),
    .result_first_tile (result_first_tile),
    .result_count      (result_count),
    .result_last       (result_last),
    .result_ready      (result_ready),
    .merge_hold        (merge_hold),
    .merge_idle        (merge_idle)
  );

  // take a result group when the banks and the sender both can
  assign result_ready = banks_ready && sender_result_ready;

  smx_result_banks u_result_banks (
    .clk             (clk),
    .rst             (rst),
    .result_valid    (result_valid),
    .result_segment  (result_segment),
    .result_value    (result_value),
    .result_kind     (result_kind),
    .result_last     (result_last),
    .result_ready    (result_ready),
    .banks_ready     (banks_ready),
    .refill_read     (refill_read),
    .refill_early    (refill_early),
    .refill_banks    (refill_banks),
    .refill_kinds    (refill_kinds),
    .refill_words    (refill_words),
    .refill_grant    (refill_grant),
    .refill_blocked  (refill_blocked),
    .refill_data     (refill_data),
    .control_read    (control_read),
    .control_kind    (control_kind),
    .control_segment (control_segment),
    .control_grant   (control_grant),
    .control_data    (control_data)
  );

  smx_stat_sender u_stat_sender (
    .clk                  (clk),
    .rst                  (rst),
    .desc_valid           (desc_valid),
    .desc_segment         (desc_segment),
    .desc_empty           (desc_empty),
    .desc_first_tile      (desc_first_tile),
    .desc_count           (desc_count),
    .desc_last            (desc_last),
    .desc_pass            (desc_pass),
    .sender_desc_space    (sender_desc_space),
    .early_valid          (early_valid),
    .early_segment        (early_segment),
    .result_valid         (result_valid),
    .result_value         (result_value),
    .result_kind          (result_kind),
    .result_first_tile    (result_first_tile),
    .result_count         (result_count),
    .result_last          (result_last),
    .result_ready         (result_ready),
    .sender_result_ready  (sender_result_ready),
    .refill_read          (refill_read),
    .refill_early         (refill_early),
    .refill_banks         (refill_banks),
    .refill_kinds         (refill_kinds),
    .refill_words         (refill_words),
    .refill_grant         (refill_grant),
    .refill_blocked       (refill_blocked),
    .refill_data          (refill_data),
    .ibus                 (ibus),
    .sbus                 (sbus_w[0]),
    .sender_done          (sender_done),
    .sender_ready_through (sender_ready_through),
    .sender_hold          (sender_hold),
    .sender_idle          (sender_idle)
  );

  // report busy while any unit holds part of a window
  assign status_busy = decoder_busy || !merge_idle || !sender_idle;

  smx_control_port u_control_port (
    .clk                (clk),
    .rst                (rst),
    .cfg_clk            (cfg_clock),
    .cfg_rst            (cfg_rst),
    .cfg_reset_n        (cfg_reset_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .status_busy        (status_busy),
    .status_pass        (current_pass),
    .header_overflow    (header_overflow),
    .illegal_input      (illegal_input),
    .segment_count      (segment_count),
    .pass_switch_cycles (pass_switch_cycles),
    .clear              (clear),
    .control_read       (control_read),
    .control_kind       (control_kind),
    .control_segment    (control_segment),
    .control_grant      (control_grant),
    .control_data       (control_data)
  );

  smx_output_stage u_output_stage (
    .clk       (clk),
    .rst       (rst),
    .obus      (obus_e[3]),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Chain the buses between neighbours. The statistics bus drops its
  // eastmost private slot and the fragment bus its westmost at each tile.
  // The top bit of the shared slot's tag is 0 after every station, which
  // shifts the tag down by one, so it is tied here: taken from the tile, it
  // came from a tie cell with no timing arc and left the next tile's input
  // unconstrained in the sign-off's early run.
  assign ibus_w[0] = ibus;
  assign obus_w[0] = '0;
  assign fbus_e[3] = '0;
  assign tile_scan_in[0] = scan_in;
  assign scan_out = tile_scan_out[3];

  for (genvar k = 1; k < 4; k++) begin : g_chain
    assign ibus_w[k] = ibus_e[k-1];
    assign obus_w[k] = obus_e[k-1];
    assign sbus_w[k] = {1'b0, sbus_e[k-1][142:105], 35'd0, sbus_e[k-1][104:0]};
    assign fbus_e[k-1] = {fbus_w[k][208:164], fbus_w[k][122:0]};
    assign tile_scan_in[k] = tile_scan_out[k-1];
  end

  smx_tile u_tile0 (
    .clk      (clk),
    .rst      (tile_rst[0]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0]),
    .scan_out (tile_scan_out[0]),
    .ibus_w   (ibus_w[0]),
    .ibus_e   (ibus_e[0]),
    .obus_w   (obus_w[0]),
    .obus_e   (obus_e[0]),
    .sbus_w   (sbus_w[0]),
    .sbus_e   (sbus_e[0]),
    .fbus_e   (fbus_e[0]),
    .fbus_w   (fbus_w[0])
  );

  smx_tile u_tile1 (
    .clk      (clk),
    .rst      (tile_rst[1]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1]),
    .scan_out (tile_scan_out[1]),
    .ibus_w   (ibus_w[1]),
    .ibus_e   (ibus_e[1]),
    .obus_w   (obus_w[1]),
    .obus_e   (obus_e[1]),
    .sbus_w   (sbus_w[1]),
    .sbus_e   (sbus_e[1]),
    .fbus_e   (fbus_e[1]),
    .fbus_w   (fbus_w[1])
  );

  smx_tile u_tile2 (
    .clk      (clk),
    .rst      (tile_rst[2]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[2]),
    .scan_out (tile_scan_out[2]),
    .ibus_w   (ibus_w[2]),
    .ibus_e   (ibus_e[2]),
    .obus_w   (obus_w[2]),
    .obus_e   (obus_e[2]),
    .sbus_w   (sbus_w[2]),
    .sbus_e   (sbus_e[2]),
    .fbus_e   (fbus_e[2]),
    .fbus_w   (fbus_w[2])
  );

  smx_tile u_tile3 (
    .clk      (clk),
    .rst      (tile_rst[3]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[3]),
    .scan_out (tile_scan_out[3]),
    .ibus_w   (ibus_w[3]),
    .ibus_e   (ibus_e[3]),
    .obus_w   (obus_w[3]),
    .obus_e   (obus_e[3]),
    .sbus_w   (sbus_w[3]),
    .sbus_e   (sbus_e[3]),
    .fbus_e   (fbus_e[3]),
    .fbus_w   (fbus_w[3])
  );

endmodule
