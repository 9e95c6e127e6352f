// West port register

module smx_input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,

  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         in_ready,

  input  logic         ready_idle,
  input  logic         ready_data,
  input  logic         expect_data,
  input  logic [1:0]   expect_pass,
  input  logic [28:0]  bus_fields,

  output logic [287:0] port_data,
  output logic         port_header,
  output logic         port_data_accept,
  output logic         port_data_drop,
  output logic [285:0] ibus
);

  logic ready;
  logic accept;
  logic header_now;
  logic data_now;
  logic data_fits;

  // Gate the registered ready with the asynchronously asserted reset, so
  // that no beat is taken at the edge after rst_n falls.
  assign in_ready = ready & rst_sync_n;

  assign accept     = in_valid & in_ready;
  assign header_now = accept & in_data[256];
  assign data_now   = accept & !in_data[256];
  assign data_fits  = data_now & expect_data & (in_data[258:257] == expect_pass);

  // sample the port
  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // Drop ready after a header beat, and choose between the decoder's two
  // answers by whether a data beat is taken now. A data beat that is then
  // dropped also selects the stricter answer, which keeps the pass check
  // off this path.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready            <= 1'b0;
      port_header      <= 1'b0;
      port_data_accept <= 1'b0;
      port_data_drop   <= 1'b0;
    end else begin
      ready            <= !header_now & (data_now ? ready_data & ready_idle : ready_idle);
      port_header      <= header_now;
      port_data_accept <= data_fits;
      port_data_drop   <= data_now & !data_fits;
    end
  end

  assign ibus = {port_data_accept, bus_fields, port_data[255:0]};

endmodule
