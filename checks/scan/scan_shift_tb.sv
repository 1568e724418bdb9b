`timescale 1ns/1ps

module scan_shift_tb;
  `include "harness.svh"

  // shift mode runs both clocks at 10 ns, in phase
  always #5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  localparam int EXTRA = 768;

  int cycles;
  int longest;
  bit driven [CHAINS][];
  bit [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  // a walking one, a walking zero, then pseudo-random bits
  function automatic bit next_bit(int chain, int position);
    bit value;
    if (position < 16)
      return position == chain % 16;
    if (position < 32)
      return position - 16 != chain % 16;
    value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (value ? 32'h80200003 : 32'h0);
    return value;
  endfunction

  task automatic drive(int position);
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain][position] = next_bit(chain, position);
      scan_in[chain] = driven[chain][position];
    end
  endtask

  // after n rising edges the last flop of a chain holds bit n - length
  task automatic compare(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit expected;
      if (edges < LENGTH[chain])
        continue;
      expected = driven[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
      checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknown[chain]++;
        if (unknown[chain] + mismatches[chain] <= 3)
          $display("chain %0d bit %0d: scan_out is %b, expected %b", chain, edges - LENGTH[chain],
                   scan_out[chain], expected);
      end else if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (unknown[chain] + mismatches[chain] <= 3)
          $display("chain %0d bit %0d: scan_out is %b, expected %b", chain, edges - LENGTH[chain],
                   scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    bit failed;
    idle_inputs();
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 1;

    longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain] = new[cycles + 1];
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * chain;
    end

    drive(0);
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);
      compare(edges);
      drive(edges);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d checked %0d mismatches %0d unknown %0d", chain,
               LENGTH[chain], INVERTED[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] <= EXTRA || mismatches[chain] || unknown[chain])
        failed = 1;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
endmodule
