`timescale 1ns/1ps
module bdd_xcheck_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [7:0]  eq_valid = '0;
  logic [95:0] eq_sym [8];
  logic [7:0]  fec_valid;
  logic [7:0]  fec_start;
  logic [95:0] fec_sym [8];
  logic        mac_frame_start = 1'b0;
  logic [1:0]  mac_frame_number = '0;
  logic        mac_gnt_valid = 1'b0;
  logic        mac_gnt_ready;
  logic [63:0] mac_gnt_data = '0;
  logic        mac_rpt_valid;
  logic        mac_rpt_ready = 1'b0;
  logic [63:0] mac_rpt_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  initial begin
    for (int p = 0; p < 8; p++) begin
      eq_sym[p] = '0;
    end
  end

  bdd_top dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .apb_sel (apb_sel), .apb_enable (apb_enable), .apb_write (apb_write), .apb_addr (apb_addr),
    .apb_wdata (apb_wdata), .apb_rdata (apb_rdata), .apb_ready (apb_ready), .apb_slverr (apb_slverr),
    .eq0_valid (eq_valid[0]), .eq0_sym (eq_sym[0]), .fec0_valid (fec_valid[0]), .fec0_start (fec_start[0]), .fec0_sym (fec_sym[0]),
    .eq1_valid (eq_valid[1]), .eq1_sym (eq_sym[1]), .fec1_valid (fec_valid[1]), .fec1_start (fec_start[1]), .fec1_sym (fec_sym[1]),
    .eq2_valid (eq_valid[2]), .eq2_sym (eq_sym[2]), .fec2_valid (fec_valid[2]), .fec2_start (fec_start[2]), .fec2_sym (fec_sym[2]),
    .eq3_valid (eq_valid[3]), .eq3_sym (eq_sym[3]), .fec3_valid (fec_valid[3]), .fec3_start (fec_start[3]), .fec3_sym (fec_sym[3]),
    .eq4_valid (eq_valid[4]), .eq4_sym (eq_sym[4]), .fec4_valid (fec_valid[4]), .fec4_start (fec_start[4]), .fec4_sym (fec_sym[4]),
    .eq5_valid (eq_valid[5]), .eq5_sym (eq_sym[5]), .fec5_valid (fec_valid[5]), .fec5_start (fec_start[5]), .fec5_sym (fec_sym[5]),
    .eq6_valid (eq_valid[6]), .eq6_sym (eq_sym[6]), .fec6_valid (fec_valid[6]), .fec6_start (fec_start[6]), .fec6_sym (fec_sym[6]),
    .eq7_valid (eq_valid[7]), .eq7_sym (eq_sym[7]), .fec7_valid (fec_valid[7]), .fec7_start (fec_start[7]), .fec7_sym (fec_sym[7]),
    .mac_frame_start (mac_frame_start), .mac_frame_number (mac_frame_number),
    .mac_gnt_valid (mac_gnt_valid), .mac_gnt_ready (mac_gnt_ready), .mac_gnt_data (mac_gnt_data),
    .mac_rpt_valid (mac_rpt_valid), .mac_rpt_ready (mac_rpt_ready), .mac_rpt_data (mac_rpt_data),
    .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  always #0.4706 clk = ~clk;
  always #5 pclk = ~pclk;

  // control outputs, and the data outputs the interface defines as zero while idle
  // Each output is tested alone, because Icarus 13 can find a concatenation of known values unknown,
  // depending on where the build folder lies.
  function automatic int unknown_outputs();
    int count = 0;
    if ($isunknown(mac_gnt_ready) || $isunknown(mac_rpt_valid) || $isunknown(mac_rpt_data) || $isunknown(apb_ready) ||
        $isunknown(apb_slverr) || $isunknown(apb_rdata)) begin
      count++;
      $display("unknown: mac_gnt_ready=%b mac_rpt_valid=%b apb_ready=%b apb_slverr=%b mac_rpt_data=%h apb_rdata=%h",
               mac_gnt_ready, mac_rpt_valid, apb_ready, apb_slverr, mac_rpt_data, apb_rdata);
    end
    for (int p = 0; p < 8; p++) begin
      if ($isunknown(fec_valid[p]) || $isunknown(fec_start[p]) || $isunknown(fec_sym[p])) begin
        count++;
        $display("unknown: port %0d fec_valid=%b fec_start=%b fec_sym=%h", p, fec_valid[p], fec_start[p], fec_sym[p]);
      end
    end
    return count;
  endfunction

  int errors = 0;

  initial begin
    // both resets at their minimum length of 50 ns, then outputs must settle within 8 core cycles
    #50;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      errors += unknown_outputs();
    end
    if (errors != 0) begin
      $display("XCHECK FAIL %0d unknown output samples", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
