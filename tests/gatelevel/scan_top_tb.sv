`timescale 1ns/1ps

module scan_top_tb;

  // shift clock and pclk together, 100 MHz
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [8:0] scan_in;
  wire [8:0] scan_out;

  // Reset stays released, because it would force every gate enable high and hide a clock gate
  // that scan_en fails to open.
  bdd_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pclk             (clk),
    .presetn          (1'b1),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_addr         (12'd0),
    .apb_wdata        (32'd0),
    .apb_rdata        (),
    .apb_ready        (),
    .apb_slverr       (),
    .eq0_valid        (1'b0),
    .eq0_sym          (96'd0),
    .fec0_valid       (),
    .fec0_start       (),
    .fec0_sym         (),
    .eq1_valid        (1'b0),
    .eq1_sym          (96'd0),
    .fec1_valid       (),
    .fec1_start       (),
    .fec1_sym         (),
    .eq2_valid        (1'b0),
    .eq2_sym          (96'd0),
    .fec2_valid       (),
    .fec2_start       (),
    .fec2_sym         (),
    .eq3_valid        (1'b0),
    .eq3_sym          (96'd0),
    .fec3_valid       (),
    .fec3_start       (),
    .fec3_sym         (),
    .eq4_valid        (1'b0),
    .eq4_sym          (96'd0),
    .fec4_valid       (),
    .fec4_start       (),
    .fec4_sym         (),
    .eq5_valid        (1'b0),
    .eq5_sym          (96'd0),
    .fec5_valid       (),
    .fec5_start       (),
    .fec5_sym         (),
    .eq6_valid        (1'b0),
    .eq6_sym          (96'd0),
    .fec6_valid       (),
    .fec6_start       (),
    .fec6_sym         (),
    .eq7_valid        (1'b0),
    .eq7_sym          (96'd0),
    .fec7_valid       (),
    .fec7_start       (),
    .fec7_sym         (),
    .mac_frame_start  (1'b0),
    .mac_frame_number (2'd0),
    .mac_gnt_valid    (1'b0),
    .mac_gnt_ready    (),
    .mac_gnt_data     (64'd0),
    .mac_rpt_valid    (),
    .mac_rpt_ready    (1'b0),
    .mac_rpt_data     (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_driver #(.CHAINS(9)) u_driver (
    .clk              (clk),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule

// scan_mode must hold every grant table disabled while the chains shift
module scan_sram_watch (
  input logic clk,
  input logic ce_in
);

  int enabled = 0;

  always @(posedge clk) begin
    if (ce_in) enabled++;
  end

  final $display("SCAN sram %m enabled %0d", enabled);

endmodule

bind fakeram_256x64 scan_sram_watch u_watch (
  .clk   (clk),
  .ce_in (ce_in)
);
