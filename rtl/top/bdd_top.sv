module bdd_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        eq0_valid,
  input  logic [95:0] eq0_sym,
  output logic        fec0_valid,
  output logic        fec0_start,
  output logic [95:0] fec0_sym,

  input  logic        eq1_valid,
  input  logic [95:0] eq1_sym,
  output logic        fec1_valid,
  output logic        fec1_start,
  output logic [95:0] fec1_sym,

  input  logic        eq2_valid,
  input  logic [95:0] eq2_sym,
  output logic        fec2_valid,
  output logic        fec2_start,
  output logic [95:0] fec2_sym,

  input  logic        eq3_valid,
  input  logic [95:0] eq3_sym,
  output logic        fec3_valid,
  output logic        fec3_start,
  output logic [95:0] fec3_sym,

  input  logic        eq4_valid,
  input  logic [95:0] eq4_sym,
  output logic        fec4_valid,
  output logic        fec4_start,
  output logic [95:0] fec4_sym,

  input  logic        eq5_valid,
  input  logic [95:0] eq5_sym,
  output logic        fec5_valid,
  output logic        fec5_start,
  output logic [95:0] fec5_sym,

  input  logic        eq6_valid,
  input  logic [95:0] eq6_sym,
  output logic        fec6_valid,
  output logic        fec6_start,
  output logic [95:0] fec6_sym,

  input  logic        eq7_valid,
  input  logic [95:0] eq7_sym,
  output logic        fec7_valid,
  output logic        fec7_start,
  output logic [95:0] fec7_sym,

  input  logic        mac_frame_start,
  input  logic [1:0]  mac_frame_number,

  input  logic        mac_gnt_valid,
  output logic        mac_gnt_ready,
  input  logic [63:0] mac_gnt_data,

  output logic        mac_rpt_valid,
  input  logic        mac_rpt_ready,
  output logic [63:0] mac_rpt_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  // chain 8 holds the pclk flops and is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  logic             core_rst_n;
  logic             tile_rst_n;
  logic             core_run;
  logic             bridge_core_rst_n;
  logic             apb_rst_n;
  logic             bridge_apb_rst_n;

  logic             request;
  logic [9:0]       request_addr;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      response_rdata;
  logic             response_error;

  logic             access;
  logic [9:0]       access_addr;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             access_error;

  logic [7:0]       port_enable;
  logic [2:0]       stats_read_port;
  logic [2:0]       stats_read_counter;
  logic [31:0]      stats_read_data;
  logic             stats_clear;
  logic [2:0]       stats_clear_port;
  logic [2:0]       stats_clear_counter;

  logic [7:0]       cfg_valid;
  logic [4:0]       cfg_addr;
  logic [31:0]      cfg_data;
  logic             frame_start;
  logic [1:0]       frame_number;

  logic [7:0]       ring_write;
  logic [37:0]      ring_write_data;
  logic [7:0]       ring_empty;
  logic [7:0]       ring_full;
  logic [7:0]       ring_writable;
  logic [7:0]       ring_writable_next;

  logic [7:0]       grant_valid;
  logic [7:0][37:0] grant_data;
  logic [7:0]       tile_grant_ready;
  logic [7:0]       tile_hit_valid;
  logic [7:0][44:0] tile_hit_data;
  logic [7:0]       tile_frame_error;

  logic [7:0]       credit_return;
  logic [7:0]       hit_valid;
  logic [7:0][44:0] hit_data;
  logic [7:0][1:0]  hit_result;
  logic [7:0]       frame_error;
  logic [7:0]       report_drop;

  logic [7:0]       eq_valid;
  logic [7:0][95:0] eq_sym;
  logic [7:0]       fec_valid;
  logic [7:0]       fec_start;
  logic [7:0][95:0] fec_sym;
  logic [8:0][7:0]  scan_link;

  // resets
  bdd_reset_ctrl u_reset_ctrl (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .core_rst_n        (core_rst_n),
    .tile_rst_n        (tile_rst_n),
    .core_run          (core_run),
    .bridge_core_rst_n (bridge_core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .bridge_apb_rst_n  (bridge_apb_rst_n)
  );

  // apb slave and bridge
  bdd_apb_slave u_apb_slave (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .bridge_rst_n   (bridge_apb_rst_n),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  bdd_apb_bridge u_apb_bridge (
    .clk            (clk),
    .bridge_rst_n   (bridge_core_rst_n),
    .core_run       (core_run),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .access         (access),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // registers
  bdd_regfile u_regfile (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access              (access),
    .access_addr         (access_addr),
    .access_write        (access_write),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .port_enable         (port_enable),
    .ring_empty          (ring_empty),
    .ring_full           (ring_full),
    .stats_read_port     (stats_read_port),
    .stats_read_counter  (stats_read_counter),
    .stats_read_data     (stats_read_data),
    .stats_clear         (stats_clear),
    .stats_clear_port    (stats_clear_port),
    .stats_clear_counter (stats_clear_counter),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data)
  );

  // frame marker
  bdd_frame_marker u_frame_marker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mac_frame_start  (mac_frame_start),
    .mac_frame_number (mac_frame_number),
    .frame_start      (frame_start),
    .frame_number     (frame_number)
  );

  // grant stream into the rings
  bdd_grant_demux u_grant_demux (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_run           (core_run),
    .mac_gnt_valid      (mac_gnt_valid),
    .mac_gnt_ready      (mac_gnt_ready),
    .mac_gnt_data       (mac_gnt_data),
    .port_enable        (port_enable),
    .ring_writable      (ring_writable),
    .ring_writable_next (ring_writable_next),
    .ring_write         (ring_write),
    .ring_write_data    (ring_write_data)
  );

  // reports to the mac
  bdd_report_collector u_report_collector (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_run      (core_run),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .mac_rpt_ready (mac_rpt_ready),
    .mac_rpt_valid (mac_rpt_valid),
    .mac_rpt_data  (mac_rpt_data),
    .drop          (report_drop)
  );

  // statistics
  for (genvar n = 0; n < 8; n++) begin : g_result
    assign hit_result[n] = hit_data[n][1:0];
  end

  bdd_stats u_stats (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_result    (hit_result),
    .drop          (report_drop),
    .slip          (frame_error),
    .grant_written (ring_write),
    .clear         (stats_clear),
    .clear_port    (stats_clear_port),
    .clear_counter (stats_clear_counter),
    .read_port     (stats_read_port),
    .read_counter  (stats_read_counter),
    .read_data     (stats_read_data)
  );

  // port signals
  assign eq_valid = {eq7_valid, eq6_valid, eq5_valid, eq4_valid, eq3_valid, eq2_valid, eq1_valid, eq0_valid};
  assign eq_sym   = {eq7_sym, eq6_sym, eq5_sym, eq4_sym, eq3_sym, eq2_sym, eq1_sym, eq0_sym};

  assign fec0_valid = fec_valid[0];
  assign fec0_start = fec_start[0];
  assign fec0_sym   = fec_sym[0];
  assign fec1_valid = fec_valid[1];
  assign fec1_start = fec_start[1];
  assign fec1_sym   = fec_sym[1];
  assign fec2_valid = fec_valid[2];
  assign fec2_start = fec_start[2];
  assign fec2_sym   = fec_sym[2];
  assign fec3_valid = fec_valid[3];
  assign fec3_start = fec_start[3];
  assign fec3_sym   = fec_sym[3];
  assign fec4_valid = fec_valid[4];
  assign fec4_start = fec_start[4];
  assign fec4_sym   = fec_sym[4];
  assign fec5_valid = fec_valid[5];
  assign fec5_start = fec_start[5];
  assign fec5_sym   = fec_sym[5];
  assign fec6_valid = fec_valid[6];
  assign fec6_start = fec_start[6];
  assign fec6_sym   = fec_sym[6];
  assign fec7_valid = fec_valid[7];
  assign fec7_start = fec_start[7];
  assign fec7_sym   = fec_sym[7];

  // scan chains 0 to 7 run through the tiles in order
  assign scan_link[0] = scan_in[7:0];
  assign scan_out     = {1'b0, scan_link[8]};

  // per port: ring, sequencer and the tile's return registers
  for (genvar n = 0; n < 8; n++) begin : g_port
    logic        read_request;
    logic        read_issue;
    logic [37:0] read_data;

    bdd_grant_ring u_ring (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_mode     (scan_mode),
      .write         (ring_write[n]),
      .write_data    (ring_write_data),
      .read_request  (read_request),
      .read_issue    (read_issue),
      .read_data     (read_data),
      .empty         (ring_empty[n]),
      .full          (ring_full[n]),
      .writable      (ring_writable[n]),
      .writable_next (ring_writable_next[n])
    );

    bdd_grant_sequencer u_sequencer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .read_request  (read_request),
      .read_issue    (read_issue),
      .read_data     (read_data),
      .credit_return (credit_return[n]),
      .grant_valid   (grant_valid[n]),
      .grant_data    (grant_data[n])
    );

    bdd_tile_return u_return (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .tile_grant_ready (tile_grant_ready[n]),
      .tile_hit_valid   (tile_hit_valid[n]),
      .tile_hit_data    (tile_hit_data[n]),
      .tile_frame_error (tile_frame_error[n]),
      .credit_return    (credit_return[n]),
      .hit_valid        (hit_valid[n]),
      .hit_data         (hit_data[n]),
      .frame_error      (frame_error[n])
    );
  end

  // port tiles, stacked north to south
  bdd_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[0]),
    .eq_sym       (eq_sym[0]),
    .fec_valid    (fec_valid[0]),
    .fec_start    (fec_start[0]),
    .fec_sym      (fec_sym[0]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[0]),
    .grant_valid  (grant_valid[0]),
    .grant_data   (grant_data[0]),
    .grant_ready  (tile_grant_ready[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[0]),
    .hit_data     (tile_hit_data[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[0]),
    .scan_out     (scan_link[1])
  );

  bdd_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[1]),
    .eq_sym       (eq_sym[1]),
    .fec_valid    (fec_valid[1]),
    .fec_start    (fec_start[1]),
    .fec_sym      (fec_sym[1]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[1]),
    .grant_valid  (grant_valid[1]),
    .grant_data   (grant_data[1]),
    .grant_ready  (tile_grant_ready[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[1]),
    .hit_data     (tile_hit_data[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[2])
  );

  bdd_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[2]),
    .eq_sym       (eq_sym[2]),
    .fec_valid    (fec_valid[2]),
    .fec_start    (fec_start[2]),
    .fec_sym      (fec_sym[2]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[2]),
    .grant_valid  (grant_valid[2]),
    .grant_data   (grant_data[2]),
    .grant_ready  (tile_grant_ready[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[2]),
    .hit_data     (tile_hit_data[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_link[3])
  );

  bdd_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[3]),
    .eq_sym       (eq_sym[3]),
    .fec_valid    (fec_valid[3]),
    .fec_start    (fec_start[3]),
    .fec_sym      (fec_sym[3]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[3]),
    .grant_valid  (grant_valid[3]),
    .grant_data   (grant_data[3]),
    .grant_ready  (tile_grant_ready[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[3]),
    .hit_data     (tile_hit_data[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[3]),
    .scan_out     (scan_link[4])
  );

  bdd_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[4]),
    .eq_sym       (eq_sym[4]),
    .fec_valid    (fec_valid[4]),
    .fec_start    (fec_start[4]),
    .fec_sym      (fec_sym[4]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[4]),
    .grant_valid  (grant_valid[4]),
    .grant_data   (grant_data[4]),
    .grant_ready  (tile_grant_ready[4]),
    .cfg_valid    (cfg_valid[4]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[4]),
    .hit_data     (tile_hit_data[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[4]),
    .scan_out     (scan_link[5])
  );

  bdd_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[5]),
    .eq_sym       (eq_sym[5]),
    .fec_valid    (fec_valid[5]),
    .fec_start    (fec_start[5]),
    .fec_sym      (fec_sym[5]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[5]),
    .grant_valid  (grant_valid[5]),
    .grant_data   (grant_data[5]),
    .grant_ready  (tile_grant_ready[5]),
    .cfg_valid    (cfg_valid[5]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[5]),
    .hit_data     (tile_hit_data[5]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[5]),
    .scan_out     (scan_link[6])
  );

  bdd_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[6]),
    .eq_sym       (eq_sym[6]),
    .fec_valid    (fec_valid[6]),
    .fec_start    (fec_start[6]),
    .fec_sym      (fec_sym[6]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[6]),
    .grant_valid  (grant_valid[6]),
    .grant_data   (grant_data[6]),
    .grant_ready  (tile_grant_ready[6]),
    .cfg_valid    (cfg_valid[6]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[6]),
    .hit_data     (tile_hit_data[6]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[6]),
    .scan_out     (scan_link[7])
  );

  bdd_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .eq_valid     (eq_valid[7]),
    .eq_sym       (eq_sym[7]),
    .fec_valid    (fec_valid[7]),
    .fec_start    (fec_start[7]),
    .fec_sym      (fec_sym[7]),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_error  (tile_frame_error[7]),
    .grant_valid  (grant_valid[7]),
    .grant_data   (grant_data[7]),
    .grant_ready  (tile_grant_ready[7]),
    .cfg_valid    (cfg_valid[7]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .hit_valid    (tile_hit_valid[7]),
    .hit_data     (tile_hit_data[7]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_link[7]),
    .scan_out     (scan_link[8])
  );

endmodule
