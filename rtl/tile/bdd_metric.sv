module bdd_metric #(
  parameter int DELIMITER_BITS = 24
) (
  input  logic                                   clk,
  input  logic                                   window_word,
  input  logic                                   window_start,
  input  logic                                   s2_first,
  input  logic                                   s3_first,
  input  logic [95:0]                            symbols,
  input  logic [DELIMITER_BITS-1:0]              pattern_in,
  output logic [23:0][DELIMITER_BITS-1:0]        mismatch,
  output logic [23:0][DELIMITER_BITS-1:0][2:0]   level
);

  localparam int HISTORY = 24 + DELIMITER_BITS - 1;

  // each symbol is kept as its sign and its ones' complement level (magnitude xor sign)
  logic [23:0][3:0]         incoming;
  logic [HISTORY-1:0][3:0]  history;
  logic [2:0][DELIMITER_BITS-1:0] pattern;

  // ones' complement conversion
  for (genvar m = 0; m < 24; m++) begin : g_lane
    assign incoming[m] = {symbols[4*m+3], symbols[4*m +: 3] ^ {3{symbols[4*m+3]}}};
  end

  // symbol history, oldest symbol at index 0
  always_ff @(posedge clk) begin
    if (window_word) begin
      history <= {incoming, history[HISTORY-1:24]};
    end
  end

  // window pattern, one copy for each eight phases
  // The copies are loaded one and two cycles after the window start to split the fanout of
  // every pattern bit. Window words 0 and 1 are never checked, so their terms may use an old copy.
  always_ff @(posedge clk) begin
    if (window_start) begin
      pattern[0] <= pattern_in;
    end
    if (s2_first) begin
      pattern[1] <= pattern[0];
    end
    if (s3_first) begin
      pattern[2] <= pattern[1];
    end
  end

  // terms of phase k, term i from history symbol k + i
  for (genvar k = 0; k < 24; k++) begin : g_phase
    for (genvar i = 0; i < DELIMITER_BITS; i++) begin : g_term
      assign mismatch[k][i] = history[k+i][3] ~^ pattern[k/8][i];
      assign level[k][i] = history[k+i][2:0] ~^ {3{pattern[k/8][i]}};
    end
  end

endmodule
