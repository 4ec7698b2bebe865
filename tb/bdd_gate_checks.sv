// The design's own bench may not reach inside the design, so these checkers are bound in by a
// second bench. Each one runs on the clock that feeds its gate and judges nothing before the
// first reset of its module has ended.

// descriptor queue entries
module bdd_queue_gate_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic push,
  input logic pop
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && !enable && (push || pop)) begin
      bdd_tb.fail($sformatf("%m: a queue entry loads with its gate closed (push %b pop %b)", push, pop));
    end
    if (!rst_n) reset_seen <= 1'b1;
  end

endmodule

// window control check stages, wait distance and active descriptor
module bdd_check_gate_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic check1_load,
  input logic check2_load,
  input logic wait_load,
  input logic active_load
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && !enable && (check1_load || check2_load || wait_load || active_load)) begin
      bdd_tb.fail($sformatf("%m: a check register loads with its gate closed (stage 1 %b stage 2 %b wait %b active %b)",
                            check1_load, check2_load, wait_load, active_load));
    end
    if (!rst_n) reset_seen <= 1'b1;
  end

endmodule

// report tokens and hit_data, on the tile's root clock
module bdd_token_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        fill,
  input logic        late,
  input logic        pop,
  input logic [44:0] hit_data
);

  logic reset_seen = 1'b0;

  // without a pop hit_data takes zero, so a closed gate must find it zero already
  always @(posedge clk) begin
    if (reset_seen && rst_n && !enable && (fill || late || pop || hit_data != '0)) begin
      bdd_tb.fail($sformatf("%m: a token or hit_data loads with its gate closed (fill %b late %b pop %b hit_data %h)",
                            fill, late, pop, hit_data));
    end
    if (!rst_n) reset_seen <= 1'b1;
  end

endmodule

// hit_data capture in the top's return registers
module bdd_return_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic [44:0] tile_hit_data,
  input logic [44:0] hit_data
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && !enable && tile_hit_data != hit_data) begin
      bdd_tb.fail($sformatf("%m: hit_data %h would take %h with its gate closed", hit_data, tile_hit_data));
    end
    if (!rst_n) reset_seen <= 1'b1;
  end

endmodule

// hit_data is zero while hit_valid is low, at every tile's pins
module bdd_hit_pin_check (
  input logic        clk,
  input logic        rst_n,
  input logic        hit_valid,
  input logic [44:0] hit_data
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && !hit_valid && hit_data != '0) begin
      bdd_tb.fail($sformatf("%m: hit_data %h while hit_valid is low", hit_data));
    end
    if (!rst_n) reset_seen <= 1'b1;
  end

endmodule

// gates that an idle tile must close
// The mutant bench flattens the design and keeps only cell instance names, so this checker is bound
// into the gate cell and finds its tile and gate from its own path. The profile gate is left out
// because profile writes are taken in every state.
module bdd_idle_gate_check (
  input logic enable,
  input logic gated_clk
);

  int port = -1;
  string gate = "";
  int edges = 0;
  int seen = 0;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  initial begin
    string path;
    string gates [6];
    int at;
    path = $sformatf("%m");
    gates = '{"u_root_gate", "u_detector_gate", "u_aligner_gate", "u_queue_gate", "u_check_gate", "u_token_gate"};
    at = find(path, "u_tile");
    if (at >= 0 && at + 6 < path.len() && path[at+6] >= "0" && path[at+6] <= "7") begin
      foreach (gates[g]) begin
        if (find(path, gates[g]) >= 0) begin
          port = int'(path[at+6]) - int'("0");
          gate = gates[g];
        end
      end
    end
  end

  always @(posedge gated_clk) begin
    edges++;
  end

  // A gate below a closed one passes no edge whatever its enable, so the enable is judged too.
  always @(negedge bdd_tb.clk) begin
    if (port >= 0 && bdd_tb.port_idle(port) && (enable || edges != seen)) begin
      bdd_tb.fail($sformatf("tile %0d: %s open while the port is idle (enable %b, %0d edges)", port, gate, enable,
                            edges - seen));
    end
    seen = edges;
  end

endmodule

bind bdd_grant_queue bdd_queue_gate_check u_queue_gate_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (entry_enable),
  .push   (push),
  .pop    (pop)
);

bind bdd_window_ctrl bdd_check_gate_check u_check_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .enable      (check_enable),
  .check1_load (head_valid),
  .check2_load (check1_valid),
  .wait_load   ((state == WAIT) || decide),
  .active_load (act_load)
);

bind bdd_report_port bdd_token_gate_check u_token_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .enable   (token_enable),
  .fill     (rpt_valid && fill_found),
  .late     (push_late),
  .pop      (pop),
  .hit_data (hit_data)
);

bind bdd_tile_return bdd_return_gate_check u_return_gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .enable        (data_enable),
  .tile_hit_data (tile_hit_data),
  .hit_data      (hit_data)
);

bind bdd_tile bdd_hit_pin_check u_hit_pin_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .hit_valid (hit_valid),
  .hit_data  (hit_data)
);

bind ICGx2_ASAP7_75t_R bdd_idle_gate_check u_idle_gate_check (
  .enable    (ENA),
  .gated_clk (GCLK)
);
