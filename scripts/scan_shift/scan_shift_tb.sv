// Scan shift testbench for a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int RANDOM_BITS = 256;
  localparam int WALK_BITS = 64;
  localparam int PATTERN_BITS = RANDOM_BITS + 2 * WALK_BITS + RANDOM_BITS;
  localparam int CYCLES = LONGEST + PATTERN_BITS;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  bit history [CHAINS][CYCLES];
  bit sampled [CHAINS][CYCLES];
  logic [31:0] random_state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  // xorshift32 per chain, so that crossed chains show up as mismatches
  function automatic bit random_bit(int chain);
    logic [31:0] state;
    state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[31];
  endfunction

  // Random bits, then a single one among zeros and a single zero among ones, then random
  // bits again until the longest chain has emptied.
  function automatic bit stimulus(int chain, int step);
    int walk;
    walk = step - RANDOM_BITS;
    if (walk >= 0 && walk < WALK_BITS) begin
      return walk == WALK_BITS / 2;
    end
    if (walk >= WALK_BITS && walk < 2 * WALK_BITS) begin
      return walk != WALK_BITS + WALK_BITS / 2;
    end
    return random_bit(chain);
  endfunction

  // Searches for the length and polarity that explain what came out of a failing chain.
  function automatic string measured(int chain);
    for (int length = 0; length < CYCLES - 32; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit consistent;
        consistent = 1'b1;
        for (int step = length; step < CYCLES && consistent; step++) begin
          consistent = sampled[chain][step] == (history[chain][step - length] ^ polarity[0]);
        end
        if (consistent) begin
          return $sformatf("measured length %0d, %0s", length, polarity ? "inverting" : "non-inverting");
        end
      end
    end
    return "no length and polarity fit the output";
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h1F2E_3D4C ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // shift
    // scan_in changes while the clock is low, scan_out is sampled 1 ns before the rising edge
    for (int step = 0; step < CYCLES; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][step] = stimulus(chain, step);
        scan_in[chain] = history[chain][step];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][step] = scan_out[chain] === 1'b1;
        if (step >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][step - LENGTH[chain]] ^ INVERTING[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, step, scan_out[chain],
                       history[chain][step - LENGTH[chain]] ^ INVERTING[chain]);
            end
          end
        end
      end
      #1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end

    // report
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= PATTERN_BITS) begin
        $display("chain %0d: length %0d, %0s, %0d bits compared, pass", chain, LENGTH[chain],
                 INVERTING[chain] ? "inverting" : "non-inverting", compared[chain]);
      end else begin
        failed_chains++;
        $display("chain %0d: length %0d, %0s, %0d bits compared, %0d mismatches, fail (%s)", chain,
                 LENGTH[chain], INVERTING[chain] ? "inverting" : "non-inverting", compared[chain],
                 mismatches[chain], measured(chain));
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains fail", failed_chains, CHAINS);
    end
    $display("scan shift: %0d chains pass", CHAINS);
    $finish;
  end

endmodule
