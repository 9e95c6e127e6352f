// West port register

module smx_input_stage (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_sync_n,

  input  logic            in_valid,
  input  logic [287:0]    in_data,
  output logic            in_ready,

  input  logic            ready_idle,
  input  logic            ready_data,
  input  logic            ready_header,
  input  logic [3:0]      opens_pass,
  input  logic            extends_ok,
  input  logic [31:0]     last_offset,
  input  logic            early_idle,
  input  logic            early_data,
  input  logic            expect_data,
  input  logic [1:0]      expect_pass,
  input  logic [28:0]     bus_fields,
  input  logic            bus_marker,

  output logic [287:0]    port_data,
  output logic [7:1]      port_falls,
  output logic [7:0]      port_top,
  output logic [7:0][7:0] port_peak,
  output logic [7:0]      port_below_last,
  output logic [7:0]      port_below_peak,
  output logic            port_header,
  output logic            port_opens,
  output logic            port_extends,
  output logic            port_data_accept,
  output logic            port_data_drop,
  output logic            port_data_early,
  output logic [285:0]    ibus
);

  import smx_pkg::*;

  logic ready;
  logic accept;
  logic header_now;
  logic data_now;
  logic data_fits;
  logic early;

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

  // Compare the offsets of a header beat with each other, with the
  // decoder's last offset and with the highest offset of the beat now in
  // the register, as the beat is sampled, so that the decoder's repair
  // starts at flops. Only the compares are registered, because a compare
  // from in_data takes nearly all of its cycle.
  logic [31:0]      last_peak;
  logic [7:0]       peak_at_top;
  logic [7:0][31:0] offset_in;
  logic [7:0][7:0]  lower;
  logic [7:0]       below_last;
  logic [7:0]       below_peak;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      offset_in[i] = in_data[32 * i +: 32];
    end
  end

  always_ff @(posedge clk) begin
    lower <= '0;
    for (int i = 1; i < 8; i++) begin
      for (int j = 0; j < i; j++) begin
        lower[i][j] <= offset_in[i] < offset_in[j];
      end
    end
    for (int j = 0; j < 8; j++) begin
      below_last[j] <= offset_in[j] < last_offset;
      below_peak[j] <= offset_in[j] < last_peak;
    end
  end

  // flag the falls within the beat's count
  always_ff @(posedge clk) begin
    for (int i = 1; i < 8; i++) begin
      port_falls[i] <= 3'(i) <= in_data[IN_COUNT_LSB +: 3] && offset_in[i] < offset_in[i - 1];
    end
  end

  // Name for each offset i the offset that is highest up to it, the last
  // of equal ones, with offset 0 of a window's opening beat taken as 0. An
  // offset is a record when no earlier offset lies above it, and it stays
  // the highest while every later one lies below it.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] above;
      logic [7:0] below_it;
      logic       record;
      for (int l = 0; l < 8; l++) begin
        above[l]    = lower[j][l] && !(l == 0 && port_opens);
        below_it[l] = lower[l][j] && !(j == 0 && port_opens);
      end
      record = !(|above);
      for (int i = 0; i < 8; i++) begin
        logic [7:0] later;
        for (int l = 0; l < 8; l++) begin
          later[l] = l > j && l <= i;
        end
        port_peak[i][j] = j <= i && record && &(below_it | ~later);
      end
    end
  end

  // Find the offsets up to which all lie below the last offset or the peak.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      port_below_last[i] = &(below_last | ~(8'hFF >> (7 - i)));
      port_below_peak[i] = &(below_peak | ~(8'hFF >> (7 - i)));
    end
  end

  // pick the highest offset of the beat in the register
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] column;
      for (int i = 0; i < 8; i++) begin
        column[i] = port_peak[i][j];
      end
      peak_at_top[j] = |(port_top & column) && !(j == 0 && port_opens);
    end
    for (int b = 0; b < 32; b++) begin
      logic [7:0] bits;
      for (int j = 0; j < 8; j++) begin
        bits[j] = port_data[32 * j + b];
      end
      last_peak[b] = |(peak_at_top & bits);
    end
  end

  // Keep the beat's count one-hot as well, for the selects of its top
  // offset, which would load the count's three flops with 96 selects each.
  always_ff @(posedge clk) begin
    port_top <= 8'(1) << in_data[IN_COUNT_LSB +: 3];
  end

  // Choose between the decoder's answers by the beat taken now. A data beat
  // that is then dropped also selects the data answer, which keeps the pass
  // check off this path. After a header beat the decoder cannot know yet
  // what the header changes, so its answer covers only beats that no header
  // can change.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready            <= 1'b0;
      early            <= 1'b0;
      port_header      <= 1'b0;
      port_opens       <= 1'b0;
      port_extends     <= 1'b0;
      port_data_accept <= 1'b0;
      port_data_drop   <= 1'b0;
      port_data_early  <= 1'b0;
    end else begin
      if (header_now) begin
        ready <= ready_header;
        early <= 1'b0;
      end else if (data_now) begin
        ready <= ready_data & ready_idle;
        early <= early_data;
      end else begin
        ready <= ready_idle;
        early <= early_idle;
      end
      port_header      <= header_now;
      port_opens       <= header_now & opens_pass[in_data[258:257]];
      port_extends     <= header_now & extends_ok & (in_data[258:257] == expect_pass);
      port_data_accept <= data_fits;
      port_data_drop   <= data_now & !data_fits;
      port_data_early  <= data_now & early;
    end
  end

  // A pass marker carries no data, so its data bits are left as they are.
  assign ibus = {port_data_accept | bus_marker, bus_fields, port_data[255:0]};

endmodule
