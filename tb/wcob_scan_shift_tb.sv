// Shift through every scan chain of a stitched netlist
`timescale 1ns/1ps

module wcob_scan_shift_tb;

  localparam int HALF_PERIOD = 5;
  localparam int PATTERN_CYCLES = 32;
  localparam int WALKING_ONE = 40;
  localparam int TAIL_CYCLES = 8;
  localparam int REPORT_LIMIT = 5;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  // chain table and design instance, written by scripts/scan_chains.py
  `include "scan_setup.svh"

  always #HALF_PERIOD scan_clk = ~scan_clk;

  // 0011 repeating, then zeros with a single one
  function automatic logic stimulus(int cycle);
    if (cycle < 0) return 1'bx;
    if (cycle < PATTERN_CYCLES) return cycle % 4 >= 2;
    return cycle == WALKING_ONE;
  endfunction

  int longest;
  int errors [CHAINS];
  int failed_chains;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      errors[chain] = 0;
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end

    // Inputs change just after a falling edge and scan_out is strobed just
    // before the next rising edge, the way a tester shifts.
    for (int cycle = 0; cycle < longest + WALKING_ONE + TAIL_CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(cycle);
      end
      #(HALF_PERIOD - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < LENGTH[chain]) continue;
        expected = stimulus(cycle - LENGTH[chain]) ^ INVERT[chain];
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT) begin
            $display("scan_shift: chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
      end
      #(HALF_PERIOD + 1);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops%s, %0d mismatches", chain, LENGTH[chain],
               INVERT[chain] ? ", inverting" : "", errors[chain]);
      if (errors[chain] != 0) failed_chains++;
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failed_chains != 0) begin
      $fatal(1, "scan_shift: FAIL");
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
