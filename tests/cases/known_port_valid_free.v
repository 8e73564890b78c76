module rlb_port (clk_core, rst_n, div_rst_n, test_mode, scan_en, scan_in, scan_out, clk_phy_out, clk_phy,
    phy_rx_data, phy_rx_valid, phy_rx_sof, phy_tx_data, phy_tx_valid, phy_tx_sof, rx_valid, rx_data,
    rx_last, rx_crc_bad, rx_ready, tx_valid, tx_data, tx_last, tx_seq, tx_restart, tx_level, cfg_node,
    cfg_session, stat_rx_frame_error, stat_rx_overflow);
 input clk_core;
 input rst_n;
 input div_rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output clk_phy_out;
 input clk_phy;
 input [255:0] phy_rx_data;
 input phy_rx_valid;
 input phy_rx_sof;
 output [255:0] phy_tx_data;
 output phy_tx_valid;
 output phy_tx_sof;
 output rx_valid;
 output [63:0] rx_data;
 output rx_last;
 output rx_crc_bad;
 input rx_ready;
 input tx_valid;
 input [63:0] tx_data;
 input tx_last;
 input [11:0] tx_seq;
 input tx_restart;
 output [4:0] tx_level;
 input [4:0] cfg_node;
 input [3:0] cfg_session;
 output stat_rx_frame_error;
 output stat_rx_overflow;

 wire low;
 wire valid_inverted;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 BUFx2_ASAP7_75t_R clock_out (.A(clk_core), .Y(clk_phy_out));
 BUFx2_ASAP7_75t_R tx_valid_out (.A(low), .Y(phy_tx_valid));
 BUFx2_ASAP7_75t_R tx_sof_out (.A(low), .Y(phy_tx_sof));
 BUFx2_ASAP7_75t_R last_out (.A(low), .Y(rx_last));
 BUFx2_ASAP7_75t_R level_0 (.A(low), .Y(tx_level[0]));
 BUFx2_ASAP7_75t_R level_1 (.A(low), .Y(tx_level[1]));
 BUFx2_ASAP7_75t_R level_2 (.A(low), .Y(tx_level[2]));
 BUFx2_ASAP7_75t_R level_3 (.A(low), .Y(tx_level[3]));
 BUFx2_ASAP7_75t_R level_4 (.A(low), .Y(tx_level[4]));
 BUFx2_ASAP7_75t_R frame_out (.A(low), .Y(stat_rx_frame_error));
 BUFx2_ASAP7_75t_R overflow_out (.A(low), .Y(stat_rx_overflow));

 // Fault: rx_valid toggles with no reset, so it never leaves the unknown start state
 DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(clk_core), .QN(valid_inverted), .D(rx_valid));
 INVx1_ASAP7_75t_R valid_out (.A(valid_inverted), .Y(rx_valid));
endmodule
