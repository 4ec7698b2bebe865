module bdd_profile_regs #(
  parameter int DELIMITER_BITS = 24
) (
  input  logic                      clk,
  input  logic                      write_clk,
  input  logic                      copy_clk,
  input  logic                      rst_n,
  input  logic                      cfg_valid,
  input  logic [4:0]                cfg_addr,
  input  logic [31:0]               cfg_data,
  output logic                      write_pending,
  output logic [3:0][7:0]           preamble,
  output logic [3:0][7:0]           guard,
  input  logic                      copy,
  input  logic [1:0]                copy_profile,
  output logic [DELIMITER_BITS-1:0] prof_pattern,
  output logic [8:0]                prof_scale,
  output logic [2:0]                prof_est_log2,
  output logic [5:0]                prof_err_limit,
  output logic [3:0]                prof_tol
);

  localparam logic [2:0] PATTERN_LO = 3'd0;
  localparam logic [2:0] PATTERN_HI = 3'd1;
  localparam logic [2:0] THRESHOLD = 3'd2;
  localparam logic [2:0] LIMITS = 3'd3;
  localparam logic [2:0] WINDOW = 3'd4;

  logic                           write_valid;
  logic [4:0]                     write_addr;
  // pattern bits at and above L are ignored when L is below 32
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                    write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                     write_profile;
  logic [2:0]                     write_register;
  logic [2:0]                     est_log2_clamped;
  logic [3:0][DELIMITER_BITS-1:0] pattern;
  logic [3:0][8:0]                scale;
  logic [3:0][2:0]                est_log2;
  logic [3:0][5:0]                err_limit;
  logic [3:0][3:0]                tol;

  // pin registers
  always_ff @(posedge clk) begin
    write_valid <= cfg_valid;
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  assign write_pending = write_valid;
  assign write_profile = write_addr[4:3];
  assign write_register = write_addr[2:0];
  assign est_log2_clamped = (write_data[18:16] > 3'd4) ? 3'd4 : write_data[18:16];

  // profile registers, clocked only while a write is pending
  for (genvar p = 0; p < 4; p++) begin : g_profile
    logic selected;

    assign selected = write_valid && (write_profile == p);

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        scale[p] <= 9'd0;
        est_log2[p] <= 3'd0;
        err_limit[p] <= 6'd0;
        tol[p] <= 4'd0;
        preamble[p] <= 8'd0;
        guard[p] <= 8'd0;
      end else if (selected) begin
        if (write_register == THRESHOLD) begin
          scale[p] <= write_data[8:0];
          est_log2[p] <= est_log2_clamped;
        end
        if (write_register == LIMITS) begin
          err_limit[p] <= write_data[5:0];
          tol[p] <= write_data[11:8];
        end
        if (write_register == WINDOW) begin
          preamble[p] <= write_data[7:0];
          guard[p] <= write_data[23:16];
        end
      end
    end

    if (DELIMITER_BITS > 32) begin : g_wide
      always_ff @(posedge write_clk) begin
        if (!rst_n) begin
          pattern[p] <= '0;
        end else if (selected) begin
          if (write_register == PATTERN_LO) begin
            pattern[p][31:0] <= write_data;
          end
          if (write_register == PATTERN_HI) begin
            pattern[p][DELIMITER_BITS-1:32] <= write_data[DELIMITER_BITS-33:0];
          end
        end
      end
    end else begin : g_narrow
      always_ff @(posedge write_clk) begin
        if (!rst_n) begin
          pattern[p] <= '0;
        end else if (selected && (write_register == PATTERN_LO)) begin
          pattern[p] <= write_data[DELIMITER_BITS-1:0];
        end
      end
    end
  end

  // working copy for the window about to open
  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      prof_pattern <= '0;
      prof_scale <= 9'd0;
      prof_est_log2 <= 3'd0;
      prof_err_limit <= 6'd0;
      prof_tol <= 4'd0;
    end else if (copy) begin
      prof_pattern <= pattern[copy_profile];
      prof_scale <= scale[copy_profile];
      prof_est_log2 <= est_log2[copy_profile];
      prof_err_limit <= err_limit[copy_profile];
      prof_tol <= tol[copy_profile];
    end
  end

endmodule
