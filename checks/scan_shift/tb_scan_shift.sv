// Scan shift testbench: a pseudo-random pattern through all eight chains at once
//
// The tester drives scan_in in the low phase of the shift clock and strobes
// scan_out just before each rising edge, so a bit that enters at edge j is
// strobed ahead of edge j + length, where length counts the chain's flops.
// A lockup latch passes its bit in the low phase and adds no cycle. The run
// script writes dut.svh, which holds test_mode, scan_en and the resets high
// and every other input low.
module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 14;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  int length [CHAINS];
  int longest;
  int cycles;
  int failures;
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] advance(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("ERROR: no +length%0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1357_9bdf ^ (32'(chain + 1) * 32'h9e37_79b9);
    end

    // Every flop of the longest chain holds a pattern bit once, and every
    // chain returns at least that many bits
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // Clock gates and lockup latches settle in the low phase first
    #100;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = advance(lfsr[chain]);
      end
      #9;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      #1 shift_clock = 1'b1;
      #20 shift_clock = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int lag;
      int compared;
      errors = 0;
      compared = cycles - length[chain];
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        if (seen[chain][cycle] != sent[chain][cycle - length[chain]])
          errors++;
      if (errors == 0) begin
        $display("chain %0d: PASS, %0d bits back after exactly %0d cycles", chain, compared, length[chain]);
        continue;
      end

      // Where the pattern came back, if anywhere, for the diagnosis
      lag = -1;
      for (int candidate = 0; candidate + longest <= cycles && lag < 0; candidate++) begin
        bit match;
        match = 1'b1;
        for (int cycle = candidate; cycle < candidate + longest && match; cycle++)
          if (seen[chain][cycle] != sent[chain][cycle - candidate])
            match = 1'b0;
        if (match)
          lag = candidate;
      end
      if (lag >= 0)
        $display("chain %0d: FAIL, %0d of %0d bits wrong; the pattern came back after %0d cycles, not %0d",
                 chain, errors, compared, lag, length[chain]);
      else
        $display("chain %0d: FAIL, %0d of %0d bits wrong; the pattern did not come back after any number of cycles",
                 chain, errors, compared);
      failures++;
    end

    if (failures)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
