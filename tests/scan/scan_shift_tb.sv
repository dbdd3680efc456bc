`timescale 1ns / 1ps

// Scan shift through every chain of a netlist in test mode at 25 MHz
module scan_shift_tb;
  import netlist_level::*;

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CONTROLS-1:0] control;

  always #(PERIOD / 2.0) clk = ~clk;

  // Both clocks shift together, since no chain mixes them.
  netlist_harness harness (
    .clk       (clk),
    .clk_reg   (clk),
    .rst_n     (1'b1),
    .rst_reg_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .control   (control)
  );

  // expected lengths from layout
  int expected [CHAINS];
  int longest;

  initial begin
    string file;
    if (!$value$plusargs("expected=%s", file)) begin
      $fatal(1, "scan shift: no +expected=FILE of chain lengths");
    end
    expected = '{default: -1};
    $readmemh(file, expected);
    longest = 0;
    foreach (expected[chain]) begin
      if (expected[chain] <= 0) begin
        $fatal(1, "scan shift: %s gives no length for chain %0d", file, chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
  end

  // one pseudo-random sequence a chain
  logic [30:0] lfsr [CHAINS];

  function automatic logic [30:0] lfsr_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Each cycle, what comes out is read and the next bit driven, on the
  // falling edge. A bit driven in cycle k then leaves a chain of length L
  // in cycle k + L.
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];
  int marker;
  int pattern;
  int cycles;

  initial begin
    #1;
    // zeros first, enough to clear a chain twice as long as expected
    marker = 2 * longest + MARGIN;
    pattern = longest + MARGIN;
    cycles = marker + 1 + pattern + 2 * longest + MARGIN;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h1B87_3593);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      if (cycle == marker) begin
        scan_in = '1;
      end else if (cycle > marker && cycle <= marker + pattern) begin
        foreach (lfsr[chain]) begin
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = lfsr_next(lfsr[chain]);
        end
      end else begin
        scan_in = '0;
      end
      driven.push_back(scan_in);
    end

    check_chains();
    $finish;
  end

  // length by the marker, then the whole pattern
  task automatic check_chains();
    int failures = 0;
    $display("scan shift: %s, %0d chains, %0d cycles of %0.0f ns, %0d pattern bits a chain",
             LEVEL, CHAINS, cycles, PERIOD, pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int unknown = 0;
      int wrong = 0;
      string verdict;

      for (int cycle = marker; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] === 1'b1) begin
          length = cycle - marker;
          break;
        end
        if (seen[cycle][chain] !== 1'b0) begin
          unknown++;
        end
      end

      if (length >= 0) begin
        for (int cycle = marker; cycle <= marker + pattern; cycle++) begin
          if (seen[cycle + length][chain] !== driven[cycle][chain]) begin
            wrong++;
          end
        end
      end

      if (length < 0) begin
        verdict = "FAIL, the marker never came out";
      end else if (length != expected[chain]) begin
        verdict = "FAIL, length differs from layout";
      end else if (unknown > 0 || wrong > 0) begin
        verdict = "FAIL, pattern differs";
      end else begin
        verdict = "PASS";
      end
      if (verdict != "PASS") begin
        failures++;
      end
      $display("chain %2d: length %0d, expected %0d, %0d bits wrong, %0d unknown before the marker: %s",
               chain, length, expected[chain], wrong, unknown, verdict);
    end

    if (failures > 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
  endtask

endmodule
