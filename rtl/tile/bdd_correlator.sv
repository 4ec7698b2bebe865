module bdd_correlator #(
  parameter int DELIMITER_BITS = 24,
  localparam int LEVEL_BITS = $clog2(7 * DELIMITER_BITS + 1),
  localparam int PEAK_BITS = LEVEL_BITS + 1,
  localparam int ERROR_BITS = $clog2(DELIMITER_BITS + 1)
) (
  input  logic                                 clk,
  input  logic [DELIMITER_BITS-1:0]            mismatch,
  input  logic [DELIMITER_BITS-1:0][2:0]       level,
  output logic signed [PEAK_BITS-1:0]          peak,
  output logic [ERROR_BITS-1:0]                errors
);

  localparam int GROUPS = (DELIMITER_BITS + 7) / 8;

  logic [GROUPS-1:0][5:0]    group_level_sum;
  logic [GROUPS-1:0][3:0]    group_error_sum;
  logic [GROUPS-1:0][5:0]    s3_group_level;
  logic [GROUPS-1:0][3:0]    s3_group_errors;
  logic [LEVEL_BITS-1:0]     level_sum;
  logic [ERROR_BITS-1:0]     error_sum;
  logic [LEVEL_BITS-1:0]     s4_level;
  logic [ERROR_BITS-1:0]     s4_errors;

  // stage 3: sums over groups of eight terms
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 8 * g;
    localparam int COUNT = (DELIMITER_BITS - FIRST < 8) ? DELIMITER_BITS - FIRST : 8;

    logic [5:0] level_total;
    logic [3:0] error_total;

    always_comb begin
      level_total = '0;
      error_total = '0;
      for (int i = 0; i < COUNT; i++) begin
        level_total = level_total + 6'(level[FIRST+i]);
        error_total = error_total + 4'(mismatch[FIRST+i]);
      end
    end

    assign group_level_sum[g] = level_total;
    assign group_error_sum[g] = error_total;
  end

  always_ff @(posedge clk) begin
    s3_group_level <= group_level_sum;
    s3_group_errors <= group_error_sum;
  end

  // stage 4: level total and hard errors
  always_comb begin
    level_sum = '0;
    error_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      level_sum = level_sum + LEVEL_BITS'(s3_group_level[g]);
      error_sum = error_sum + ERROR_BITS'(s3_group_errors[g]);
    end
  end

  always_ff @(posedge clk) begin
    s4_level <= level_sum;
    s4_errors <= error_sum;
  end

  // stage 5: a negated term counts as its level less seven
  always_ff @(posedge clk) begin
    peak <= $signed(PEAK_BITS'(s4_level) + PEAK_BITS'(s4_errors) - PEAK_BITS'({s4_errors, 3'b000}));
    errors <= s4_errors;
  end

endmodule
