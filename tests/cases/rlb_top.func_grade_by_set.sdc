set_cmd_units -time ps -capacitance fF

source [file join [file dirname [file normalize [info script]]] grade.sdc]

# CLK_CORE
create_clock -name clk_core -period $::grade_core_period [get_ports clk_core]
set_clock_uncertainty -setup $::grade_core_setup [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# PCLK CROSSINGS
# The bound reads the grade's value by a command, not as a variable
create_clock -name pclk -period 10000 [get_ports pclk]
set_max_delay [set ::grade_crossing_bound] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
