set_cmd_units -time ps -capacitance fF

source [file join [file dirname [file normalize [info script]]] grade.sdc]

# CLK_CORE
# The setup uncertainty names a value that the grade file does not set
create_clock -name clk_core -period $::grade_core_period [get_ports clk_core]
set_clock_uncertainty -setup $::grade_core_jitter [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
