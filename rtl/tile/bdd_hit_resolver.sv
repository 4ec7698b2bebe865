module bdd_hit_resolver #(
  parameter int DELIMITER_BITS = 24,
  localparam int LEVEL_BITS = $clog2(7 * DELIMITER_BITS + 1),
  localparam int PEAK_BITS = LEVEL_BITS + 1,
  localparam int ERROR_BITS = $clog2(DELIMITER_BITS + 1)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  window_start,
  input  logic [5:0]                            err_limit_in,
  input  logic [23:0][PEAK_BITS-1:0]            peaks,
  input  logic [23:0][ERROR_BITS-1:0]           errors,
  input  logic                                  s5_valid,
  input  logic                                  s5_first,
  input  logic                                  s5_last,
  input  logic                                  s5_checked,
  input  logic                                  s5_past_estimate,
  input  logic                                  s5_in_position,
  input  logic [18:0]                           s5_time,
  input  logic [8:0]                            threshold,
  output logic                                  active,
  output logic                                  acc_valid,
  output logic [4:0]                            acc_phase,
  output logic                                  rpt_valid,
  output logic [44:0]                           rpt_data
);

  // stage 6: maximum of each phase triple, lane 0 to 2 within the triple
  logic [7:0][PEAK_BITS-1:0]   triple_peak;
  logic [7:0][ERROR_BITS-1:0]  triple_errors;
  logic [7:0][1:0]             triple_lane;
  logic [7:0][PEAK_BITS-1:0]   s6_peak;
  logic [7:0][ERROR_BITS-1:0]  s6_errors;
  logic [7:0][1:0]             s6_lane;

  for (genvar t = 0; t < 8; t++) begin : g_triple
    logic first_over_second;
    logic first_over_third;
    logic second_over_third;
    logic pick_first;
    logic pick_second;

    assign first_over_second = $signed(peaks[3*t]) >= $signed(peaks[3*t+1]);
    assign first_over_third = $signed(peaks[3*t]) >= $signed(peaks[3*t+2]);
    assign second_over_third = $signed(peaks[3*t+1]) >= $signed(peaks[3*t+2]);
    assign pick_first = first_over_second && first_over_third;
    assign pick_second = !first_over_second && second_over_third;

    assign triple_peak[t] = pick_first ? peaks[3*t] : pick_second ? peaks[3*t+1] : peaks[3*t+2];
    assign triple_errors[t] = pick_first ? errors[3*t] : pick_second ? errors[3*t+1] : errors[3*t+2];
    assign triple_lane[t] = pick_first ? 2'd0 : pick_second ? 2'd1 : 2'd2;
  end

  always_ff @(posedge clk) begin
    s6_peak <= triple_peak;
    s6_errors <= triple_errors;
    s6_lane <= triple_lane;
  end

  // stage 7: maximum of each half (phases 0 to 11 and 12 to 23), all pairs compared at once
  logic [1:0][PEAK_BITS-1:0]   half_peak;
  logic [1:0][ERROR_BITS-1:0]  half_errors;
  logic [1:0][1:0]             half_triple;
  logic [1:0][1:0]             half_lane;
  logic [1:0][PEAK_BITS-1:0]   s7_peak;
  logic [1:0][ERROR_BITS-1:0]  s7_errors;
  logic [1:0][1:0]             s7_triple;
  logic [1:0][1:0]             s7_lane;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                       zero_over_one;
    logic                       zero_over_two;
    logic                       zero_over_three;
    logic                       one_over_two;
    logic                       one_over_three;
    logic                       two_over_three;
    logic [3:0]                 wins;
    logic [PEAK_BITS-1:0]       peak;
    logic [ERROR_BITS-1:0]      count;
    logic [1:0]                 triple;
    logic [1:0]                 lane;

    assign zero_over_one = $signed(s6_peak[4*h]) >= $signed(s6_peak[4*h+1]);
    assign zero_over_two = $signed(s6_peak[4*h]) >= $signed(s6_peak[4*h+2]);
    assign zero_over_three = $signed(s6_peak[4*h]) >= $signed(s6_peak[4*h+3]);
    assign one_over_two = $signed(s6_peak[4*h+1]) >= $signed(s6_peak[4*h+2]);
    assign one_over_three = $signed(s6_peak[4*h+1]) >= $signed(s6_peak[4*h+3]);
    assign two_over_three = $signed(s6_peak[4*h+2]) >= $signed(s6_peak[4*h+3]);

    // an earlier triple wins a tie
    assign wins[0] = zero_over_one && zero_over_two && zero_over_three;
    assign wins[1] = !zero_over_one && one_over_two && one_over_three;
    assign wins[2] = !zero_over_two && !one_over_two && two_over_three;
    assign wins[3] = !zero_over_three && !one_over_three && !two_over_three;

    always_comb begin
      peak = '0;
      count = '0;
      triple = '0;
      lane = '0;
      for (int a = 0; a < 4; a++) begin
        if (wins[a]) begin
          peak = peak | s6_peak[4*h+a];
          count = count | s6_errors[4*h+a];
          triple = triple | 2'(a);
          lane = lane | s6_lane[4*h+a];
        end
      end
    end

    assign half_peak[h] = peak;
    assign half_errors[h] = count;
    assign half_triple[h] = triple;
    assign half_lane[h] = lane;
  end

  always_ff @(posedge clk) begin
    s7_peak <= half_peak;
    s7_errors <= half_errors;
    s7_triple <= half_triple;
    s7_lane <= half_lane;
  end

  // stage 8: strongest phase, k = 12 * half + 3 * triple + lane
  logic [1:0][4:0]              half_phase;
  logic                         lower_half;
  logic signed [PEAK_BITS-1:0]  s8_peak;
  logic [ERROR_BITS-1:0]        s8_errors;
  logic [4:0]                   s8_phase;

  assign half_phase[0] = 5'(3 * s7_triple[0]) + 5'(s7_lane[0]);
  assign half_phase[1] = 5'd12 + 5'(3 * s7_triple[1]) + 5'(s7_lane[1]);

  assign lower_half = $signed(s7_peak[0]) >= $signed(s7_peak[1]);

  always_ff @(posedge clk) begin
    s8_peak <= $signed(lower_half ? s7_peak[0] : s7_peak[1]);
    s8_errors <= lower_half ? s7_errors[0] : s7_errors[1];
    s8_phase <= lower_half ? half_phase[0] : half_phase[1];
  end

  // word attributes alongside the maximum
  logic         s6_valid;
  logic         s7_valid;
  logic         s8_valid;
  logic         s6_first;
  logic         s7_first;
  logic         s6_last;
  logic         s7_last;
  logic         s8_last;
  logic [8:6]   checked;
  logic [8:6]   past_estimate;
  logic [8:6]   in_position;
  logic [18:0]  s6_time;
  logic [18:0]  s7_time;
  logic [18:0]  s8_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_first <= s5_first;
    s7_first <= s6_first;
    s6_last <= s5_last;
    s7_last <= s6_last;
    s8_last <= s7_last;
    checked <= {checked[7:6], s5_checked};
    past_estimate <= {past_estimate[7:6], s5_past_estimate};
    in_position <= {in_position[7:6], s5_in_position};
    s6_time <= s5_time;
    s7_time <= s6_time;
    s8_time <= s7_time;
  end

  assign active = s6_valid || s7_valid || s8_valid;

  // The error limit follows the window start in hops of at most four stages, because a window
  // can be as short as four words and the next window start would overwrite a longer hop.
  logic [5:0] start_limit;
  logic [5:0] middle_limit;
  logic [5:0] err_limit;

  always_ff @(posedge clk) begin
    if (window_start) begin
      start_limit <= err_limit_in;
    end
    if (s5_first) begin
      middle_limit <= start_limit;
    end
    if (s7_first) begin
      err_limit <= middle_limit;
    end
  end

  // stage 9: checks and vote
  logic soft_pass;
  logic hard_pass;
  logic accept;
  logic examined;
  logic higher;
  logic take_accept;
  logic take_strongest;
  logic update;

  logic                         record_accepted;
  logic                         record_filled;
  logic signed [PEAK_BITS-1:0]  record_peak;
  logic [ERROR_BITS-1:0]        record_errors;
  logic [4:0]                   record_phase;
  logic [18:0]                  record_time;
  logic                         record_soft;
  logic                         record_hard;
  logic                         record_position;

  assign soft_pass = past_estimate[8] && (11'(s8_peak) > $signed({2'b00, threshold}));
  assign hard_pass = 6'(s8_errors) <= err_limit;
  assign examined = s8_valid && checked[8];
  assign accept = examined && ((soft_pass && hard_pass) || (soft_pass && in_position[8]) || (hard_pass && in_position[8]));
  assign higher = s8_peak > record_peak;

  // before the first accept the record holds the strongest examined word
  assign take_accept = accept && (!record_accepted || higher);
  assign take_strongest = examined && !record_accepted && (!record_filled || higher);
  assign update = take_accept || take_strongest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      rpt_valid <= 1'b0;
      record_accepted <= 1'b0;
      record_filled <= 1'b0;
    end else begin
      acc_valid <= take_accept;
      rpt_valid <= s8_valid && s8_last;
      record_accepted <= take_accept || (record_accepted && !rpt_valid);
      record_filled <= update || (record_filled && !rpt_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      record_peak <= s8_peak;
      record_errors <= s8_errors;
      record_phase <= s8_phase;
      record_time <= s8_time;
      record_soft <= soft_pass;
      record_hard <= hard_pass;
      record_position <= in_position[8];
    end
  end

  assign acc_phase = record_phase;

  // report, driven while the window's last word is at stage 9
  logic [42:0] report_fields;

  assign report_fields = {record_position, record_hard, record_soft, 6'(record_errors), 10'(record_peak), record_phase, record_time[16:0], record_time[18:17]};
  assign rpt_data = rpt_valid ? {record_filled ? report_fields : 43'd0, 1'b0, record_accepted} : 45'd0;

endmodule
