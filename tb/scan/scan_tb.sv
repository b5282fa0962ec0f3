// Scan shift bench for the stitched netlist of one level

`timescale 1ns/1ps

module scan_tb;

  // chain lengths and polarities, traced in the database that the netlist was written from
  `include "chains.vh"

  localparam real PERIOD_NS = 4.0;
  localparam int MARGIN = 16;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[i]) if (CHAIN_LENGTH[i] > result) result = CHAIN_LENGTH[i];
    return result;
  endfunction

  localparam int SEGMENT = longest() + MARGIN;
  localparam int CYCLES = 3 * SEGMENT;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  bit stream [CHAINS][CYCLES];
  int arrival [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  initial begin
    automatic int failed = 0;

    // walking one, walking zero, random
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < CYCLES; t++) begin
        if (t < SEGMENT) stream[chain][t] = (t == 0);
        else if (t < 2 * SEGMENT) stream[chain][t] = (t != SEGMENT);
        else stream[chain][t] = $urandom_range(1);
      end
      arrival[chain] = -1;
    end

    // The bit shifted in at cycle t leaves the chain before the edge of cycle t + length. SDFH
    // has only QN, so a chain with an odd number of flops returns every bit inverted.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        logic expected;
        if (t < SEGMENT && arrival[chain] < 0 && scan_out[chain] === (1'b1 ^ CHAIN_INVERTS[chain])) arrival[chain] = t;
        if (t < length) continue;
        expected = stream[chain][t - length] ^ CHAIN_INVERTS[chain];
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
        else if (scan_out[chain] !== expected) mismatches[chain]++;
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit ok = mismatches[chain] == 0 && unknown[chain] == 0 && arrival[chain] == CHAIN_LENGTH[chain];
      $display("%s  chain %0d: length %0d, inverts %0d, walking one out after %0d cycles, %0d wrong and %0d unknown of %0d bits",
        ok ? "pass" : "FAIL", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], arrival[chain],
        mismatches[chain], unknown[chain], CYCLES - CHAIN_LENGTH[chain]);
      if (!ok) failed++;
    end
    if (failed) $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
