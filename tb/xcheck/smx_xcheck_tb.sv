// Four-state control output check

`timescale 1ns / 1ps

module smx_xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic [287:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [271:0] out_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  smx_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // Clocks
  always #0.444 clk = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  int failures = 0;

  task automatic check_known(string name, logic [7:0] value, int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10)
        $display("xcheck: %s is %b at cycle %0d after reset", name, value, cycle);
    end
  endtask

  // Apply both resets and release them
  initial begin
    #0.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Check the control outputs with idle inputs
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_known("in_ready", {7'b0, in_ready}, cycle);
      check_known("out_valid", {7'b0, out_valid}, cycle);
      check_known("cfg_ack", {7'b0, cfg_ack}, cycle);
      check_known("scan_out", scan_out, cycle);
      if (cycle % 50 == 0)
        $display("xcheck: %0d cycles checked, %0d unknown values", cycle, failures);
    end

    if (failures > 0) begin
      $display("XCHECK FAIL %0d unknown control outputs", failures);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
