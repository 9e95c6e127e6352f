// Scan shift bench

`timescale 1ns / 100ps

module smx_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  string             level;
  string             trace_name;
  string             reference_name;
  int                trace_file;
  int                reference_file;
  int                expected_length [CHAINS];
  int                inverters [CHAINS];
  int                longest;
  int                flush_cycles;
  int                pattern_bits;
  int                observe_cycles;

  bit                pattern [CHAINS][];
  bit                observed [CHAINS][];
  int                found_length [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                unknown [CHAINS];
  int                failures;

`ifdef SCAN_TOP
  smx_top u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_data   ('0),
    .in_ready  (),
    .out_valid (),
    .out_data  (),
    .cfg_clk   (1'b0),
    .cfg_rst_n (1'b1),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (),
    .cfg_rdata ()
  );
`else
  smx_tile u_dut (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .ibus_w   ('0),
    .ibus_e   (),
    .obus_w   ('0),
    .obus_e   (),
    .sbus_w   ('0),
    .sbus_e   (),
    .fbus_e   ('0),
    .fbus_w   ()
  );
`endif

  // Shift clock of 10 ns
  always #5 clk = !clk;

  // Sample scan_out late in the cycle, then drive the next bits
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sample);
    #4;
    sample = scan_out;
    scan_in = bits;
    @(posedge clk);
    #0.5;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sample;
    logic [CHAINS-1:0] reference;
    logic [31:0]       state;

    // Read the chain lengths that the database gives
    if (!$value$plusargs("level=%s", level)) level = "smx_tile";
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_trace.txt";
    if (!$value$plusargs("reference=%s", reference_name)) reference_name = "";
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), expected_length[i])) begin
        $fatal(1, "scan: no +length%0d given", i);
      end
      if (!$value$plusargs($sformatf("inverters%0d=%%d", i), inverters[i])) inverters[i] = 0;
      if (expected_length[i] > longest) longest = expected_length[i];
    end
    flush_cycles = longest + MARGIN;
    pattern_bits = longest + MARGIN;
    observe_cycles = pattern_bits + longest + MARGIN;
    $display("scan: %s, longest chain %0d, flush of %0d cycles, pattern of %0d bits, %0d cycles in all",
             level, longest, flush_cycles, pattern_bits, flush_cycles + observe_cycles);

    // Draw a different pseudo-random pattern for each chain
    // The first bit is one, so that it differs from the flush and marks
    // the length of the chain when it comes out.
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[pattern_bits];
      observed[i] = new[observe_cycles];
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
      for (int k = 0; k < pattern_bits; k++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[i][k] = (k == 0) ? 1'b1 : state[0];
      end
    end

    // Flush every chain with zeros
    $display("scan: flushing with scan_en high");
    @(posedge clk);
    #0.5;
    for (int j = 0; j < flush_cycles; j++) begin
      shift('0, sample);
      if (j % 2000 == 1999) $display("scan: flush cycle %0d of %0d", j + 1, flush_cycles);
    end

    // Shift the pattern in and the chains out
    // A second run with another power-up state compares its samples with the
    // first run's trace, because a two-state simulator shows an X as a value
    // that depends on the power-up state.
    $display("scan: shifting the pattern in and the chains out");
    trace_file = $fopen(trace_name, "w");
    reference_file = 0;
    if (reference_name != "") begin
      reference_file = $fopen(reference_name, "r");
      if (reference_file == 0) $fatal(1, "scan: cannot read %s", reference_name);
    end
    for (int i = 0; i < CHAINS; i++) unknown[i] = 0;
    for (int j = 0; j < observe_cycles; j++) begin
      for (int i = 0; i < CHAINS; i++) bits[i] = (j < pattern_bits) ? pattern[i][j] : 1'b0;
      shift(bits, sample);
      $fdisplay(trace_file, "%b", sample);
      if (reference_file != 0 && $fscanf(reference_file, "%b\n", reference) != 1) begin
        $fatal(1, "scan: %s ends at cycle %0d", reference_name, j);
      end
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][j] = sample[i];
        if ($isunknown(sample[i]) || (reference_file != 0 && sample[i] !== reference[i])) unknown[i]++;
      end
      if (j % 2000 == 1999) $display("scan: shift cycle %0d of %0d", j + 1, observe_cycles);
    end
    $fclose(trace_file);
    if (reference_file != 0) $fclose(reference_file);

    // Find each chain's length and compare what came out
    // Every flop inverts, so the polarity follows from the length found
    // and the inverters that the database lists in the chain.
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      bit polarity;

      found_length[i] = -1;
      for (int j = 1; j < observe_cycles && found_length[i] < 0; j++) begin
        if (observed[i][j] != observed[i][0]) found_length[i] = j;
      end
      compared[i] = 0;
      mismatches[i] = 0;
      if (found_length[i] >= 0) begin
        polarity = 1'((found_length[i] + inverters[i]) % 2);
        for (int k = 0; k < pattern_bits && found_length[i] + k < observe_cycles; k++) begin
          compared[i]++;
          if (observed[i][found_length[i] + k] != (pattern[i][k] ^ polarity)) mismatches[i]++;
        end
      end
      $display("scan: chain %0d length %s (database %0d), %0d bits compared, %0d mismatches, %0d unknown",
               i, (found_length[i] < 0) ? "none" : $sformatf("%0d", found_length[i]), expected_length[i],
               compared[i], mismatches[i], unknown[i]);
      if (found_length[i] != expected_length[i] || compared[i] != pattern_bits || mismatches[i] != 0
          || unknown[i] != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan: PASS %s, %0d chains", level, CHAINS);
    end else begin
      $display("scan: FAIL %s, %0d of %0d chains", level, failures, CHAINS);
    end
    $finish;
  end

endmodule
