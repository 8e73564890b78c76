set_cmd_units -time ps -capacitance fF

# CLK_CORE
create_clock -name clk_core -period 941 [get_ports clk_core]

# TOP-FACING PORTS ON CLK_CORE
# The maximum comes from a procedure that the budget table cannot follow
set core_inputs [get_ports {rx_ready tx_valid tx_data[*]}]
set_input_delay -clock clk_core -max [top_budget rx_ready] $core_inputs
set_input_delay -clock clk_core -min -15 $core_inputs
