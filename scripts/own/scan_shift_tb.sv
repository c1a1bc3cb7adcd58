// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 256;

  // Chain length from the table
  function automatic int length_of(int chain);
    return int'(LENGTHS[32*chain +: 32]);
  endfunction

  // Shift length: the longest chain and a margin past it
  function automatic int longest();
    int result;
    result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length_of(chain) > result)
        result = length_of(chain);
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  `include "dut.svh"

  always #5 clock = ~clock;

  logic [31:0] state [CHAINS];

  // Advance a chain's xorshift state
  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin
    int seed;
    int failed;
    int compared;
    int wrong;
    int unknown;
    int first_wrong;
    logic observed;
    logic expected;

    seed = 1;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1) + seed;
    $display("scan_shift: %0d chains, %0d shift cycles, seed %0d", CHAINS, CYCLES, seed);

    // Drive a new bit before each rising edge and strobe the outputs there
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][7];
      end
      sent[cycle] = scan_in;
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
    end

    // Each bit must come out exactly LENGTH edges after it went in
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain]) begin
        $display("FAIL chain %0d: not traced in the netlist", chain);
        failed++;
        continue;
      end
      compared = 0;
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int cycle = length_of(chain); cycle < CYCLES; cycle++) begin
        observed = seen[cycle][chain];
        expected = sent[cycle - length_of(chain)][chain] ^ INVERTING[chain];
        compared++;
        if (observed !== 1'b0 && observed !== 1'b1)
          unknown++;
        else if (observed !== expected)
          wrong++;
        if (first_wrong < 0 && observed !== expected)
          first_wrong = cycle;
      end
      if (wrong == 0 && unknown == 0)
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length_of(chain), compared);
      else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                 chain, length_of(chain), wrong, compared, unknown, first_wrong);
        failed++;
      end
    end

    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
