// Four-state bench that resets a netlist from unknown state and records its outputs with idle inputs.
`timescale 1ns/1ps

module four_state_tb;

  parameter int CYCLES = 700;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  int   cycle = 0;

  // Written by scripts/four_state.py: the netlist's top, with its outputs on observed
  `include "four_state_dut.svh"

  // CLOCKS
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #4 reg_clk = ~reg_clk;

  always #20 tck = ~tck;

  // RESETS
  // All three are asserted at power-up with the clocks running, and each is
  // released after its minimum length, just after a falling edge of its clock.
  initial begin
    repeat (16) @(posedge clk);
    @(negedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
  end

  // tms stays high for the two rising edges of tck that keep the TAP in
  // Test-Logic-Reset, then low to reach Run-Test/Idle.
  initial begin
    repeat (2) @(posedge tck);
    @(negedge tck);
    #0.1 trst_n = 1'b1;
    repeat (2) @(posedge tck);
    @(negedge tck);
    tms = 1'b0;
  end

  // RECORD
  always @(negedge clk) begin
    $display("STATE %0d %b %b %b %b", cycle, rst_n, reg_rst_n, trst_n, observed);
    cycle++;
    if (cycle == CYCLES) begin
      $display("STATE DONE");
      $finish;
    end
  end

endmodule
