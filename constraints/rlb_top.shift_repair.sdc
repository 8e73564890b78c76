source [file join [file dirname [file normalize [info script]]] rlb_top.shift.sdc]

# HOLD AIM OF THE TOP'S OWN INPUTS IN SHIFT
# Read by the layout stages in place of the shift constraints, never by sign-off. The port
# budgets count from the register nearest the mean clk_core arrival, and sign-off's timer
# leaves the registers behind the open clock gates out of that mean in shift, where the
# router's own mean takes them. The tree stage balances the bypassed clk_half registers to
# the clk_core ones in shift, and the two references then lie a few ps apart, so hold
# repair aims 10 ps tighter on the ring inputs and the top's own scan chains. Without the
# balance they lay 23 ps apart and the aim was 30 ps, which left the ring inputs 2.1 ps
# short of setup in func at SS in the flat timing.
set top_shift_inputs [get_ports {ring_in[*]}]
foreach chain {0 1 2 3 4 5 6} {
  lappend top_shift_inputs [get_ports "scan_in[$chain]"]
}
set_input_delay {*}$core_clock -min -10 $top_shift_inputs
