// Ashikaga-RLB top level: four port partitions, transmit spray, receive reorder and the ring segment.
module rlb_top
  import rlb_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    pclk,
  input  logic                    rst_n,
  input  logic                    presetn,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [23:0]             scan_in,
  output logic [23:0]             scan_out,
  input  logic [PHY_BITS-1:0]     phy0_rx_data,
  input  logic                    phy0_rx_valid,
  input  logic                    phy0_rx_sof,
  output logic [PHY_BITS-1:0]     phy0_tx_data,
  output logic                    phy0_tx_valid,
  output logic                    phy0_tx_sof,
  output logic                    phy0_clk,
  input  logic [PHY_BITS-1:0]     phy1_rx_data,
  input  logic                    phy1_rx_valid,
  input  logic                    phy1_rx_sof,
  output logic [PHY_BITS-1:0]     phy1_tx_data,
  output logic                    phy1_tx_valid,
  output logic                    phy1_tx_sof,
  output logic                    phy1_clk,
  input  logic [PHY_BITS-1:0]     phy2_rx_data,
  input  logic                    phy2_rx_valid,
  input  logic                    phy2_rx_sof,
  output logic [PHY_BITS-1:0]     phy2_tx_data,
  output logic                    phy2_tx_valid,
  output logic                    phy2_tx_sof,
  output logic                    phy2_clk,
  input  logic [PHY_BITS-1:0]     phy3_rx_data,
  input  logic                    phy3_rx_valid,
  input  logic                    phy3_rx_sof,
  output logic [PHY_BITS-1:0]     phy3_tx_data,
  output logic                    phy3_tx_valid,
  output logic                    phy3_tx_sof,
  output logic                    phy3_clk,
  output logic                    fab_clk,
  input  logic                    fab_tx_valid,
  input  logic [FLIT_BITS-1:0]    fab_tx_data,
  output logic                    fab_tx_ready,
  output logic                    fab_rx_valid,
  output logic [FLIT_BITS-1:0]    fab_rx_data,
  input  logic                    fab_rx_ready,
  output logic                    fab_rtx_valid,
  output logic [PEER_FIELD-1:0]   fab_rtx_peer,
  output logic [SEQ_BITS-1:0]     fab_rtx_seq,
  output logic [SESSION_BITS-1:0] fab_rtx_session,
  input  logic                    fab_rtx_ready,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic [RING_BITS-1:0]    ring_in,
  output logic [RING_BITS-1:0]    ring_out
);

  // CLOCKS AND RESETS
  logic                                    clk_half;
  logic [NUM_PORTS-1:0]                    port_rst_n;
  logic [NUM_PORTS-1:0]                    port_div_rst_n;
  logic                                    core_rst_n;
  logic                                    half_rst_n;
  logic                                    half_phase;
  logic                                    half_rst_ahead_n;
  logic                                    presetn_pclk;
  logic                                    rst_n_sync;
  logic                                    clk_phy0;
  logic                                    clk_phy0_out;
  logic                                    clk_phy1;
  logic                                    clk_phy1_out;
  logic                                    clk_phy2;
  logic                                    clk_phy2_out;
  logic                                    clk_phy3;
  logic                                    clk_phy3_out;

  // CONFIGURATION
  logic                                    request_toggle;
  logic                                    request_write;
  logic [4:0]                              request_index;
  logic [15:0]                             request_wdata;
  logic                                    acknowledge_toggle;
  logic [31:0]                             response_data;
  logic                                    response_error;
  logic [NUM_COUNTERS-1:0][COUNTER_BITS-1:0] counters;
  logic [PEER_FIELD-1:0]                   cfg_node;
  logic [TIMER_BITS-1:0]                   cfg_gap_timeout;
  logic [NUM_PORTS-1:0]                    cfg_port_enable;
  logic [NUM_PORTS-1:0]                    cfg_rx_mask;
  logic [SESSION_BITS-1:0]                 cfg_session;

  // PARTITION BEATS
  logic [NUM_PORTS-1:0]                    rx_valid;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]     rx_data;
  logic [NUM_PORTS-1:0]                    rx_last;
  logic [NUM_PORTS-1:0]                    rx_crc_bad;
  logic [NUM_PORTS-1:0]                    rx_ready;
  logic [NUM_PORTS-1:0]                    tx_valid;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]     tx_data;
  logic [NUM_PORTS-1:0]                    tx_last;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0]      tx_seq;
  logic [NUM_PORTS-1:0]                    tx_restart;
  logic [NUM_PORTS-1:0][4:0]               tx_level;
  logic [NUM_PORTS-1:0]                    stat_rx_frame_error;
  logic [NUM_PORTS-1:0]                    stat_rx_overflow;
  logic [NUM_PORTS-1:0]                    frame_error_event;
  logic [NUM_PORTS-1:0]                    overflow_event;

  // TRANSMIT
  logic [NUM_PORTS-1:0]                    stage_free_now;
  logic [NUM_PORTS-1:0]                    stage_free_soon;
  logic [NUM_PORTS-1:0][4:0]               stage_level;
  logic [NUM_PORTS-1:0]                    stage_load;
  logic [FLIT_BITS-1:0]                    flit_data;
  logic [SEQ_BITS-1:0]                     flit_seq;
  logic                                    flit_restart;
  logic                                    tx_flit_event;

  // RECEIVE
  logic [NUM_PORTS-1:0][1:0]               buffer_request;
  logic [NUM_PORTS-1:0][1:0][FLIT_BITS-1:0] buffer_data;
  logic [NUM_PORTS-1:0][1:0]               buffer_granted;
  logic                                    half_edge_next;
  logic [NUM_PORTS-1:0]                    crc_error_event;
  logic [NUM_PORTS-1:0]                    header_error_event;
  logic                                    probe;
  logic [1:0]                              arrival_valid;
  logic [1:0][PEER_BITS-1:0]               arrival_source;
  logic [1:0][SEQ_BITS-1:0]                arrival_seq;
  logic [1:0][SESSION_BITS-1:0]            arrival_session;
  logic [1:0]                              arrival_restart;
  logic [1:0]                              arrival_accept;
  logic [1:0]                              group_write_enable;
  logic [1:0][BANK_ADDR_BITS-1:0]          group_write_address;
  logic [1:0][FLIT_BITS-1:0]               group_write_data;
  logic [1:0]                              group_read_enable;
  logic [1:0][BANK_ADDR_BITS-1:0]          group_read_address;
  logic [1:0][FLIT_BITS-1:0]               group_read_data;
  logic [1:0]                              group_wclk;
  logic [1:0]                              group_rclk;
  logic [1:0]                              read_space;
  logic                                    release_valid;
  logic                                    release_group;
  logic                                    rx_release_event;
  logic [1:0]                              drop_old_event;
  logic [1:0]                              drop_window_event;
  logic [NUM_PEERS-1:0]                    timeout;
  logic [NUM_PEERS-1:0][SEQ_BITS-1:0]      timeout_seq;
  logic [NUM_PEERS-1:0][SESSION_BITS-1:0]  timeout_session;
  logic                                    rtx_event;

  // UNUSED INPUTS
  // The top's own chains are stitched after placement, and no register has
  // write fields above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                              scan_unused;
  logic [15:0]                             pwdata_unused;
  assign scan_unused = scan_in[7:0];
  assign pwdata_unused = apb_pwdata[31:16];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[7:0] = 8'd0;

  // CLOCKS AND RESETS
  top_clocks u_top_clocks (
    .clk_core       (clk_core),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .clk_half       (clk_half),
    .fab_clk        (fab_clk),
    .port_rst_n     (port_rst_n),
    .port_div_rst_n (port_div_rst_n),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .half_rst_ahead_n (half_rst_ahead_n),
    .half_phase     (half_phase),
    .presetn_pclk   (presetn_pclk),
    .rst_n_sync     (rst_n_sync)
  );

  // LANE CLOCK LOOPS
  // Each divided lane clock leaves its partition, is buffered in the south
  // strip and comes back on the partition's clock input and the PHY port
  rlb_clock_buffer u_phy0_clock_buffer (
    .clk_in  (clk_phy0_out),
    .clk_out (clk_phy0)
  );

  assign phy0_clk = clk_phy0;

  rlb_clock_buffer u_phy1_clock_buffer (
    .clk_in  (clk_phy1_out),
    .clk_out (clk_phy1)
  );

  assign phy1_clk = clk_phy1;

  rlb_clock_buffer u_phy2_clock_buffer (
    .clk_in  (clk_phy2_out),
    .clk_out (clk_phy2)
  );

  assign phy2_clk = clk_phy2;

  rlb_clock_buffer u_phy3_clock_buffer (
    .clk_in  (clk_phy3_out),
    .clk_out (clk_phy3)
  );

  assign phy3_clk = clk_phy3;

  // PARTITIONS
  rlb_port u_port0 (
    .clk_core            (clk_core),
    .rst_n               (port_rst_n[0]),
    .div_rst_n           (port_div_rst_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .clk_phy_out         (clk_phy0_out),
    .clk_phy             (clk_phy0),
    .phy_rx_data         (phy0_rx_data),
    .phy_rx_valid        (phy0_rx_valid),
    .phy_rx_sof          (phy0_rx_sof),
    .phy_tx_data         (phy0_tx_data),
    .phy_tx_valid        (phy0_tx_valid),
    .phy_tx_sof          (phy0_tx_sof),
    .rx_valid            (rx_valid[0]),
    .rx_data             (rx_data[0]),
    .rx_last             (rx_last[0]),
    .rx_crc_bad          (rx_crc_bad[0]),
    .rx_ready            (rx_ready[0]),
    .tx_valid            (tx_valid[0]),
    .tx_data             (tx_data[0]),
    .tx_last             (tx_last[0]),
    .tx_seq              (tx_seq[0]),
    .tx_restart          (tx_restart[0]),
    .tx_level            (tx_level[0]),
    .cfg_node            (cfg_node),
    .cfg_session         (cfg_session),
    .stat_rx_frame_error (stat_rx_frame_error[0]),
    .stat_rx_overflow    (stat_rx_overflow[0])
  );

  rlb_port u_port1 (
    .clk_core            (clk_core),
    .rst_n               (port_rst_n[1]),
    .div_rst_n           (port_div_rst_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .clk_phy_out         (clk_phy1_out),
    .clk_phy             (clk_phy1),
    .phy_rx_data         (phy1_rx_data),
    .phy_rx_valid        (phy1_rx_valid),
    .phy_rx_sof          (phy1_rx_sof),
    .phy_tx_data         (phy1_tx_data),
    .phy_tx_valid        (phy1_tx_valid),
    .phy_tx_sof          (phy1_tx_sof),
    .rx_valid            (rx_valid[1]),
    .rx_data             (rx_data[1]),
    .rx_last             (rx_last[1]),
    .rx_crc_bad          (rx_crc_bad[1]),
    .rx_ready            (rx_ready[1]),
    .tx_valid            (tx_valid[1]),
    .tx_data             (tx_data[1]),
    .tx_last             (tx_last[1]),
    .tx_seq              (tx_seq[1]),
    .tx_restart          (tx_restart[1]),
    .tx_level            (tx_level[1]),
    .cfg_node            (cfg_node),
    .cfg_session         (cfg_session),
    .stat_rx_frame_error (stat_rx_frame_error[1]),
    .stat_rx_overflow    (stat_rx_overflow[1])
  );

  rlb_port u_port2 (
    .clk_core            (clk_core),
    .rst_n               (port_rst_n[2]),
    .div_rst_n           (port_div_rst_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .clk_phy_out         (clk_phy2_out),
    .clk_phy             (clk_phy2),
    .phy_rx_data         (phy2_rx_data),
    .phy_rx_valid        (phy2_rx_valid),
    .phy_rx_sof          (phy2_rx_sof),
    .phy_tx_data         (phy2_tx_data),
    .phy_tx_valid        (phy2_tx_valid),
    .phy_tx_sof          (phy2_tx_sof),
    .rx_valid            (rx_valid[2]),
    .rx_data             (rx_data[2]),
    .rx_last             (rx_last[2]),
    .rx_crc_bad          (rx_crc_bad[2]),
    .rx_ready            (rx_ready[2]),
    .tx_valid            (tx_valid[2]),
    .tx_data             (tx_data[2]),
    .tx_last             (tx_last[2]),
    .tx_seq              (tx_seq[2]),
    .tx_restart          (tx_restart[2]),
    .tx_level            (tx_level[2]),
    .cfg_node            (cfg_node),
    .cfg_session         (cfg_session),
    .stat_rx_frame_error (stat_rx_frame_error[2]),
    .stat_rx_overflow    (stat_rx_overflow[2])
  );

  rlb_port u_port3 (
    .clk_core            (clk_core),
    .rst_n               (port_rst_n[3]),
    .div_rst_n           (port_div_rst_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20]),
    .clk_phy_out         (clk_phy3_out),
    .clk_phy             (clk_phy3),
    .phy_rx_data         (phy3_rx_data),
    .phy_rx_valid        (phy3_rx_valid),
    .phy_rx_sof          (phy3_rx_sof),
    .phy_tx_data         (phy3_tx_data),
    .phy_tx_valid        (phy3_tx_valid),
    .phy_tx_sof          (phy3_tx_sof),
    .rx_valid            (rx_valid[3]),
    .rx_data             (rx_data[3]),
    .rx_last             (rx_last[3]),
    .rx_crc_bad          (rx_crc_bad[3]),
    .rx_ready            (rx_ready[3]),
    .tx_valid            (tx_valid[3]),
    .tx_data             (tx_data[3]),
    .tx_last             (tx_last[3]),
    .tx_seq              (tx_seq[3]),
    .tx_restart          (tx_restart[3]),
    .tx_level            (tx_level[3]),
    .cfg_node            (cfg_node),
    .cfg_session         (cfg_session),
    .stat_rx_frame_error (stat_rx_frame_error[3]),
    .stat_rx_overflow    (stat_rx_overflow[3])
  );

  // CONFIGURATION
  apb_regs u_apb_regs (
    .pclk               (pclk),
    .presetn_pclk       (presetn_pclk),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata[15:0]),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_rst_n         (core_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  config_core u_config_core (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n),
    .rst_n_sync         (rst_n_sync),
    .presetn            (presetn),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .counters           (counters),
    .cfg_node           (cfg_node),
    .cfg_gap_timeout    (cfg_gap_timeout),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_rx_mask        (cfg_rx_mask),
    .cfg_session        (cfg_session)
  );

  // LOSSES OF PORTS IN SERVICE
  assign frame_error_event = stat_rx_frame_error & ~cfg_rx_mask;
  assign overflow_event = stat_rx_overflow & ~cfg_rx_mask;

  event_counters u_event_counters (
    .clk_core     (clk_core),
    .clk_half     (clk_half),
    .core_rst_n   (core_rst_n),
    .half_rst_n   (half_rst_n),
    .crc_error    (crc_error_event),
    .header_error (header_error_event),
    .frame_error  (frame_error_event),
    .overflow     (overflow_event),
    .rx_release   (rx_release_event),
    .tx_accept    (tx_flit_event),
    .drop_old     (drop_old_event),
    .drop_window  (drop_window_event),
    .rtx_request  (rtx_event),
    .counters     (counters)
  );

  // TRANSMIT
  spray u_spray (
    .clk_half        (clk_half),
    .rst_n           (half_rst_n),
    .rst_ahead_n     (half_rst_ahead_n),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_ready    (fab_tx_ready),
    .port_enable     (cfg_port_enable),
    .stage_free_now  (stage_free_now),
    .stage_free_soon (stage_free_soon),
    .stage_level     (stage_level),
    .stage_load      (stage_load),
    .flit_data       (flit_data),
    .flit_seq        (flit_seq),
    .flit_restart    (flit_restart),
    .tx_flit_event   (tx_flit_event)
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_lane
    tx_stage u_tx_stage (
      .clk_core     (clk_core),
      .clk_half     (clk_half),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .half_phase   (half_phase),
      .load         (stage_load[port]),
      .load_data    (flit_data),
      .load_seq     (flit_seq),
      .load_restart (flit_restart),
      .tx_level     (tx_level[port]),
      .free_now     (stage_free_now[port]),
      .free_soon    (stage_free_soon[port]),
      .level_view   (stage_level[port]),
      .tx_valid     (tx_valid[port]),
      .tx_data      (tx_data[port]),
      .tx_last      (tx_last[port]),
      .tx_seq       (tx_seq[port]),
      .tx_restart   (tx_restart[port])
    );

    rx_assemble u_rx_assemble (
      .clk_core       (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .cfg_node       (cfg_node),
      .rx_mask        (cfg_rx_mask[port]),
      .rx_valid       (rx_valid[port]),
      .rx_data        (rx_data[port]),
      .rx_last        (rx_last[port]),
      .rx_crc_bad     (rx_crc_bad[port]),
      .rx_ready       (rx_ready[port]),
      .buffer_request (buffer_request[port]),
      .buffer_data    (buffer_data[port]),
      .buffer_granted (buffer_granted[port]),
      .half_edge_next (half_edge_next),
      .crc_error      (crc_error_event[port]),
      .header_error   (header_error_event[port])
    );
  end

  // RECEIVE
  bank_write u_bank_write (
    .clk_core            (clk_core),
    .clk_half            (clk_half),
    .rst_n               (half_rst_n),
    .buffer_request      (buffer_request),
    .buffer_data         (buffer_data),
    .buffer_granted      (buffer_granted),
    .half_edge_next      (half_edge_next),
    .crc_error           (crc_error_event),
    .frame_error         (frame_error_event),
    .overflow            (overflow_event),
    .probe               (probe),
    .arrival_valid       (arrival_valid),
    .arrival_source      (arrival_source),
    .arrival_seq         (arrival_seq),
    .arrival_session     (arrival_session),
    .arrival_restart     (arrival_restart),
    .arrival_accept      (arrival_accept),
    .group_write_enable  (group_write_enable),
    .group_write_address (group_write_address),
    .group_write_data    (group_write_data)
  );

  reorder u_reorder (
    .clk_half           (clk_half),
    .rst_n              (half_rst_n),
    .cfg_gap_timeout    (cfg_gap_timeout),
    .probe              (probe),
    .arrival_valid      (arrival_valid),
    .arrival_source     (arrival_source),
    .arrival_seq        (arrival_seq),
    .arrival_session    (arrival_session),
    .arrival_restart    (arrival_restart),
    .arrival_accept     (arrival_accept),
    .read_space         (read_space),
    .group_read_enable  (group_read_enable),
    .group_read_address (group_read_address),
    .release_valid      (release_valid),
    .release_group      (release_group),
    .timeout            (timeout),
    .timeout_seq        (timeout_seq),
    .timeout_session    (timeout_session),
    .drop_old           (drop_old_event),
    .drop_window        (drop_window_event)
  );

  retransmit u_retransmit (
    .clk_half        (clk_half),
    .rst_n           (half_rst_n),
    .timeout         (timeout),
    .timeout_seq     (timeout_seq),
    .timeout_session (timeout_session),
    .fab_rtx_valid   (fab_rtx_valid),
    .fab_rtx_peer    (fab_rtx_peer),
    .fab_rtx_seq     (fab_rtx_seq),
    .fab_rtx_session (fab_rtx_session),
    .fab_rtx_ready   (fab_rtx_ready),
    .rtx_event       (rtx_event)
  );

  fabric_out u_fabric_out (
    .clk_half        (clk_half),
    .rst_n           (half_rst_n),
    .release_valid   (release_valid),
    .release_group   (release_group),
    .group_read_data (group_read_data),
    .read_space      (read_space),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_ready    (fab_rx_ready),
    .release_event   (rx_release_event)
  );

  // BANKS
  // Sequence parity selects the group and bank i of a group holds beat i
  for (genvar group = 0; group < 2; group++) begin : g_group
    rlb_clock_gate u_wclk_gate (
      .CLK  (clk_half),
      .ENA  (group_write_enable[group]),
      .SE   (scan_en),
      .GCLK (group_wclk[group])
    );

    rlb_clock_gate u_rclk_gate (
      .CLK  (clk_half),
      .ENA  (group_read_enable[group]),
      .SE   (scan_en),
      .GCLK (group_rclk[group])
    );

    for (genvar beat = 0; beat < FLIT_BEATS; beat++) begin : g_beat
      rlb_bank u_bank (
        .wclk  (group_wclk[group]),
        .we    (group_write_enable[group]),
        .waddr (group_write_address[group]),
        .wdata (group_write_data[group][BEAT_BITS*beat +: BEAT_BITS]),
        .rclk  (group_rclk[group]),
        .re    (group_read_enable[group]),
        .raddr (group_read_address[group]),
        .rdata (group_read_data[group][BEAT_BITS*beat +: BEAT_BITS])
      );
    end
  end

  // RING SEGMENT
  logic [RING_BITS-1:0] ring_middle;

  ring u_ring_west (
    .clk_core (clk_core),
    .ring_d   (ring_in),
    .ring_q   (ring_middle)
  );

  ring u_ring_east (
    .clk_core (clk_core),
    .ring_d   (ring_middle),
    .ring_q   (ring_out)
  );

endmodule
