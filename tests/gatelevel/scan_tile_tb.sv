`timescale 1ns/1ps

module scan_tile_tb;

  // shift clock, 100 MHz
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Reset stays released, because it would force every gate enable high and hide a clock gate
  // that scan_en fails to open.
  bdd_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .eq_valid     (1'b0),
    .eq_sym       (96'd0),
    .fec_valid    (),
    .fec_start    (),
    .fec_sym      (),
    .frame_start  (1'b0),
    .frame_number (2'd0),
    .frame_error  (),
    .grant_valid  (1'b0),
    .grant_data   (38'd0),
    .grant_ready  (),
    .cfg_valid    (1'b0),
    .cfg_addr     (5'd0),
    .cfg_data     (32'd0),
    .hit_valid    (),
    .hit_data     (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_driver #(.CHAINS(8)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
