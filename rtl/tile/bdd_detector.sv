module bdd_detector #(
  parameter int DELIMITER_BITS = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       s1_valid,
  input  logic [95:0]                s1_sym,
  input  logic                       s1_window,
  input  logic                       s1_first,
  input  logic                       s1_last,
  input  logic [8:0]                 s1_index,
  input  logic [1:0]                 s1_frame,
  input  logic [16:0]                s1_word,
  input  logic [DELIMITER_BITS-1:0]  prof_pattern,
  input  logic [8:0]                 prof_scale,
  input  logic [2:0]                 prof_est_log2,
  input  logic [5:0]                 prof_err_limit,
  input  logic [3:0]                 prof_tol,
  input  logic [7:0]                 prof_pre,
  output logic                       acc_valid,
  output logic [4:0]                 acc_phase,
  output logic                       rpt_valid,
  output logic [44:0]                rpt_data,
  output logic                       busy
);

  localparam int LEVEL_BITS = $clog2(7 * DELIMITER_BITS + 1);
  localparam int PEAK_BITS = LEVEL_BITS + 1;
  localparam int ERROR_BITS = $clog2(DELIMITER_BITS + 1);

  logic window_word;
  logic window_start;

  assign window_word = s1_valid && s1_window;
  assign window_start = window_word && s1_first;

  // position window of the profile
  logic [7:0] preamble;
  logic [3:0] tolerance;

  always_ff @(posedge clk) begin
    if (window_start) begin
      preamble <= prof_pre;
      tolerance <= prof_tol;
    end
  end

  // word attributes, stages 2 to 5
  logic signed [9:0] offset;
  logic              in_position;

  // word 0 is never checked, so every checked word sees the captured profile
  assign offset = $signed({1'b0, s1_index}) - $signed({2'b00, preamble});
  assign in_position = (offset <= $signed({6'd0, tolerance})) && (offset >= -$signed({6'd0, tolerance}));

  logic [5:2]   valid;
  logic [5:2]   first;
  logic [5:2]   last;
  logic [5:2]   checked;
  logic [5:2]   position;
  logic [5:3]   past_estimate;
  logic         s2_past_estimate;
  logic [18:0]  s2_time;
  logic [18:0]  s3_time;
  logic [18:0]  s4_time;
  logic [18:0]  s5_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:2], window_word};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[4:2], window_start};
    last <= {last[4:2], window_word && s1_last};
    checked <= {checked[4:2], s1_index >= 9'd2};
    position <= {position[4:2], in_position};
    past_estimate <= {past_estimate[4:3], s2_past_estimate};
    s2_time <= {s1_frame, s1_word};
    s3_time <= s2_time;
    s4_time <= s3_time;
    s5_time <= s4_time;
  end

  // stage 2: symbol history and terms
  logic [23:0][DELIMITER_BITS-1:0]       mismatch;
  logic [23:0][DELIMITER_BITS-1:0][2:0]  level;

  bdd_metric #(
    .DELIMITER_BITS (DELIMITER_BITS)
  ) u_metric (
    .clk          (clk),
    .window_word  (window_word),
    .window_start (window_start),
    .s2_first     (first[2]),
    .s3_first     (first[3]),
    .symbols      (s1_sym),
    .pattern_in   (prof_pattern),
    .mismatch     (mismatch),
    .level        (level)
  );

  // stages 3 to 5: one correlator per phase
  logic [23:0][PEAK_BITS-1:0]   peaks;
  logic [23:0][ERROR_BITS-1:0]  errors;

  for (genvar k = 0; k < 24; k++) begin : g_phase
    bdd_correlator #(
      .DELIMITER_BITS (DELIMITER_BITS)
    ) u_correlator (
      .clk      (clk),
      .mismatch (mismatch[k]),
      .level    (level[k]),
      .peak     (peaks[k]),
      .errors   (errors[k])
    );
  end

  // threshold from the window's first words
  logic [8:0] threshold;

  bdd_noise_estimator u_noise_estimator (
    .clk           (clk),
    .window_word   (window_word),
    .window_start  (window_start),
    .index         (s1_index),
    .symbols       (s1_sym),
    .scale_in      (prof_scale),
    .est_log2_in   (prof_est_log2),
    .past_estimate (s2_past_estimate),
    .threshold     (threshold)
  );

  // stages 6 to 9: strongest phase, vote and report
  logic resolver_active;

  bdd_hit_resolver #(
    .DELIMITER_BITS (DELIMITER_BITS)
  ) u_hit_resolver (
    .clk              (clk),
    .rst_n            (rst_n),
    .window_start     (window_start),
    .err_limit_in     (prof_err_limit),
    .peaks            (peaks),
    .errors           (errors),
    .s5_valid         (valid[5]),
    .s5_first         (first[5]),
    .s5_last          (last[5]),
    .s5_checked       (checked[5]),
    .s5_past_estimate (past_estimate[5]),
    .s5_in_position   (position[5]),
    .s5_time          (s5_time),
    .threshold        (threshold),
    .active           (resolver_active),
    .acc_valid        (acc_valid),
    .acc_phase        (acc_phase),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data)
  );

  // a word or report is in flight next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= window_word || (|valid) || resolver_active;
    end
  end

endmodule
