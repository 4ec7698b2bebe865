`timescale 1ns/1ps

module scan_driver #(
  parameter int CHAINS = 8,
  parameter int MAX_CYCLES = 16384
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int cycles;
  logic [CHAINS-1:0] shifted [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  initial begin
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL +cycles missing or over %0d", MAX_CYCLES);
      $finish;
    end
    // Each output is sampled 2.5 ns after the falling edge, once the lock-up latch has passed the
    // last flop's bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2.5;
      scan_in = CHAINS'({$urandom, $urandom});
      shifted[cycle] = scan_in;
      #5.0;
      observed[cycle] = scan_out;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SCAN in %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) $write("%0d", shifted[cycle][chain]);
      $write("\nSCAN out %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) $write("%0d", observed[cycle][chain]);
      $write("\n");
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
