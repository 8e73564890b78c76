// Lane port partition: PHY gearboxes, CRC, transmit queue and receive skid buffer.
module rlb_port
  import rlb_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    div_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  output logic                    clk_phy_out,
  input  logic                    clk_phy,
  input  logic [PHY_BITS-1:0]     phy_rx_data,
  input  logic                    phy_rx_valid,
  input  logic                    phy_rx_sof,
  output logic [PHY_BITS-1:0]     phy_tx_data,
  output logic                    phy_tx_valid,
  output logic                    phy_tx_sof,
  output logic                    rx_valid,
  output logic [BEAT_BITS-1:0]    rx_data,
  output logic                    rx_last,
  output logic                    rx_crc_bad,
  input  logic                    rx_ready,
  input  logic                    tx_valid,
  input  logic [BEAT_BITS-1:0]    tx_data,
  input  logic                    tx_last,
  input  logic [SEQ_BITS-1:0]     tx_seq,
  input  logic                    tx_restart,
  output logic [4:0]              tx_level,
  input  logic [PEER_FIELD-1:0]   cfg_node,
  input  logic [SESSION_BITS-1:0] cfg_session,
  output logic                    stat_rx_frame_error,
  output logic                    stat_rx_overflow
);

  logic                    reset_n;
  logic [PEER_FIELD-1:0]   node;
  logic [SESSION_BITS-1:0] session;
  logic [1:0]              phase;

  logic                    gear_valid;
  logic [BEAT_BITS-1:0]    gear_data;
  logic [2:0]              gear_index;
  logic                    gear_cut;
  logic                    frame_error;
  logic                    checked_valid;
  logic [BEAT_BITS-1:0]    checked_data;
  logic                    checked_first;
  logic                    checked_last;
  logic                    checked_bad;
  logic                    overflow;

  logic                    pop;
  logic                    head_present;
  logic                    head_first;
  logic [BEAT_BITS-1:0]    head_data;
  logic [SEQ_BITS-1:0]     head_seq;
  logic                    head_restart;
  logic                    issue;
  logic [2:0]              issue_index;
  logic                    issue_missing;
  logic                    built_valid;
  logic [BEAT_BITS-1:0]    built_data;
  logic                    built_second;

  // PIN REGISTERS
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    node <= cfg_node;
    session <= cfg_session;
  end

  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 4'd0;

  // CLOCKS
  port_clocks u_port_clocks (
    .clk_core    (clk_core),
    .div_rst_n   (div_rst_n),
    .test_mode   (test_mode),
    .clk_phy_out (clk_phy_out),
    .phase       (phase)
  );

  // RECEIVE
  rx_gearbox u_rx_gearbox (
    .clk_phy      (clk_phy),
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_sof   (phy_rx_sof),
    .beat_valid   (gear_valid),
    .beat_data    (gear_data),
    .beat_index   (gear_index),
    .beat_cut     (gear_cut),
    .frame_error  (frame_error)
  );

  rx_check u_rx_check (
    .clk_core  (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (gear_valid),
    .in_data   (gear_data),
    .in_index  (gear_index),
    .in_cut    (gear_cut),
    .out_valid (checked_valid),
    .out_data  (checked_data),
    .out_first (checked_first),
    .out_last  (checked_last),
    .out_bad   (checked_bad)
  );

  rx_skid u_rx_skid (
    .clk_core   (clk_core),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (checked_valid),
    .in_data    (checked_data),
    .in_first   (checked_first),
    .in_last    (checked_last),
    .in_bad     (checked_bad),
    .rx_ready   (rx_ready),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_last    (rx_last),
    .rx_crc_bad (rx_crc_bad),
    .overflow   (overflow)
  );

  // TRANSMIT
  tx_queue u_tx_queue (
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_last      (tx_last),
    .tx_seq       (tx_seq),
    .tx_restart   (tx_restart),
    .pop          (pop),
    .head_present (head_present),
    .head_first   (head_first),
    .head_data    (head_data),
    .head_seq     (head_seq),
    .head_restart (head_restart),
    .tx_level     (tx_level)
  );

  tx_build u_tx_build (
    .clk_core      (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cfg_node      (node),
    .cfg_session   (session),
    .issue         (issue),
    .issue_index   (issue_index),
    .issue_missing (issue_missing),
    .head_data     (head_data),
    .head_seq      (head_seq),
    .head_restart  (head_restart),
    .beat_valid    (built_valid),
    .beat_data     (built_data),
    .beat_second   (built_second)
  );

  tx_gearbox u_tx_gearbox (
    .clk_core      (clk_core),
    .clk_phy       (clk_phy),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .head_present  (head_present),
    .head_first    (head_first),
    .pop           (pop),
    .issue         (issue),
    .issue_index   (issue_index),
    .issue_missing (issue_missing),
    .beat_valid    (built_valid),
    .beat_data     (built_data),
    .beat_second   (built_second),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_sof    (phy_tx_sof)
  );

  // STATUS EVENT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stat_rx_frame_error <= 1'b0;
      stat_rx_overflow <= 1'b0;
    end else begin
      stat_rx_frame_error <= frame_error;
      stat_rx_overflow <= overflow;
    end
  end

endmodule
