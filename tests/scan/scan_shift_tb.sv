// Shift-mode testbench that drives the scan inputs from a stimulus file and prints the scan outputs.
`timescale 1ns / 1ps

module scan_shift_tb;
  parameter int CHAINS = 17;
  parameter int DEPTH = 65536;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [DEPTH];
  int cycles;
  string stimulus_file;

  `include "scan_dut.svh"

  // Both clocks rise together every 10 ns. Inputs change 5 ns ahead of the
  // edge and the outputs are printed 1 ns ahead of it, so OUT n shows the
  // chains after n rising edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("ERROR +cycles and +stimulus are required");
      $finish;
    end
    if (cycles > DEPTH) begin
      $display("ERROR %0d cycles exceed the stimulus depth %0d", cycles, DEPTH);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $display("OUT %0d %b", cycle, scan_out);
      #1;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    $display("DONE %0d", cycles);
    $finish;
  end
endmodule
