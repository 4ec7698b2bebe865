// The chip enable as the macro takes it at each rising edge, so that its high time in the
// power window counts the enabled cycles.
module sram_enable_sample (
  input logic clk,
  input logic ce_in
);

  logic enabled;

  always_ff @(posedge clk) begin
    enabled <= ce_in;
  end

endmodule

bind fakeram_256x64 sram_enable_sample u_enable_sample (
  .clk   (clk),
  .ce_in (ce_in)
);
