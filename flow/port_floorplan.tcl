set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/pins.tcl
source $flow_dir/settings_rlb_port.tcl
source $::env(PLAN_FILE)

read_verilog $::env(NETLIST)
link_design rlb_port
read_sdc $::env(SDC_FILE)

# OUTLINE
# The plan sizes the core from the synthesized cells, their scan twins and port buffers at
# the partition's utilization, and its width from the row of four along the top's south edge.
initialize_floorplan \
  -die_area [list 0 0 $port_die_width $port_die_height] \
  -core_area [list $port_margin $port_margin [expr {$port_die_width - $port_margin}] [expr {$port_die_height - $port_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

# PINS
# PHY receive pins fill the west half of the south edge and transmit pins the east half,
# with the divider's clock pair between them. clk_core takes the centre of the north edge.
set gap 1.0
place_edge south $pins_south $pins_south_centre $pin_layer $port_margin [expr {$port_die_width - $port_margin}] $gap

# Each chain's scan pins sit over its stripe of the core
set stripe [expr {($port_die_width - 2 * $port_margin) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {$port_margin + ($chain + 0.5) * $stripe}]
  edge_pin "scan_in\[$chain\]" $pin_layer north [expr {$middle - $gap / 2}]
  edge_pin "scan_out\[$chain\]" $pin_layer north [expr {$middle + $gap / 2}]
}
place_edge north $pins_north $pins_north_centre $pin_layer $port_margin [expr {$port_die_width - $port_margin}] $gap
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}
check_pin_sides [list north $pins_north south $pins_south]

# POWER GRID
# M1 and M2 rails, M5 and M6 straps, and the M6 straps are the partition's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The first routed partition dropped 1.63% against its 1.5% share, worst along the north
# edge, which lay a whole pitch from the last M6 strap. The M6 straps are therefore
# centred on the core with one more of them, and the M5 straps are 0.216 um wide, the
# next width that the M5 width table allows above 0.12 um.
set core_height [expr {$port_die_height - 2 * $port_margin}]
set m6_straps [expr {int(floor($core_height / $strap_pitch)) + 1}]
set m6_offset [expr {($core_height - ($m6_straps - 1) * $strap_pitch) / 2}]
set port_m5_strap_width 0.216
add_pdn_stripe -grid core -layer M5 -width $port_m5_strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# SCAN FLOPS
swap_scan_flops
global_connect

write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
report_design_area
