module bdd_report_port (
  input  logic        clk,
  input  logic        token_clk,
  input  logic        rst_n,
  input  logic        push_window,
  input  logic        push_late,
  input  logic [1:0]  late_frame,
  input  logic [16:0] late_word,
  input  logic        rpt_valid,
  input  logic [44:0] rpt_data,
  output logic        token_full,
  output logic        report_pending,
  output logic        hit_valid,
  output logic [44:0] hit_data,
  output logic        token_enable
);

  localparam logic [1:0] RESULT_LATE = 2'd2;
  localparam logic [2:0] SPACING_CYCLES = 3'd7;

  // one token per descriptor in queue order, ready once its report is known
  logic [44:0] tokens [4];
  logic [3:0]  ready;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  spacing;
  logic        push;
  logic        pop;
  logic        head_ready;
  logic [1:0]  fill_slot;
  logic        fill_found;
  logic [44:0] late_data;

  assign push = push_window || push_late;
  assign late_data = {24'd0, late_word, late_frame, RESULT_LATE};

  // a detector report belongs to the oldest token still waiting for one
  always_comb begin
    fill_slot = read_pointer;
    fill_found = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if ((3'(i) < count) && !ready[read_pointer + 2'(i)]) begin
        fill_slot = read_pointer + 2'(i);
        fill_found = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_token
    logic fill;

    assign fill = rpt_valid && fill_found && (fill_slot == k);

    always_ff @(posedge token_clk) begin
      if (fill) begin
        tokens[k] <= rpt_data;
      end else if (push_late && (write_pointer == k)) begin
        tokens[k] <= late_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[k] <= 1'b0;
      end else if (push && (write_pointer == k)) begin
        ready[k] <= push_late;
      end else if (fill) begin
        ready[k] <= 1'b1;
      end
    end
  end

  // the head leaves once its report is known and the previous one is 8 cycles old
  assign head_ready = ready[read_pointer] || (rpt_valid && (fill_slot == read_pointer));
  assign pop = (count != 3'd0) && head_ready && (spacing == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      spacing <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
      if (pop) begin
        spacing <= SPACING_CYCLES;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  assign token_full = (count == 3'd4);
  assign report_pending = ((count != 3'd0) && ready[read_pointer]) || (spacing != 3'd0);

  // hit_data must return to zero in the cycle after a pop, so hit_valid holds the gate open then
  assign token_enable = rpt_valid || push_late || pop || hit_valid || !rst_n;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= pop;
    end
  end

  always_ff @(posedge token_clk) begin
    if (!rst_n || !pop) begin
      hit_data <= 45'd0;
    end else if (ready[read_pointer]) begin
      hit_data <= tokens[read_pointer];
    end else begin
      hit_data <= rpt_data;
    end
  end

endmodule
