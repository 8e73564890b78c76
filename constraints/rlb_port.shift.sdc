set_cmd_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# CLK_CORE
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_PHY
# In shift the clock select passes clk_core, which leaves on clk_phy_out and
# comes back on clk_phy through the top's buffer. The loop lies outside this
# level, so clk_phy is a clock of its own port with the loop's budget as its
# source latency, at each corner.
create_clock -name clk_phy -period 10000 -waveform {0 5000} [get_ports clk_phy]
set clk_phy_loop_ps 110
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "typical"} {
  set clk_phy_loop_ps 80
}
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set clk_phy_loop_ps 60
}
set_clock_latency -source $clk_phy_loop_ps [get_clocks clk_phy]
set_clock_uncertainty -setup 300 [get_clocks clk_phy]
set_clock_uncertainty -hold 8 [get_clocks clk_phy]

# MODE
# Scan shift: dividers bypassed onto clk_core
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PHY PORTS ON CLK_PHY
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid phy_rx_sof}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid phy_tx_sof}]
set phy_clock [at_mean_arrival clk_phy]
set_input_delay {*}$phy_clock -max 5000 $phy_inputs
set_input_delay {*}$phy_clock -min 0 $phy_inputs
set_output_delay {*}$phy_clock -max 5000 $phy_outputs
set_output_delay {*}$phy_clock -min 0 $phy_outputs

# OTHER PORTS ON CLK_CORE
set core_inputs [get_ports {rx_ready tx_valid tx_data[*] tx_last tx_seq[*] tx_restart cfg_node[*] cfg_session[*] rst_n div_rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {rx_valid rx_data[*] rx_last rx_crc_bad tx_level[*] stat_* scan_out[*]}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CLK_PHY_OUT PORT
# In shift the select passes clk_core, so the falling edge at half the period
# launches the port's falling edge. It must reach the pin within the shift loop
# budget less the top's buffer, counted from the clk_core pin as in func.
set_output_delay -clock clk_core -max 4615 [get_ports clk_phy_out]
set_output_delay -clock clk_core -min 0 [get_ports clk_phy_out]
