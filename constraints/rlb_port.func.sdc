set_cmd_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] grade.sdc]

# CLK_CORE
create_clock -name clk_core -period $::grade_core_period [get_ports clk_core]
set_clock_uncertainty -setup $::grade_core_setup [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_PHY_OUT
# Defined on the clock select after the divider register, because the tree
# builder crashes on a generated clock at the register's own output
create_generated_clock -name clk_phy_out -source [get_ports clk_core] -divide_by 4 [get_pins u_port_clocks.u_clock_mux.u_ao/Y]
set_clock_uncertainty -setup $::grade_phy_setup [get_clocks clk_phy_out]
set_clock_uncertainty -hold 8 [get_clocks clk_phy_out]

# CLK_PHY
# clk_phy_out comes back on clk_phy through the top's buffer, so clk_phy has
# the edges of clk_phy_out. The loop lies outside this level, so clk_phy is a
# clock of its own port, and its source latency is the budget for the path from
# the clk_core pin through the divider, out and back, at each corner.
create_clock -name clk_phy -period $::grade_phy_period -waveform [list 0 $::grade_half_period] [get_ports clk_phy]
set clk_phy_loop_ps 160
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "typical"} {
  set clk_phy_loop_ps 115
}
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set clk_phy_loop_ps 90
}
set_clock_latency -source $clk_phy_loop_ps [get_clocks clk_phy]
set_clock_uncertainty -setup $::grade_phy_setup [get_clocks clk_phy]
set_clock_uncertainty -hold 8 [get_clocks clk_phy]

# MODE
# Functional mode: scan shift off and the divided clock selected
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable low on every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PHY PORTS ON CLK_PHY
# The PHY's budget counts from its forwarded clock at the pin. The top's loop buffer drives
# that pin and this partition's clk_phy from one net, so the budget counts from the clk_phy
# port here, not from the registers. The top adds its port buffer and wire, so 1.5 ns
# becomes 1530 ps in and 1630 ps out.
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid phy_rx_sof}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid phy_tx_sof}]
set_input_delay -clock clk_phy -max 1530 $phy_inputs
set_input_delay -clock clk_phy -min 0 $phy_inputs
set_output_delay -clock clk_phy -max 1630 $phy_outputs
set_output_delay -clock clk_phy -min 0 $phy_outputs

# TOP-FACING PORTS ON CLK_CORE
# Hold budgets from the top's measured arrivals at FF. The top's registers at these ports
# lead this partition's mean by at most 30 ps, and its clock-to-output through the port
# buffer takes at least 25 ps, so inputs come no earlier than 15 ps before the mean. The
# top's input registers capture at most 10 ps after the mean and need 20 ps of hold there.
set core_inputs [get_ports {rx_ready tx_valid tx_data[*] tx_last tx_seq[*] tx_restart cfg_node[*] cfg_session[*] rst_n div_rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {rx_valid rx_data[*] rx_last rx_crc_bad tx_level[*] stat_* scan_out[*]}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 620 $core_inputs
set_input_delay {*}$core_clock -min -15 $core_inputs
set_output_delay {*}$core_clock -max 620 $core_outputs
set_output_delay {*}$core_clock -min -20 $core_outputs

# CLK_PHY_OUT PORT
# The divided clock leaves here as data of clk_core. Its edge must reach the
# pin 135 ps after the clk_core edge at the clk_core pin at most, the loop
# budget of clk_phy less the top's buffer, so the bound counts from that pin.
set_output_delay -clock clk_core -max $::grade_clk_phy_out_max [get_ports clk_phy_out]
set_output_delay -clock clk_core -min 0 [get_ports clk_phy_out]
