module rlb_port (clk_core, rst_n, div_rst_n, test_mode, scan_en, scan_in, scan_out, clk_phy_out, clk_phy,
    phy_rx_data, phy_rx_valid, phy_rx_sof, rx_ready, tx_valid, tx_data, tx_last, tx_seq, tx_restart,
    cfg_node, cfg_session);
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
 input rx_ready;
 input tx_valid;
 input [63:0] tx_data;
 input tx_last;
 input [11:0] tx_seq;
 input tx_restart;
 input [4:0] cfg_node;
 input [3:0] cfg_session;

 wire low;
 wire chain0_0;
 wire chain1_0;
 wire chain1_0_inverted;
 wire chain2_0;
 wire spare_0_tie;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 BUFx2_ASAP7_75t_R clock_out (.A(clk_core), .Y(clk_phy_out));

 SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk_core), .QN(chain0_0), .D(low), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(clk_core), .QN(scan_out[0]), .D(low), .SE(scan_en), .SI(chain0_0));

 SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk_core), .QN(chain1_0), .D(low), .SE(scan_en), .SI(scan_in[1]));
 INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_0), .Y(chain1_0_inverted));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk_core), .QN(scan_out[1]), .D(low), .SE(scan_en), .SI(chain1_0_inverted));

 SDFHx1_ASAP7_75t_R flop_4 (.CLK(clk_core), .QN(chain2_0), .D(low), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R flop_5 (.CLK(clk_core), .QN(scan_out[2]), .D(low), .SE(scan_en), .SI(chain2_0));

 SDFHx1_ASAP7_75t_R flop_6 (.CLK(clk_core), .QN(scan_out[3]), .D(low), .SE(scan_en), .SI(scan_in[3]));

 // A spare group's flop and tie, named as the layout names them, which the check leaves out
 TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_tie));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(spare_0_tie), .QN(), .D(spare_0_tie), .SE(spare_0_tie), .SI(spare_0_tie));

 // Fault: flop_7 is on no chain
 SDFHx1_ASAP7_75t_R flop_7 (.CLK(clk_core), .QN(), .D(low), .SE(scan_en), .SI(low));
endmodule
