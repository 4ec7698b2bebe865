module bdd_grant_queue (
  input  logic        clk,
  input  logic        entry_clk,
  input  logic        rst_n,
  input  logic        grant_valid,
  input  logic [37:0] grant_data,
  output logic        grant_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [37:0] head_data,
  output logic        entry_enable
);

  logic        push_pin;
  logic [37:0] data_pin;
  logic [37:0] entries [4];
  logic [2:0]  count;
  logic        push;
  logic [2:0]  push_slot;

  // pin registers
  always_ff @(posedge clk) begin
    push_pin <= grant_valid;
    data_pin <= grant_data;
  end

  // a descriptor sent without a credit finds the queue full and is dropped
  assign push = push_pin && (count != 3'd4);
  assign push_slot = count - {2'd0, pop};
  assign entry_enable = push || pop || !rst_n;

  // entry 0 is the head, so the window control reads it straight from flops
  for (genvar k = 0; k < 3; k++) begin : g_entry
    always_ff @(posedge entry_clk) begin
      if (push && (push_slot == k)) begin
        entries[k] <= data_pin;
      end else if (pop) begin
        entries[k] <= entries[k+1];
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    if (push && (push_slot == 3'd3)) begin
      entries[3] <= data_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data = entries[0];

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ready <= 1'b0;
    end else begin
      grant_ready <= pop;
    end
  end

endmodule
