`timescale 1ns/1ps

module bdd_tb;

  localparam int PORTS = 8;
  localparam int CASE_WORDS = 1 << 18;
  localparam logic [31:0] CASE_MAGIC = 32'h42444443;
  localparam int STREAM_EQ = 0;
  localparam int STREAM_FEC = 8;
  localparam int STREAM_CONTROL = 16;
  localparam int STREAM_GRANT = 17;
  localparam int STREAM_APB = 18;
  localparam int STREAM_REPORT = 19;
  localparam int STREAMS = 27;
  localparam int GEAR_STEP = 6425;
  localparam int GEAR_MODULUS = 265625;
  localparam int STAMP_DEPTH = 16384;
  localparam int APB_TIMEOUT = 12;
  localparam int NEVER = 32'h7fffffff;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_LOW_NS = 50.0;

  // record codes
  localparam logic [3:0] EQ_WORD = 4'd1;
  localparam logic [3:0] EQ_GEARBOX = 4'd2;
  localparam logic [3:0] EQ_EMPTY = 4'd3;
  localparam logic [3:0] FEC_WORD = 4'd1;
  localparam logic [3:0] FEC_QUIET = 4'd2;
  localparam logic [3:0] FEC_IGNORE = 4'd3;
  localparam logic [7:0] CTRL_MARKER = 8'd1;
  localparam logic [7:0] CTRL_CORE_RESET = 8'd2;
  localparam logic [7:0] CTRL_APB_RESET = 8'd3;
  localparam logic [7:0] CTRL_REPORT_READY = 8'd4;
  localparam logic [7:0] CTRL_GRANT_GAPS = 8'd5;
  localparam logic [7:0] CTRL_GRANT_COUNT = 8'd6;
  localparam logic [7:0] CTRL_END = 8'd7;
  localparam logic [7:0] CTRL_ROUND_ROBIN = 8'd8;
  localparam logic [7:0] CTRL_DROPS_ALLOWED = 8'd9;
  localparam logic [7:0] CTRL_WINDOW_START = 8'd10;
  localparam logic [7:0] CTRL_WINDOW_END = 8'd11;
  localparam logic [7:0] CTRL_GRANT_STALL = 8'd12;
  localparam logic [7:0] CTRL_REPORT_SYNC = 8'd13;
  localparam logic [7:0] CTRL_DELIVERED_MARK = 8'd14;
  localparam logic [7:0] CTRL_DELIVERED_MIN = 8'd15;
  localparam logic [3:0] APB_WRITE = 4'd1;
  localparam logic [3:0] APB_READ = 4'd2;
  localparam logic [3:0] APB_READ_DROPS = 4'd3;
  localparam logic [3:0] APB_WRITE_CORE_RESET = 4'd4;
  localparam logic [3:0] APB_WRITE_APB_RESET = 4'd5;
  localparam logic [3:0] APB_READ_CORE_RESET = 4'd6;
  localparam logic [3:0] ERR_LOW = 4'd0;
  localparam logic [3:0] ERR_HIGH = 4'd1;
  localparam logic [3:0] ERR_ANY = 4'd2;
  localparam logic [3:0] DATA_EXACT = 4'd0;
  localparam logic [3:0] DATA_EITHER = 4'd1;
  localparam logic [3:0] DATA_NONE = 4'd2;
  localparam logic [3:0] START_CYCLE = 4'd0;
  localparam logic [3:0] START_APB_RISE = 4'd1;
  localparam logic [3:0] START_CORE_RISE = 4'd2;
  localparam logic [3:0] START_AFTER = 4'd3;

  // clocks
  real period_ns = 0.9412;
  logic clk = 1'b1;
  logic pclk = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9412;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is offset from clk so that the two edge trains seldom meet
  initial begin
    #0.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // design under test
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic [PORTS-1:0] eq_valid = '0;
  logic [95:0] eq_sym [PORTS] = '{default: '0};
  wire [PORTS-1:0] fec_valid;
  wire [PORTS-1:0] fec_start;
  wire [95:0] fec_sym [PORTS];
  logic mac_frame_start = 1'b0;
  logic [1:0] mac_frame_number = '0;
  logic mac_gnt_valid = 1'b0;
  wire mac_gnt_ready;
  logic [63:0] mac_gnt_data = '0;
  wire mac_rpt_valid;
  logic mac_rpt_ready = 1'b0;
  wire [63:0] mac_rpt_data;
  wire [8:0] scan_out;

  bdd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .eq0_valid(eq_valid[0]),
    .eq0_sym(eq_sym[0]),
    .eq1_valid(eq_valid[1]),
    .eq1_sym(eq_sym[1]),
    .eq2_valid(eq_valid[2]),
    .eq2_sym(eq_sym[2]),
    .eq3_valid(eq_valid[3]),
    .eq3_sym(eq_sym[3]),
    .eq4_valid(eq_valid[4]),
    .eq4_sym(eq_sym[4]),
    .eq5_valid(eq_valid[5]),
    .eq5_sym(eq_sym[5]),
    .eq6_valid(eq_valid[6]),
    .eq6_sym(eq_sym[6]),
    .eq7_valid(eq_valid[7]),
    .eq7_sym(eq_sym[7]),
    .fec0_valid(fec_valid[0]),
    .fec0_start(fec_start[0]),
    .fec0_sym(fec_sym[0]),
    .fec1_valid(fec_valid[1]),
    .fec1_start(fec_start[1]),
    .fec1_sym(fec_sym[1]),
    .fec2_valid(fec_valid[2]),
    .fec2_start(fec_start[2]),
    .fec2_sym(fec_sym[2]),
    .fec3_valid(fec_valid[3]),
    .fec3_start(fec_start[3]),
    .fec3_sym(fec_sym[3]),
    .fec4_valid(fec_valid[4]),
    .fec4_start(fec_start[4]),
    .fec4_sym(fec_sym[4]),
    .fec5_valid(fec_valid[5]),
    .fec5_start(fec_start[5]),
    .fec5_sym(fec_sym[5]),
    .fec6_valid(fec_valid[6]),
    .fec6_start(fec_start[6]),
    .fec6_sym(fec_sym[6]),
    .fec7_valid(fec_valid[7]),
    .fec7_start(fec_start[7]),
    .fec7_sym(fec_sym[7]),
    .mac_frame_start(mac_frame_start),
    .mac_frame_number(mac_frame_number),
    .mac_gnt_valid(mac_gnt_valid),
    .mac_gnt_ready(mac_gnt_ready),
    .mac_gnt_data(mac_gnt_data),
    .mac_rpt_valid(mac_rpt_valid),
    .mac_rpt_ready(mac_rpt_ready),
    .mac_rpt_data(mac_rpt_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "";
  logic [127:0] cases [CASE_WORDS];
  int stream_start [STREAMS] = '{default: 0};
  int stream_end [STREAMS] = '{default: 0};
  int end_cycle = 0;
  logic [31:0] options = '0;
  logic loaded = 1'b0;

  int cycle = 0;
  int errors = 0;
  logic trace = 1'b0;
  int max_errors = 20;
  logic finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // lfsr for ready and gap patterns, fixed seed per run
  logic [31:0] noise = 32'h1d872b41;

  function automatic logic [31:0] next_noise(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // input streams
  int eq_pointer [PORTS] = '{default: 0};
  int eq_left [PORTS] = '{default: 0};
  logic [127:0] eq_record [PORTS] = '{default: '0};
  int gear_acc [PORTS] = '{default: 0};
  int in_words [PORTS] = '{default: 0};
  int word_cycle [PORTS][STAMP_DEPTH];
  int words_by_cycle [PORTS][STAMP_DEPTH];
  int delimiter_words [PORTS][$];

  // expected fec streams
  int fec_pointer [PORTS] = '{default: 0};
  int fec_left [PORTS] = '{default: 0};
  logic [127:0] fec_record [PORTS] = '{default: '0};

  // latency and throughput
  int latency_ref = -1;
  int latency_max = -1;
  int anchor_word [PORTS] = '{default: -1};
  int anchor_cycle [PORTS] = '{default: 0};
  int burst_index [PORTS] = '{default: 0};
  int last_out_cycle [PORTS] = '{default: -1};
  longint out_words [PORTS] = '{default: 0};
  longint span_words [PORTS] = '{default: 0};
  int bursts_seen [PORTS] = '{default: 0};

  // control stream
  int control_pointer = 0;
  int report_ready_mode = 1;
  int report_ready_duty = 128;
  logic grant_gaps = 1'b0;
  logic drops_allowed = 1'b0;
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;

  // grant stream
  int grant_pointer = 0;
  logic grant_busy = 1'b0;
  logic grant_taken = 1'b0;
  int grant_count = 0;
  int stall_from = NEVER;
  int stall_to = NEVER;

  // reports
  int report_pointer [PORTS] = '{default: 0};
  int report_missing [PORTS] = '{default: 0};
  int report_count [PORTS] = '{default: 0};
  logic report_hold = 1'b0;
  logic [63:0] report_hold_data = '0;
  int group_left = 0;
  logic [7:0] group_mask = '0;
  logic [7:0] group_seen = '0;
  int group_first = 0;
  int group_last = 0;
  int delivered = 0;
  int delivered_mark = 0;

  // reset tracking
  logic core_reset_seen = 1'b0;
  int armed_from = NEVER;
  int core_fall_cycle = NEVER;
  int core_rise_cycle = -1;
  int core_quiet_from = NEVER;
  int core_quiet_to = NEVER;
  logic apb_reset_seen = 1'b0;
  logic apb_in_reset = 1'b0;
  int apb_quiet_count = 0;
  logic core_reset_request = 1'b0;
  real core_reset_delay = 0.0;
  real core_reset_length = RESET_LOW_NS;
  logic apb_reset_request = 1'b0;
  real apb_reset_delay = 0.0;
  real apb_reset_length = RESET_LOW_NS;

  // load
  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end else begin
      cases[0] = '0;
      $readmemh({"tests/cases/", test_name, ".hex"}, cases);
      if (cases[0][31:0] != CASE_MAGIC) begin
        $display("BENCH FAIL tests/cases/%s.hex is missing or not a case file", test_name);
        $finish;
      end else begin
        load_case();
      end
    end
  end

  function automatic void load_case();
    for (int s = 0; s < STREAMS; s++) begin
      stream_start[s] = int'(cases[1 + s][63:32]);
      stream_end[s] = int'(cases[1 + s][63:32]) + int'(cases[1 + s][31:0]);
    end
    for (int p = 0; p < PORTS; p++) begin
      eq_pointer[p] = stream_start[STREAM_EQ + p];
      fec_pointer[p] = stream_start[STREAM_FEC + p];
      report_pointer[p] = stream_start[STREAM_REPORT + p];
      gear_acc[p] = int'(cases[32 + p][31:0]);
    end
    control_pointer = stream_start[STREAM_CONTROL];
    grant_pointer = stream_start[STREAM_GRANT];
    end_cycle = int'(cases[40][31:0]);
    options = cases[40][63:32];
    noise = cases[41][31:0] | 32'd1;
    $display("bench: %s, %0d cycles", test_name, end_cycle);
    loaded = 1'b1;
  endfunction

  // watchdog
  initial begin
    wait (loaded);
    #((end_cycle + 20000) * period_ns);
    if (!finished) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  function automatic logic report_epoch(int pointer);
    return cases[pointer][120];
  endfunction

  function automatic logic report_marker(int pointer);
    return cases[pointer][121] || cases[pointer][120];
  endfunction

  // every report made before the sync point has been delivered or dropped
  function automatic void report_sync();
    for (int p = 0; p < PORTS; p++) begin
      while (report_pointer[p] < stream_end[STREAM_REPORT + p] && !report_marker(report_pointer[p])) begin
        if (!drops_allowed) begin
          fail($sformatf("port %0d: report %h not received", p, cases[report_pointer[p]][63:0]));
        end
        report_missing[p]++;
        report_pointer[p]++;
      end
      if (report_pointer[p] < stream_end[STREAM_REPORT + p] && cases[report_pointer[p]][121]) begin
        report_pointer[p]++;
      end else begin
        fail($sformatf("port %0d has no report sync point", p));
      end
    end
  endfunction

  // inputs of the coming cycle, driven at the falling edge
  function automatic void drive_cycle();
    logic [127:0] record;
    logic valid;
    logic [95:0] sym;
    int slot;

    mac_frame_start = 1'b0;
    while (control_pointer < stream_end[STREAM_CONTROL] &&
           int'(cases[control_pointer][119:88]) <= cycle) begin
      record = cases[control_pointer];
      if (int'(record[119:88]) < cycle) begin
        fail($sformatf("control record %0d missed its cycle", control_pointer));
      end
      case (record[127:120])
        CTRL_MARKER: begin
          mac_frame_start = 1'b1;
          mac_frame_number = record[1:0];
        end
        CTRL_CORE_RESET: begin
          core_reset_request = 1'b1;
          core_reset_delay = real'(record[31:0]) / 1000.0;
          core_reset_length = real'(record[63:32]) / 1000.0;
        end
        CTRL_APB_RESET: begin
          apb_reset_request = 1'b1;
          apb_reset_delay = real'(record[31:0]) / 1000.0;
          apb_reset_length = real'(record[63:32]) / 1000.0;
        end
        CTRL_REPORT_READY: begin
          report_ready_mode = int'(record[7:0]);
          report_ready_duty = int'(record[15:8]);
        end
        CTRL_GRANT_GAPS: grant_gaps = record[0];
        CTRL_GRANT_COUNT: begin
          if (grant_count < int'(record[31:0]) || grant_count > int'(record[63:32])) begin
            fail($sformatf("%0d grants taken, expected %0d to %0d",
                           grant_count, record[31:0], record[63:32]));
          end
        end
        CTRL_END: finish_run();
        CTRL_ROUND_ROBIN: begin
          group_mask = record[7:0];
          group_left = $countones(record[7:0]);
          group_seen = '0;
        end
        CTRL_DROPS_ALLOWED: drops_allowed = record[0];
        CTRL_WINDOW_START: window_start_ns = $realtime;
        CTRL_WINDOW_END: window_end_ns = $realtime;
        CTRL_GRANT_STALL: begin
          stall_from = cycle;
          stall_to = cycle + int'(record[31:0]);
        end
        CTRL_REPORT_SYNC: report_sync();
        CTRL_DELIVERED_MARK: delivered_mark = delivered;
        CTRL_DELIVERED_MIN: begin
          if (delivered - delivered_mark < int'(record[31:0])) begin
            fail($sformatf("%0d reports delivered, expected at least %0d", delivered - delivered_mark,
                           record[31:0]));
          end
        end
        default: fail($sformatf("unknown control record %h", record));
      endcase
      control_pointer++;
    end

    noise = next_noise(noise);
    case (report_ready_mode)
      0: mac_rpt_ready = 1'b0;
      1: mac_rpt_ready = 1'b1;
      default: mac_rpt_ready = int'(noise[7:0]) < report_ready_duty;
    endcase

    // grant stream
    if (grant_taken) begin
      grant_pointer++;
      grant_busy = 1'b0;
      grant_taken = 1'b0;
    end
    while (!grant_busy && grant_pointer < stream_end[STREAM_GRANT] && cases[grant_pointer][120] &&
           int'(cases[grant_pointer][119:88]) <= core_rise_cycle) begin
      grant_pointer++;
    end
    if (!grant_busy && grant_pointer < stream_end[STREAM_GRANT] &&
        int'(cases[grant_pointer][119:88]) <= cycle && !(grant_gaps && noise[9:8] == 2'b00)) begin
      grant_busy = 1'b1;
    end
    mac_gnt_valid = grant_busy;
    mac_gnt_data = grant_busy ? cases[grant_pointer][63:0] : 64'd0;

    // equalizer words
    for (int p = 0; p < PORTS; p++) begin
      gear_acc[p] = gear_acc[p] + GEAR_STEP;
      if (gear_acc[p] >= GEAR_MODULUS) begin
        gear_acc[p] = gear_acc[p] - GEAR_MODULUS;
      end
      if (eq_left[p] == 0 && eq_pointer[p] < stream_end[STREAM_EQ + p]) begin
        eq_record[p] = cases[eq_pointer[p]];
        eq_pointer[p]++;
        if (eq_record[p][127:124] == EQ_WORD) begin
          eq_left[p] = 1;
        end else begin
          eq_left[p] = int'(eq_record[p][31:0]);
          if (eq_record[p][127:124] == EQ_GEARBOX) begin
            // the record holds the accumulator before this cycle's step
            gear_acc[p] = (int'(eq_record[p][63:32]) + GEAR_STEP) % GEAR_MODULUS;
          end
        end
      end
      valid = 1'b0;
      sym = '0;
      if (eq_left[p] > 0) begin
        case (eq_record[p][127:124])
          EQ_WORD: begin
            valid = eq_record[p][96];
            sym = eq_record[p][95:0];
          end
          EQ_GEARBOX: valid = gear_acc[p] >= GEAR_STEP;
          default: valid = 1'b0;
        endcase
        eq_left[p]--;
      end
      eq_valid[p] = valid;
      eq_sym[p] = sym;
      if (valid) begin
        if (eq_record[p][127:124] == EQ_WORD && eq_record[p][100]) begin
          delimiter_words[p].push_back(in_words[p]);
        end
        word_cycle[p][in_words[p] % STAMP_DEPTH] = cycle;
        in_words[p]++;
      end
      slot = cycle % STAMP_DEPTH;
      words_by_cycle[p][slot] = in_words[p];
    end
  endfunction

  always @(negedge clk) begin
    if (loaded && !finished) begin
      drive_cycle();
      if (core_reset_request) begin
        core_reset_request = 1'b0;
        fork
          begin
            #(core_reset_delay);
            rst_n = 1'b0;
            #(core_reset_length);
            rst_n = 1'b1;
          end
        join_none
      end
      if (apb_reset_request) begin
        apb_reset_request = 1'b0;
        fork
          begin
            #(apb_reset_delay);
            presetn = 1'b0;
            #(apb_reset_length);
            presetn = 1'b1;
          end
        join_none
      end
    end
  end

  // core reset bookkeeping
  function automatic void core_reset_falls();
    if (!core_reset_seen) armed_from = cycle + 6;
    core_reset_seen = 1'b1;
    core_fall_cycle = cycle;
    core_quiet_from = cycle + 6;
    core_quiet_to = NEVER;
    for (int g = grant_pointer; g < stream_end[STREAM_GRANT]; g++) begin
      if (int'(cases[g][119:88]) >= cycle) break;
      if (!cases[g][120] && !(g == grant_pointer && grant_taken)) begin
        fail($sformatf("grant %0d (%h) not taken before the core reset", g - stream_start[STREAM_GRANT],
                       cases[g][63:0]));
      end
    end
  endfunction

  function automatic void core_reset_rises();
    core_quiet_to = cycle + 6;
    core_rise_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      while (report_pointer[p] < stream_end[STREAM_REPORT + p] && !report_epoch(report_pointer[p])) begin
        report_pointer[p]++;
      end
      if (report_pointer[p] < stream_end[STREAM_REPORT + p]) begin
        report_pointer[p]++;
      end else begin
        fail($sformatf("port %0d has no report epoch for this reset", p));
      end
    end
    // grants sent before or around the reset are dropped, as the MAC sends its table again
    if (grant_taken) begin
      grant_pointer++;
      grant_taken = 1'b0;
    end
    grant_busy = 1'b0;
    while (grant_pointer < stream_end[STREAM_GRANT] && int'(cases[grant_pointer][119:88]) < core_fall_cycle) begin
      grant_pointer++;
    end
    while (grant_pointer < stream_end[STREAM_GRANT] && cases[grant_pointer][120]) begin
      grant_pointer++;
    end
    mac_gnt_valid = 1'b0;
    mac_gnt_data = '0;
  endfunction

  always @(negedge rst_n) begin
    if (loaded) core_reset_falls();
  end

  always @(posedge rst_n) begin
    if (loaded) core_reset_rises();
  end

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
    apb_in_reset = 1'b1;
    apb_quiet_count = 0;
  end

  always @(posedge presetn) begin
    apb_in_reset = 1'b0;
  end

  // reports
  function automatic void take_report(logic [63:0] data);
    int p;
    int pointer;
    p = int'(data[2:0]);
    pointer = report_pointer[p];
    if (trace) $display("trace cycle %0d: report %h", cycle, data);
    if (drops_allowed) begin
      while (pointer < stream_end[STREAM_REPORT + p] && !report_marker(pointer) &&
             cases[pointer][63:0] != data) begin
        report_missing[p]++;
        pointer++;
      end
    end
    if (pointer >= stream_end[STREAM_REPORT + p] || report_marker(pointer)) begin
      fail($sformatf("port %0d: unexpected report %h", p, data));
    end else if (cases[pointer][63:0] != data) begin
      fail($sformatf("port %0d: report %0d is %h, expected %h", p, report_count[p], data,
                     cases[pointer][63:0]));
      pointer++;
    end else begin
      pointer++;
    end
    report_pointer[p] = pointer;
    report_count[p]++;
    delivered++;

    if (group_left > 0) begin
      if (!group_mask[p] || group_seen[p]) begin
        fail($sformatf("round robin: port %0d out of turn (ports %b, served %b)", p, group_mask, group_seen));
      end else if (group_seen != 0 && ((p - group_first + PORTS) % PORTS) <= ((group_last - group_first + PORTS) % PORTS)) begin
        fail($sformatf("round robin: port %0d after port %0d", p, group_last));
      end
      if (group_seen == 0) group_first = p;
      group_seen[p] = 1'b1;
      group_last = p;
      group_left--;
    end
  endfunction

  // outputs of the ending cycle, sampled at the rising edge
  function automatic void check_fec(int p);
    logic [127:0] record;
    logic expect_valid;
    logic expect_start;
    logic [95:0] expect_sym;
    logic checked;
    int latency;
    int word;

    if (fec_left[p] == 0 && fec_pointer[p] < stream_end[STREAM_FEC + p]) begin
      fec_record[p] = cases[fec_pointer[p]];
      fec_pointer[p]++;
      fec_left[p] = (fec_record[p][127:124] == FEC_WORD) ? 1 : int'(fec_record[p][31:0]);
    end
    record = fec_record[p];
    checked = 1'b1;
    expect_valid = 1'b0;
    expect_start = 1'b0;
    expect_sym = '0;
    if (fec_left[p] > 0) begin
      if (record[127:124] == FEC_WORD) begin
        expect_valid = record[97];
        expect_start = record[96];
        expect_sym = record[95:0];
      end else if (record[127:124] == FEC_IGNORE) begin
        checked = 1'b0;
      end
      fec_left[p]--;
    end
    if (checked && (fec_valid[p] != expect_valid || fec_start[p] != expect_start || fec_sym[p] != expect_sym)) begin
      fail($sformatf("port %0d fec valid %b start %b sym %h, expected %b %b %h", p, fec_valid[p], fec_start[p],
                     fec_sym[p], expect_valid, expect_start, expect_sym));
    end

    if (!checked || !fec_valid[p]) return;
    if (fec_start[p]) begin
      close_burst(p);
      if (delimiter_words[p].size() == 0) begin
        fail($sformatf("port %0d fec_start with no delimiter word before it", p));
        anchor_word[p] = -1;
        return;
      end
      anchor_word[p] = delimiter_words[p].pop_front();
      anchor_cycle[p] = word_cycle[p][anchor_word[p] % STAMP_DEPTH];
      burst_index[p] = 0;
      bursts_seen[p]++;
    end else if (anchor_word[p] >= 0) begin
      burst_index[p]++;
    end
    if (anchor_word[p] < 0) return;
    word = anchor_word[p] + burst_index[p];
    if (word >= in_words[p]) begin
      fail($sformatf("port %0d fec word %0d of its burst has no input word yet", p, burst_index[p]));
      return;
    end
    latency = cycle - word_cycle[p][word % STAMP_DEPTH];
    if (latency_ref < 0) latency_ref = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != latency_ref) begin
      fail($sformatf("port %0d fec word %0d of its burst has latency %0d, earlier words %0d", p,
                     burst_index[p], latency, latency_ref));
    end
    out_words[p]++;
    last_out_cycle[p] = cycle;
  endfunction

  function automatic void close_burst(int p);
    int in_last;
    int in_first;
    if (anchor_word[p] < 0 || last_out_cycle[p] < 0 || latency_ref < 0) return;
    in_last = words_by_cycle[p][(last_out_cycle[p] - latency_ref) % STAMP_DEPTH];
    in_first = anchor_word[p];
    span_words[p] += longint'(in_last) - longint'(in_first);
    anchor_word[p] = -1;
    last_out_cycle[p] = -1;
  endfunction

  // idle ports, read by the clock gate checks
  // A port is idle once every grant sent to it has been reported and fec_valid has stayed low. A burst
  // still being forwarded would put a valid input word on fec_valid 11 cycles later, so the quiet
  // stretch must also hold enough input words to rule one out.
  localparam int IDLE_CYCLES = 32;
  localparam int IDLE_WORDS = 16;
  int idle_pending [PORTS] = '{default: 0};
  int idle_cycles [PORTS] = '{default: 0};
  int idle_words [PORTS] = '{default: 0};

  function automatic void track_idle(logic grant, logic report, logic clear);
    int grant_port;
    int report_port;
    grant_port = int'(mac_gnt_data[2:0]);
    report_port = int'(mac_rpt_data[2:0]);
    for (int p = 0; p < PORTS; p++) begin
      if (clear) begin
        idle_pending[p] = 0;
      end else begin
        if (grant && grant_port == p) idle_pending[p]++;
        if (report && report_port == p && idle_pending[p] > 0) idle_pending[p]--;
      end
      if (clear || idle_pending[p] != 0 || fec_valid[p] || (report && report_port == p)) begin
        idle_cycles[p] = 0;
        idle_words[p] = 0;
      end else begin
        idle_cycles[p]++;
        if (eq_valid[p]) idle_words[p]++;
      end
    end
  endfunction

  function automatic logic port_idle(int p);
    return idle_cycles[p] >= IDLE_CYCLES && idle_words[p] >= IDLE_WORDS;
  endfunction

  function automatic void check_cycle();
    logic armed;
    logic in_quiet;
    logic reset_window;

    armed = cycle >= armed_from;
    in_quiet = cycle >= core_quiet_from && cycle <= core_quiet_to;
    reset_window = cycle >= core_fall_cycle && cycle <= core_quiet_to;

    for (int p = 0; p < PORTS; p++) begin
      check_fec(p);
    end
    track_idle(mac_gnt_valid && mac_gnt_ready && !in_quiet, mac_rpt_valid && mac_rpt_ready && !in_quiet,
               !armed || reset_window);
    if (trace && cycle >= core_fall_cycle && cycle <= core_fall_cycle + 8) begin
      $display("trace cycle %0d: in reset, gnt_ready %b rpt_valid %b fec_valid %b", cycle, mac_gnt_ready,
               mac_rpt_valid, fec_valid);
    end
    if (!armed) return;

    // only a four-state simulator can see these
    if ($isunknown({mac_gnt_ready, mac_rpt_valid, fec_valid, fec_start})) begin
      fail("control output unknown after reset");
    end

    if (in_quiet) begin
      if (mac_gnt_ready) fail("mac_gnt_ready high in core reset");
      if (mac_rpt_valid) fail("mac_rpt_valid high in core reset");
      if (fec_valid != 0) fail($sformatf("fec valid %b in core reset", fec_valid));
    end

    if (cycle >= stall_from && cycle < stall_to && mac_gnt_ready) begin
      fail("mac_gnt_ready high while the ring is full");
    end

    if (!mac_rpt_valid && mac_rpt_data != 0) begin
      fail($sformatf("mac_rpt_data %h while mac_rpt_valid is low", mac_rpt_data));
    end
    if (report_hold && !reset_window && (!mac_rpt_valid || mac_rpt_data != report_hold_data)) begin
      fail("report withdrawn or changed before it was taken");
    end
    if (mac_rpt_valid && mac_rpt_ready && !in_quiet) begin
      take_report(mac_rpt_data);
    end
    report_hold = mac_rpt_valid && !mac_rpt_ready;
    report_hold_data = mac_rpt_data;

    if (mac_gnt_valid && mac_gnt_ready && !in_quiet) begin
      if (trace) $display("trace cycle %0d: grant %h", cycle, mac_gnt_data);
      grant_taken = 1'b1;
      grant_count++;
    end
  endfunction

  always @(posedge clk) begin
    if (loaded && !finished) begin
      check_cycle();
      cycle = cycle + 1;
      if (errors > max_errors) begin
        $display("BENCH FAIL stopped after %0d errors", errors);
        finished = 1'b1;
        $finish;
      end
    end
  end

  // apb master
  int apb_pointer = 0;
  logic apb_busy = 1'b0;
  logic apb_done = 1'b0;

  task automatic apb_access(input logic [127:0] record);
    logic [3:0] op;
    logic [3:0] err_mode;
    logic [3:0] data_mode;
    logic write;
    int length;
    logic aborted;
    logic error;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] alternative;
    int port;
    int delay;

    op = record[127:124];
    err_mode = record[123:120];
    data_mode = record[119:116];
    write = op == APB_WRITE || op == APB_WRITE_CORE_RESET || op == APB_WRITE_APB_RESET;
    delay = int'(record[87:80]);
    expected = record[63:32];
    alternative = record[31:0];

    apb_busy = 1'b1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = record[75:64];
    apb_wdata = write ? record[63:32] : 32'd0;

    if (op == APB_WRITE_CORE_RESET) begin
      fork
        begin
          repeat (delay) @(negedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          #(RESET_LOW_NS);
          rst_n = 1'b1;
        end
      join_none
    end
    // a read steps its core reset by half a clk period
    if (op == APB_READ_CORE_RESET) begin
      fork
        begin
          repeat (delay) @(clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          #(RESET_LOW_NS);
          rst_n = 1'b1;
        end
      join_none
    end
    if (op == APB_WRITE_APB_RESET) begin
      fork
        begin
          repeat (delay) @(posedge pclk);
          #1.7;
          presetn = 1'b0;
          #(RESET_LOW_NS);
          presetn = 1'b1;
        end
      join_none
    end

    length = 1;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(posedge pclk);
    if (!presetn) aborted = 1'b1;
    if (!aborted) begin
      @(negedge pclk);
      apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        length++;
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_ready) begin
          error = apb_slverr;
          rdata = apb_rdata;
          break;
        end
        if (length >= APB_TIMEOUT) begin
          fail($sformatf("apb access to %h not complete in %0d pclk cycles", record[75:64], APB_TIMEOUT));
          break;
        end
      end
    end
    if (aborted) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end else begin
      @(negedge pclk);
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_busy = 1'b0;
    if (aborted) return;

    if (trace) $display("trace cycle %0d: apb %s %h, %0d pclk cycles, slverr %b, rdata %h", cycle,
                        write ? "write" : "read", record[75:64], length, error, rdata);
    if (err_mode == ERR_LOW && error) fail($sformatf("apb %s %h: unexpected slverr", write ? "write" : "read",
                                                     record[75:64]));
    if (err_mode == ERR_HIGH && !error) fail($sformatf("apb %s %h: slverr expected", write ? "write" : "read",
                                                       record[75:64]));
    if (write || error) return;
    if (op == APB_READ_DROPS) begin
      port = int'(record[71:69]);
      expected = expected + report_missing[port];
      data_mode = DATA_EXACT;
    end
    if (data_mode == DATA_EXACT && rdata != expected) begin
      fail($sformatf("apb read %h is %h, expected %h", record[75:64], rdata, expected));
    end
    if (data_mode == DATA_EITHER && rdata != expected && rdata != alternative) begin
      fail($sformatf("apb read %h is %h, expected %h or %h", record[75:64], rdata, expected, alternative));
    end
  endtask

  initial begin
    logic [127:0] record;
    wait (loaded);
    apb_pointer = stream_start[STREAM_APB];
    while (apb_pointer < stream_end[STREAM_APB]) begin
      record = cases[apb_pointer];
      // with no idle cycle the setup phase follows the completing cycle and apb_sel stays high
      if (record[115:112] == START_AFTER) begin
        repeat (int'(record[87:80])) @(negedge pclk);
      end else begin
        @(negedge pclk);
        while (cycle < int'(record[111:88])) @(negedge pclk);
        case (record[115:112])
          START_APB_RISE: begin
            @(posedge presetn);
            #0.2;
          end
          START_CORE_RISE: begin
            @(posedge rst_n);
            #0.2;
          end
          default: ;
        endcase
      end
      apb_access(record);
      apb_pointer++;
    end
    apb_done = 1'b1;
  end

  // apb response rules
  always @(posedge pclk) begin
    if (loaded && apb_reset_seen) begin
      if (apb_in_reset) begin
        apb_quiet_count++;
        if (apb_quiet_count > 3 && apb_ready) fail("apb_ready high while presetn is low");
      end else if (apb_quiet_count > 3) begin
        if ($isunknown({apb_ready, apb_slverr})) fail("apb_ready or apb_slverr unknown after reset");
        if (apb_ready && !(apb_sel && apb_enable)) fail("apb_ready outside an access");
        if (apb_rdata != 0 && !(apb_ready && apb_sel && apb_enable && !apb_write)) begin
          fail($sformatf("apb_rdata %h outside a completing read", apb_rdata));
        end
      end
    end
  end

  // end of run
  function automatic void finish_run();
    real symbols;
    real lowest;
    int lowest_port;
    for (int p = 0; p < PORTS; p++) begin
      close_burst(p);
      if (!drops_allowed && report_pointer[p] < stream_end[STREAM_REPORT + p]) begin
        fail($sformatf("port %0d: %0d reports not received, next %h", p,
                       stream_end[STREAM_REPORT + p] - report_pointer[p], cases[report_pointer[p]][63:0]));
      end
      if (delimiter_words[p].size() != 0) begin
        fail($sformatf("port %0d: %0d delimiter words gave no fec_start", p, delimiter_words[p].size()));
      end
    end
    if (!apb_done || apb_busy) fail("apb accesses left at the end of the run");
    if (grant_pointer < stream_end[STREAM_GRANT]) begin
      fail($sformatf("%0d grants not taken", stream_end[STREAM_GRANT] - grant_pointer));
    end

    if (options[0]) begin
      lowest = 1.0e9;
      lowest_port = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (span_words[p] > 0) begin
          symbols = 24.0 * real'(out_words[p]) / real'(span_words[p]);
          $display("bench: port %0d forwarded %0d words in %0d bursts over %0d input words", p, out_words[p],
                   bursts_seen[p], span_words[p]);
          if (symbols < lowest) begin
            lowest = symbols;
            lowest_port = p;
          end
        end
      end
      if (lowest_port < 0) fail("no burst forwarded");
      else $display("FIGURE symbols_per_cycle %0.3f", lowest);
    end
    if (options[1]) begin
      if (latency_max < 0) fail("no latency measured");
      else $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (window_start_ns >= 0.0) $display("FIGURE window_start_ns %0.1f", window_start_ns);
    if (window_end_ns >= 0.0) $display("FIGURE window_end_ns %0.1f", window_end_ns);

    finished = 1'b1;
    if (errors == 0) begin
      $display("bench: %s, %0d cycles, %0d grants, reports %0d %0d %0d %0d %0d %0d %0d %0d", test_name, cycle,
               grant_count, report_count[0], report_count[1], report_count[2], report_count[3],
               report_count[4], report_count[5], report_count[6], report_count[7]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

endmodule
