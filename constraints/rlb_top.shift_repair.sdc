source [file join [file dirname [file normalize [info script]]] rlb_top.shift.sdc]

# HOLD AIM OF THE TOP'S OWN INPUTS IN SHIFT
# Read by the layout stages in place of the shift constraints, never by sign-off. The port
# budgets count from the register nearest the mean clk_core arrival. In shift the bypassed
# clk_half registers arrive some 40 ps ahead of the clk_core ones, and sign-off's timer
# leaves the registers behind the open clock gates out of that mean, so its reference
# register lies about 23 ps ahead of the one that the router's own mean picks. Hold repair
# therefore aims 30 ps tighter on the ring inputs and the top's own scan chains.
set top_shift_inputs [get_ports {ring_in[*]}]
foreach chain {0 1 2 3 4 5 6} {
  lappend top_shift_inputs [get_ports "scan_in[$chain]"]
}
set_input_delay {*}$core_clock -min -30 $top_shift_inputs
