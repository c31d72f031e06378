// Receive cluster top level: four port partitions, spine stations, crossbar credit counters and registers.
module bremen_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] phy0_data,
  input  logic [255:0] phy1_data,
  input  logic [255:0] phy2_data,
  input  logic [255:0] phy3_data,
  input  logic [3:0]   phy0_valid,
  input  logic [3:0]   phy1_valid,
  input  logic [3:0]   phy2_valid,
  input  logic [3:0]   phy3_valid,
  output logic [255:0] xbar0_data,
  output logic [255:0] xbar1_data,
  output logic [255:0] xbar2_data,
  output logic [255:0] xbar3_data,
  output logic         xbar0_valid,
  output logic         xbar1_valid,
  output logic         xbar2_valid,
  output logic         xbar3_valid,
  output logic         xbar0_first,
  output logic         xbar1_first,
  output logic         xbar2_first,
  output logic         xbar3_first,
  output logic         xbar0_last,
  output logic         xbar1_last,
  output logic         xbar2_last,
  output logic         xbar3_last,
  output logic [1:0]   xbar0_vc,
  output logic [1:0]   xbar1_vc,
  output logic [1:0]   xbar2_vc,
  output logic [1:0]   xbar3_vc,
  output logic         xbar0_cancel,
  output logic         xbar1_cancel,
  output logic         xbar2_cancel,
  output logic         xbar3_cancel,
  input  logic [3:0]   xbar0_credit,
  input  logic [3:0]   xbar1_credit,
  input  logic [3:0]   xbar2_credit,
  input  logic [3:0]   xbar3_credit,
  output logic         tx0_ack_valid,
  output logic         tx1_ack_valid,
  output logic         tx2_ack_valid,
  output logic         tx3_ack_valid,
  output logic         tx0_ack_nak,
  output logic         tx1_ack_nak,
  output logic         tx2_ack_nak,
  output logic         tx3_ack_nak,
  output logic [9:0]   tx0_ack_seq,
  output logic [9:0]   tx1_ack_seq,
  output logic [9:0]   tx2_ack_seq,
  output logic [9:0]   tx3_ack_seq,
  output logic [3:0]   tx0_credit,
  output logic [3:0]   tx1_credit,
  output logic [3:0]   tx2_credit,
  output logic [3:0]   tx3_credit,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_pwrite,
  // No register uses address bits 1:0 or data bits above 15.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains 8 and 9 are stitched by the scan flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  // PIN GROUPS
  logic [3:0][255:0] phy_data;
  logic [3:0][3:0]   phy_valid;
  logic [3:0][255:0] xbar_data;
  logic [3:0]        xbar_valid;
  logic [3:0]        xbar_first;
  logic [3:0]        xbar_last;
  logic [3:0][1:0]   xbar_vc;
  logic [3:0]        xbar_cancel;
  logic [3:0][3:0]   xbar_credit;
  logic [3:0]        tx_ack_valid;
  logic [3:0]        tx_ack_nak;
  logic [3:0][9:0]   tx_ack_seq;
  logic [3:0][3:0]   tx_credit;

  assign phy_data    = {phy3_data, phy2_data, phy1_data, phy0_data};
  assign phy_valid   = {phy3_valid, phy2_valid, phy1_valid, phy0_valid};
  assign xbar_credit = {xbar3_credit, xbar2_credit, xbar1_credit, xbar0_credit};

  assign {xbar3_data, xbar2_data, xbar1_data, xbar0_data}         = xbar_data;
  assign {xbar3_valid, xbar2_valid, xbar1_valid, xbar0_valid}     = xbar_valid;
  assign {xbar3_first, xbar2_first, xbar1_first, xbar0_first}     = xbar_first;
  assign {xbar3_last, xbar2_last, xbar1_last, xbar0_last}         = xbar_last;
  assign {xbar3_vc, xbar2_vc, xbar1_vc, xbar0_vc}                 = xbar_vc;
  assign {xbar3_cancel, xbar2_cancel, xbar1_cancel, xbar0_cancel} = xbar_cancel;

  assign {tx3_ack_valid, tx2_ack_valid, tx1_ack_valid, tx0_ack_valid} = tx_ack_valid;
  assign {tx3_ack_nak, tx2_ack_nak, tx1_ack_nak, tx0_ack_nak}         = tx_ack_nak;
  assign {tx3_ack_seq, tx2_ack_seq, tx1_ack_seq, tx0_ack_seq}         = tx_ack_seq;
  assign {tx3_credit, tx2_credit, tx1_credit, tx0_credit}             = tx_credit;

  // CORE RESET
  logic       sync_rst_n;
  logic [3:0] partition_rst_n;
  logic       south_rst_n;
  logic [3:0] north_rst_n;
  logic       transmit_rst_n;
  logic       register_rst_n;

  reset_pipeline u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sync_rst_n      (sync_rst_n),
    .partition_rst_n (partition_rst_n),
    .south_rst_n     (south_rst_n),
    .north_rst_n     (north_rst_n),
    .transmit_rst_n  (transmit_rst_n),
    .register_rst_n  (register_rst_n)
  );

  // STATIONS
  logic [3:0][255:0] port_phy_data;
  logic [3:0][3:0]   port_phy_valid;
  logic [3:0][255:0] port_xbar_data;
  logic [3:0]        port_xbar_valid;
  logic [3:0]        port_xbar_first;
  logic [3:0]        port_xbar_last;
  logic [3:0][1:0]   port_xbar_vc;
  logic [3:0]        port_xbar_cancel;
  logic [3:0][19:0]  credit_count;
  logic [3:0]        port_ack_valid;
  logic [3:0]        port_ack_nak;
  logic [3:0][9:0]   port_ack_seq;
  logic [3:0][3:0]   port_credit;

  for (genvar p = 0; p < 4; p++) begin : g_station
    south_station u_south (
      .clk        (clk),
      .rst_n      (south_rst_n),
      .scan_en    (scan_en),
      .phy_data   (phy_data[p]),
      .phy_valid  (phy_valid[p]),
      .port_data  (port_phy_data[p]),
      .port_valid (port_phy_valid[p])
    );

    north_station u_north (
      .clk          (clk),
      .rst_n        (north_rst_n[p]),
      .scan_en      (scan_en),
      .port_data    (port_xbar_data[p]),
      .port_valid   (port_xbar_valid[p]),
      .port_first   (port_xbar_first[p]),
      .port_last    (port_xbar_last[p]),
      .port_vc      (port_xbar_vc[p]),
      .port_cancel  (port_xbar_cancel[p]),
      .xbar_credit  (xbar_credit[p]),
      .xbar_data    (xbar_data[p]),
      .xbar_valid   (xbar_valid[p]),
      .xbar_first   (xbar_first[p]),
      .xbar_last    (xbar_last[p]),
      .xbar_vc      (xbar_vc[p]),
      .xbar_cancel  (xbar_cancel[p]),
      .credit_count (credit_count[p])
    );

    transmit_station u_transmit (
      .clk            (clk),
      .rst_n          (transmit_rst_n),
      .port_ack_valid (port_ack_valid[p]),
      .port_ack_nak   (port_ack_nak[p]),
      .port_ack_seq   (port_ack_seq[p]),
      .port_credit    (port_credit[p]),
      .tx_ack_valid   (tx_ack_valid[p]),
      .tx_ack_nak     (tx_ack_nak[p]),
      .tx_ack_seq     (tx_ack_seq[p]),
      .tx_credit      (tx_credit[p])
    );
  end

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [15:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  apb_bridge u_apb (
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata[15:0]),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_mode         (scan_mode),
    .clk               (clk),
    .core_sync_rst_n   (sync_rst_n),
    .core_rst_n        (register_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  logic [3:0]      cfg_enable;
  logic [15:0]     cfg_marker_period;
  logic [15:0]     cfg_nak_timer;
  logic [3:0]      cfg_ack_count;
  logic [7:0]      cfg_ack_timer;
  logic [3:0][3:0] sts_lane_lock;
  logic [3:0]      sts_aligned;
  logic [3:0]      sts_dropping;
  logic [3:0][7:0] sts_event;

  register_block u_registers (
    .clk               (clk),
    .rst_n             (register_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .cfg_enable        (cfg_enable),
    .cfg_marker_period (cfg_marker_period),
    .cfg_nak_timer     (cfg_nak_timer),
    .cfg_ack_count     (cfg_ack_count),
    .cfg_ack_timer     (cfg_ack_timer),
    .sts_lane_lock     (sts_lane_lock),
    .sts_aligned       (sts_aligned),
    .sts_dropping      (sts_dropping),
    .sts_event         (sts_event),
    .credit_count      (credit_count)
  );

  // PARTITIONS
  // Each partition registers its reset at the boundary, the last stage of
  // its reset chain, and its xbar_credit_count takes the counters directly.
  rx_port u_port0 (
    .clk               (clk),
    .rst_n             (partition_rst_n[0]),
    .phy_data          (port_phy_data[0]),
    .phy_valid         (port_phy_valid[0]),
    .xbar_data         (port_xbar_data[0]),
    .xbar_valid        (port_xbar_valid[0]),
    .xbar_first        (port_xbar_first[0]),
    .xbar_last         (port_xbar_last[0]),
    .xbar_vc           (port_xbar_vc[0]),
    .xbar_cancel       (port_xbar_cancel[0]),
    .xbar_credit_count (credit_count[0]),
    .tx_ack_valid      (port_ack_valid[0]),
    .tx_ack_nak        (port_ack_nak[0]),
    .tx_ack_seq        (port_ack_seq[0]),
    .tx_credit         (port_credit[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_marker_period (cfg_marker_period),
    .cfg_nak_timer     (cfg_nak_timer),
    .cfg_ack_count     (cfg_ack_count),
    .cfg_ack_timer     (cfg_ack_timer),
    .sts_lane_lock     (sts_lane_lock[0]),
    .sts_aligned       (sts_aligned[0]),
    .sts_dropping      (sts_dropping[0]),
    .sts_accept        (sts_event[0][0]),
    .sts_crc_error     (sts_event[0][1]),
    .sts_seq_error     (sts_event[0][2]),
    .sts_duplicate     (sts_event[0][3]),
    .sts_nak           (sts_event[0][4]),
    .sts_cancel        (sts_event[0][5]),
    .sts_overflow      (sts_event[0][6]),
    .sts_lock_loss     (sts_event[0][7]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  rx_port u_port1 (
    .clk               (clk),
    .rst_n             (partition_rst_n[1]),
    .phy_data          (port_phy_data[1]),
    .phy_valid         (port_phy_valid[1]),
    .xbar_data         (port_xbar_data[1]),
    .xbar_valid        (port_xbar_valid[1]),
    .xbar_first        (port_xbar_first[1]),
    .xbar_last         (port_xbar_last[1]),
    .xbar_vc           (port_xbar_vc[1]),
    .xbar_cancel       (port_xbar_cancel[1]),
    .xbar_credit_count (credit_count[1]),
    .tx_ack_valid      (port_ack_valid[1]),
    .tx_ack_nak        (port_ack_nak[1]),
    .tx_ack_seq        (port_ack_seq[1]),
    .tx_credit         (port_credit[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_marker_period (cfg_marker_period),
    .cfg_nak_timer     (cfg_nak_timer),
    .cfg_ack_count     (cfg_ack_count),
    .cfg_ack_timer     (cfg_ack_timer),
    .sts_lane_lock     (sts_lane_lock[1]),
    .sts_aligned       (sts_aligned[1]),
    .sts_dropping      (sts_dropping[1]),
    .sts_accept        (sts_event[1][0]),
    .sts_crc_error     (sts_event[1][1]),
    .sts_seq_error     (sts_event[1][2]),
    .sts_duplicate     (sts_event[1][3]),
    .sts_nak           (sts_event[1][4]),
    .sts_cancel        (sts_event[1][5]),
    .sts_overflow      (sts_event[1][6]),
    .sts_lock_loss     (sts_event[1][7]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  rx_port u_port2 (
    .clk               (clk),
    .rst_n             (partition_rst_n[2]),
    .phy_data          (port_phy_data[2]),
    .phy_valid         (port_phy_valid[2]),
    .xbar_data         (port_xbar_data[2]),
    .xbar_valid        (port_xbar_valid[2]),
    .xbar_first        (port_xbar_first[2]),
    .xbar_last         (port_xbar_last[2]),
    .xbar_vc           (port_xbar_vc[2]),
    .xbar_cancel       (port_xbar_cancel[2]),
    .xbar_credit_count (credit_count[2]),
    .tx_ack_valid      (port_ack_valid[2]),
    .tx_ack_nak        (port_ack_nak[2]),
    .tx_ack_seq        (port_ack_seq[2]),
    .tx_credit         (port_credit[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_marker_period (cfg_marker_period),
    .cfg_nak_timer     (cfg_nak_timer),
    .cfg_ack_count     (cfg_ack_count),
    .cfg_ack_timer     (cfg_ack_timer),
    .sts_lane_lock     (sts_lane_lock[2]),
    .sts_aligned       (sts_aligned[2]),
    .sts_dropping      (sts_dropping[2]),
    .sts_accept        (sts_event[2][0]),
    .sts_crc_error     (sts_event[2][1]),
    .sts_seq_error     (sts_event[2][2]),
    .sts_duplicate     (sts_event[2][3]),
    .sts_nak           (sts_event[2][4]),
    .sts_cancel        (sts_event[2][5]),
    .sts_overflow      (sts_event[2][6]),
    .sts_lock_loss     (sts_event[2][7]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  rx_port u_port3 (
    .clk               (clk),
    .rst_n             (partition_rst_n[3]),
    .phy_data          (port_phy_data[3]),
    .phy_valid         (port_phy_valid[3]),
    .xbar_data         (port_xbar_data[3]),
    .xbar_valid        (port_xbar_valid[3]),
    .xbar_first        (port_xbar_first[3]),
    .xbar_last         (port_xbar_last[3]),
    .xbar_vc           (port_xbar_vc[3]),
    .xbar_cancel       (port_xbar_cancel[3]),
    .xbar_credit_count (credit_count[3]),
    .tx_ack_valid      (port_ack_valid[3]),
    .tx_ack_nak        (port_ack_nak[3]),
    .tx_ack_seq        (port_ack_seq[3]),
    .tx_credit         (port_credit[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_marker_period (cfg_marker_period),
    .cfg_nak_timer     (cfg_nak_timer),
    .cfg_ack_count     (cfg_ack_count),
    .cfg_ack_timer     (cfg_ack_timer),
    .sts_lane_lock     (sts_lane_lock[3]),
    .sts_aligned       (sts_aligned[3]),
    .sts_dropping      (sts_dropping[3]),
    .sts_accept        (sts_event[3][0]),
    .sts_crc_error     (sts_event[3][1]),
    .sts_seq_error     (sts_event[3][2]),
    .sts_duplicate     (sts_event[3][3]),
    .sts_nak           (sts_event[3][4]),
    .sts_cancel        (sts_event[3][5]),
    .sts_overflow      (sts_event[3][6]),
    .sts_lock_loss     (sts_event[3][7]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  // The top's own chains are stitched by the scan flow.
  assign scan_out[9:8] = 2'b00;

endmodule
