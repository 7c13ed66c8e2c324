// Scan shift bench that feeds a pseudo-random sequence into every chain of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1024;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;
  logic [31:0]       pattern [CHAINS];
  int                cycle = 0;

  // Written by scripts/scan_shift.py: the netlist's top with its chains on chain_in and chain_out
  `include "scan_shift_dut.svh"

  // CLOCK
  always #5 shift_clock = ~shift_clock;

  // SEEDS
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = (32'h1234_5679 ^ (32'h9e37_79b9 * (chain + 1))) | 32'h1;
    end
  end

  // SHIFT
  // Each chain has its own 32-bit maximal-length LFSR. scan_out is recorded
  // at the falling edge, before the next bit is driven, so a chain of N flops
  // shows at record t the bit driven at record t - N.
  always @(negedge shift_clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {pattern[chain][30:0],
                        pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
      chain_in[chain] = pattern[chain][0];
    end
    $display("SHIFT %0d %b %b", cycle, chain_out, chain_in);
    cycle++;
    if (cycle == CYCLES) begin
      $display("SHIFT DONE");
      $finish;
    end
  end

endmodule
