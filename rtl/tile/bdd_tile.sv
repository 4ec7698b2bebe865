module bdd_tile #(
  parameter int DELIMITER_BITS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eq_valid,
  input  logic [95:0] eq_sym,
  output logic        fec_valid,
  output logic        fec_start,
  output logic [95:0] fec_sym,
  input  logic        frame_start,
  input  logic [1:0]  frame_number,
  output logic        frame_error,
  input  logic        grant_valid,
  input  logic [37:0] grant_data,
  output logic        grant_ready,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        hit_valid,
  output logic [44:0] hit_data,
  input  logic        scan_en,
  // scan_in is joined when the chains are stitched, and nothing in the tile needs scan_mode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                      tile_rst_n;
  logic                      root_clk;
  logic                      detector_clk;
  logic                      aligner_clk;
  logic                      profile_clk;
  logic                      queue_clk;
  logic                      check_clk;
  logic                      token_clk;
  logic                      root_enable;
  logic                      detector_enable;
  logic                      aligner_enable;
  logic                      profile_enable;
  logic                      queue_enable;
  logic                      check_enable;
  logic                      token_enable;
  logic                      write_pending;

  logic                      s1_valid;
  logic [95:0]               s1_sym;
  logic                      s1_window;
  logic                      s1_first;
  logic                      s1_last;
  logic [8:0]                s1_index;
  logic [1:0]                s1_window_id;
  logic [1:0]                s1_frame;
  logic [16:0]               s1_word;
  logic                      timed;
  logic                      jump;
  logic                      marker_pending;
  logic [1:0]                marker_frame;

  logic                      head_valid;
  logic [37:0]               head_data;
  logic                      pop;
  logic [3:0][7:0]           preamble;
  logic [3:0][7:0]           guard;
  logic                      copy;
  logic [1:0]                copy_profile;
  logic [16:0]               window_length;
  logic                      wake;
  logic                      push_window;
  logic                      push_late;
  logic [1:0]                late_frame;
  logic [16:0]               late_word;
  logic                      token_full;
  logic                      report_pending;

  logic [DELIMITER_BITS-1:0] prof_pattern;
  logic [8:0]                prof_scale;
  logic [2:0]                prof_est_log2;
  logic [5:0]                prof_err_limit;
  logic [3:0]                prof_tol;
  logic [7:0]                prof_pre;

  logic                      acc_valid;
  logic [4:0]                acc_phase;
  logic                      rpt_valid;
  logic [44:0]               rpt_data;
  logic                      busy;

  logic                      accept_valid;
  logic [1:0]                accept_window_id;
  logic [95:0]               anchor_sym;
  logic [3:0]                later_valid;
  logic [3:0][95:0]          later_sym;
  logic                      aligner_active;

  // pin registers
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    s1_valid <= eq_valid;
  end

  always_ff @(posedge root_clk) begin
    s1_sym <= eq_sym;
  end

  // clock gates
  assign profile_enable = write_pending || !tile_rst_n;

  bdd_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  bdd_clock_gate u_detector_gate (
    .clk         (root_clk),
    .enable      (detector_enable),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  bdd_clock_gate u_aligner_gate (
    .clk         (root_clk),
    .enable      (aligner_enable),
    .test_enable (scan_en),
    .gated_clk   (aligner_clk)
  );

  bdd_clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (profile_enable),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  bdd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  bdd_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  bdd_clock_gate u_token_gate (
    .clk         (root_clk),
    .enable      (token_enable),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  bdd_gate_ctrl u_gate_ctrl (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .wake            (wake),
    .detector_busy   (busy),
    .window_word     (s1_window && s1_valid),
    .aligner_active  (aligner_active),
    .report_pending  (report_pending),
    .report_valid    (rpt_valid),
    .root_enable     (root_enable),
    .detector_enable (detector_enable),
    .aligner_enable  (aligner_enable)
  );

  // control
  bdd_word_timer u_word_timer (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .word_valid     (s1_valid),
    .timed          (timed),
    .frame          (s1_frame),
    .word           (s1_word),
    .jump           (jump),
    .marker_pending (marker_pending),
    .marker_frame   (marker_frame),
    .frame_error    (frame_error)
  );

  bdd_grant_queue u_grant_queue (
    .clk          (clk),
    .entry_clk    (queue_clk),
    .rst_n        (tile_rst_n),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .entry_enable (queue_enable)
  );

  bdd_profile_regs #(
    .DELIMITER_BITS (DELIMITER_BITS)
  ) u_profile_regs (
    .clk            (clk),
    .write_clk      (profile_clk),
    .copy_clk       (root_clk),
    .rst_n          (tile_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .write_pending  (write_pending),
    .preamble       (preamble),
    .guard          (guard),
    .copy           (copy),
    .copy_profile   (copy_profile),
    .prof_pattern   (prof_pattern),
    .prof_scale     (prof_scale),
    .prof_est_log2  (prof_est_log2),
    .prof_err_limit (prof_err_limit),
    .prof_tol       (prof_tol)
  );

  bdd_window_ctrl u_window_ctrl (
    .clk             (clk),
    .check_clk       (check_clk),
    .rst_n           (tile_rst_n),
    .timed           (timed),
    .frame           (s1_frame),
    .word            (s1_word),
    .jump            (jump),
    .marker_pending  (marker_pending),
    .marker_frame    (marker_frame),
    .s1_valid        (s1_valid),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .preamble        (preamble),
    .guard           (guard),
    .root_on         (root_enable),
    .token_full      (token_full),
    .pop             (pop),
    .push_window     (push_window),
    .push_late       (push_late),
    .late_frame      (late_frame),
    .late_word       (late_word),
    .s1_window       (s1_window),
    .s1_first        (s1_first),
    .s1_last         (s1_last),
    .s1_index        (s1_index),
    .s1_window_id    (s1_window_id),
    .window_length   (window_length),
    .window_preamble (prof_pre),
    .copy            (copy),
    .copy_profile    (copy_profile),
    .wake            (wake),
    .check_enable    (check_enable)
  );

  // detector
  bdd_detector #(
    .DELIMITER_BITS (DELIMITER_BITS)
  ) u_detector (
    .clk            (detector_clk),
    .rst_n          (tile_rst_n),
    .s1_valid       (s1_valid),
    .s1_sym         (s1_sym),
    .s1_window      (s1_window),
    .s1_first       (s1_first),
    .s1_last        (s1_last),
    .s1_index       (s1_index),
    .s1_frame       (s1_frame),
    .s1_word        (s1_word),
    .prof_pattern   (prof_pattern),
    .prof_scale     (prof_scale),
    .prof_est_log2  (prof_est_log2),
    .prof_err_limit (prof_err_limit),
    .prof_tol       (prof_tol),
    .prof_pre       (prof_pre),
    .acc_valid      (acc_valid),
    .acc_phase      (acc_phase),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .busy           (busy)
  );

  // delay line and aligner
  bdd_delay_line u_delay_line (
    .clk              (aligner_clk),
    .rst_n            (tile_rst_n),
    .word_valid       (s1_valid),
    .word_window_id   (s1_window_id),
    .word_sym         (s1_sym),
    .accept_valid     (accept_valid),
    .accept_window_id (accept_window_id),
    .anchor_sym       (anchor_sym),
    .later_valid      (later_valid),
    .later_sym        (later_sym)
  );

  bdd_aligner u_aligner (
    .clk              (aligner_clk),
    .rst_n            (tile_rst_n),
    .acc_valid        (acc_valid),
    .acc_phase        (acc_phase),
    .length_write     (s1_valid && s1_first),
    .length_window_id (s1_window_id),
    .length           (window_length),
    .accept_valid     (accept_valid),
    .accept_window_id (accept_window_id),
    .anchor_sym       (anchor_sym),
    .later_valid      (later_valid),
    .later_sym        (later_sym),
    .fec_valid        (fec_valid),
    .fec_start        (fec_start),
    .fec_sym          (fec_sym),
    .active           (aligner_active)
  );

  // reports
  bdd_report_port u_report_port (
    .clk            (root_clk),
    .token_clk      (token_clk),
    .rst_n          (tile_rst_n),
    .push_window    (push_window),
    .push_late      (push_late),
    .late_frame     (late_frame),
    .late_word      (late_word),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .token_full     (token_full),
    .report_pending (report_pending),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .token_enable   (token_enable)
  );

  assign scan_out = 8'd0;

endmodule
