source [file join [file dirname [file normalize [info script]]] rlb_port.func.sdc]

# MODE
# The flow leaves scan_en free, so that its buffer tree is built and timed and
# the scan enables of flops and clock gates get hold repair. test_mode stays
# low, because with the bypass live both clk_core and the divided clock reach
# the clock select's output and the tree builder stops there.
unset_case_analysis [get_ports scan_en]
