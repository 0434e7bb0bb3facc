`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected, so they float at z: a chain that
  // leans on any of them shows unknown bits.
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERN
  // An xorshift stream a chain, each from its own seed, so that chains that
  // are swapped or joined differ as well as chains that are too long.
  logic [31:0] state [CHAINS];
  logic        pattern [CHAINS][SHIFTS];
  int          first_known [CHAINS];
  int          mismatches [CHAINS];
  logic        bit_out;
  logic        expected;
  bit          failed;

  function automatic logic [31:0] next_state(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  // SHIFT
  // Each step samples scan_out before a rising edge and then sets the bit
  // that edge takes in. From the unknown start, scan_out must stay unknown
  // for exactly the chain's length and then repeat the stream.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      if (shift > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_out = scan_out[chain];
        if (!$isunknown(bit_out) && first_known[chain] < 0) first_known[chain] = shift;
        if (shift >= LENGTHS[chain]) begin
          expected = pattern[chain][shift - LENGTHS[chain]] ^ INVERTED[chain];
          if (bit_out !== expected) mismatches[chain]++;
        end
        state[chain] = next_state(state[chain]);
        pattern[chain][shift] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      if (scan_en !== 1'b1) $fatal(1, "scan_en left 1");
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] == LENGTHS[chain] && mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, first known after %0d shifts, %0d mismatches in %0d bits: PASS",
                 chain, LENGTHS[chain], first_known[chain], mismatches[chain], SHIFTS - LENGTHS[chain]);
      end else begin
        $display("chain %0d: length %0d, first known after %0d shifts, %0d mismatches in %0d bits: FAIL",
                 chain, LENGTHS[chain], first_known[chain], mismatches[chain], SHIFTS - LENGTHS[chain]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("scan shift bench: FAIL");
      $error("a chain failed to shift");
    end else begin
      $display("scan shift bench: PASS");
    end
    $finish;
  end

endmodule
