`timescale 1ns/1ps

// Shift through every scan chain of a stitched netlist
module scan_tb;

  `include "scan_chains.svh"

  // Clock
  real period_ns = 10.0;
  int extra_cycles = 64;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("extra_cycles=%d", extra_cycles));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Shift mode, with the resets released and the functional inputs left open
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  dpt dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift
  // The bit driven after falling edge k reaches scan_out after falling edge k + length, inverted once
  // for every inverting cell on the way.
  bit history [SCAN_CHAINS][$];
  int mismatches [SCAN_CHAINS];
  int longest = 0;
  int failed_chains = 0;

  initial begin
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;

    for (int cycle = 0; cycle < longest + extra_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          logic seen;
          expected = history[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          seen = scan_out[CHAIN_OUTPUT[chain]];
          if (seen !== expected) begin
            if (mismatches[chain] == 0)
              $error("SCAN chain %0d: scan_out[%0d] is %b at cycle %0d, %b expected", chain,
                     CHAIN_OUTPUT[chain], seen, cycle, expected);
            mismatches[chain]++;
          end
        end
        history[chain].push_back(1'($urandom));
        scan_in[CHAIN_INPUT[chain]] = history[chain][cycle];
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        failed_chains++;
        $display("SCAN chain %0d: %0d of %0d bits wrong", chain, mismatches[chain],
                 longest + extra_cycles - CHAIN_LENGTH[chain]);
      end
    end
    if (failed_chains == 0)
      $display("SCAN PASS: %0d chains, up to %0d flops, %0d bits checked on each", SCAN_CHAINS, longest,
               extra_cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, SCAN_CHAINS);
    $finish;
  end

endmodule
