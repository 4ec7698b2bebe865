module bdd_tile_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tile_grant_ready,
  input  logic        tile_hit_valid,
  input  logic [44:0] tile_hit_data,
  input  logic        tile_frame_error,

  output logic        credit_return,
  output logic        hit_valid,
  output logic [44:0] hit_data,
  output logic        frame_error
);

  logic data_enable;
  logic data_clk;

  // band end of every path from a tile's output pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      hit_valid     <= 1'b0;
      frame_error   <= 1'b0;
    end else begin
      credit_return <= tile_grant_ready;
      hit_valid     <= tile_hit_valid;
      frame_error   <= tile_frame_error;
    end
  end

  // The tile's hit_data is zero while its hit_valid is low, so the register changes only when it
  // takes a report and in the cycle after, when the registered hit_valid opens the gate for the zero.
  assign data_enable = tile_hit_valid | hit_valid | ~rst_n;

  bdd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hit_data <= tile_hit_data;
  end

endmodule
