set_cmd_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] grade.sdc]

# CLK_CORE
# In shift every clock select passes clk_core, so clk_half is clk_core itself
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# FAB_CLK
create_generated_clock -name fab_clk -source [get_ports clk_core] -divide_by 1 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# CLK_PHY0 TO CLK_PHY3 AND PHY0_CLK TO PHY3_CLK
# Each partition passes clk_core through its clock select to clk_phy_out and
# gets it back through a buffer here. The clock is defined on that buffer's
# output, so its latency runs through the partition's clk_phy_out arc.
foreach port {0 1 2 3} {
  set buffer_pin [get_pins u_phy${port}_clock_buffer.u_buf/Y]
  create_generated_clock -name clk_phy$port -source [get_ports clk_core] -divide_by 1 $buffer_pin
  create_generated_clock -name phy${port}_clk -source $buffer_pin -master_clock clk_phy$port -divide_by 1 [get_ports phy${port}_clk]
  set_clock_uncertainty -setup 300 [get_clocks "clk_phy$port phy${port}_clk"]
  set_clock_uncertainty -hold 8 [get_clocks "clk_phy$port phy${port}_clk"]
}

# PCLK
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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
# The banks have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PHY PORTS ON PHY0_CLK TO PHY3_CLK
foreach port {0 1 2 3} {
  set phy_inputs [get_ports "phy${port}_rx_data[*] phy${port}_rx_valid phy${port}_rx_sof"]
  set phy_outputs [get_ports "phy${port}_tx_data[*] phy${port}_tx_valid phy${port}_tx_sof"]
  set_input_delay -clock phy${port}_clk -max 5000 $phy_inputs
  set_input_delay -clock phy${port}_clk -min 0 $phy_inputs
  set_output_delay -clock phy${port}_clk -max 5000 $phy_outputs
  set_output_delay -clock phy${port}_clk -min 0 $phy_outputs
}

# FABRIC PORTS ON FAB_CLK
set fabric_inputs [get_ports {fab_tx_valid fab_tx_data[*] fab_rx_ready fab_rtx_ready}]
set fabric_outputs [get_ports {fab_tx_ready fab_rx_valid fab_rx_data[*] fab_rtx_valid fab_rtx_peer[*] fab_rtx_seq[*] fab_rtx_session[*]}]
set_input_delay -clock fab_clk -max 5000 $fabric_inputs
set_input_delay -clock fab_clk -min 0 $fabric_inputs
set_output_delay -clock fab_clk -max 5000 $fabric_outputs
set_output_delay -clock fab_clk -min 0 $fabric_outputs

# RING AND TEST PORTS ON CLK_CORE
set core_clock [at_mean_arrival clk_core]
# Chain 7 holds the pclk flops, so its scan ports belong to pclk
set core_chains {}
foreach chain {0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23} {
  lappend core_chains $chain
}
set core_inputs [get_ports {ring_in[*] test_mode scan_en}]
set core_outputs [get_ports {ring_out[*]}]
foreach chain $core_chains {
  lappend core_inputs [get_ports "scan_in[$chain]"]
  lappend core_outputs [get_ports "scan_out[$chain]"]
}
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB PORTS ON PCLK
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# PCLK CROSSINGS
# pclk stays asynchronous to the core family in shift, and the functional
# crossings keep the bound of the functional mode
set_max_delay $::grade_crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $::grade_crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Asynchronous crossings, hold has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Asynchronous crossings, hold has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# rst_n and presetn enter only through synchronizers and may change at any
# time, so they are bounded to one clk_core period and have no hold check.
# The input delays give each synchronizer's first stage its launch clock,
# without which the timer counts it unconstrained under the bound.
set_input_delay -clock clk_core 0 [get_ports {rst_n presetn}]
set_input_delay -clock pclk 0 -add_delay [get_ports presetn]
set_max_delay $::grade_crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous reset inputs, hold has no meaning
set_false_path -hold -from [get_ports {rst_n presetn}]
