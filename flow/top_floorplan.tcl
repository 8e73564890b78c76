set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/pins.tcl
source $flow_dir/settings_rlb_top.tcl
source $::env(PLAN_FILE)

# PARTITION VIEWS
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)

read_verilog $::env(NETLIST)
link_design rlb_top
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
initialize_floorplan \
  -die_area [list 0 0 $top_die_width $top_die_height] \
  -core_area [list $top_margin $top_margin [expr {$top_die_width - $top_margin}] [expr {$top_die_height - $top_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# A multiple of the site width and of the M5 pitch keeps every pin on its track
set x_step 0.432

# PARTITIONS
# In a row on the south edge, above the strip, u_port0 at the west
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set port_y [expr {$top_margin + $strip_height}]
set index 0
foreach inst $partitions {
  set x [snap [expr {$top_margin + $index * ($port_die_width + $channel)}] $x_step]
  place_inst -name [$inst getName] -location [list $x $port_y] -orientation R0 -status FIXED
  incr index
}

# BANKS
# Bank pair i stands in slice column i, the even group's bank to the west, mirrored so
# that both banks' pins face the channel between them.
# The bank's M4 pins are 0.024 um wide at its edge. On the mirrored bank no M3 or M5 track
# crosses them, and the router reaches them along M4 alone. The unmirrored bank is set off
# the step by as much, so that its pins lie between those tracks too: with a track across
# every pin the router put vias on them and left about 2,400 violations at those edges.
set track_step 0.144
set bank_pin_width 0.024
set bank_width [expr {double([[$db findMaster $bank_master] getWidth]) / $dbu}]
set pin_edge_shift [expr {fmod($bank_width - $bank_pin_width, $track_step) - $track_step}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  if {![regexp {g_group\\?\[(\d+)\\?\].*g_beat\\?\[(\d+)\\?\]} [$inst getName] -> group beat]} {
    error "bank [$inst getName] names no group and beat"
  }
  set bank_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set centre [expr {$top_margin + $ring_column + ($beat + 0.5) * $column_pitch}]
  if {$group == 0} {
    set x [snap [expr {$centre - $bank_channel / 2 - $bank_width}] $x_step]
    set orientation MY
  } else {
    set x [expr {[snap [expr {$centre + $bank_channel / 2}] $x_step] + $pin_edge_shift}]
    set orientation R0
  }
  place_inst -name [$inst getName] -location [list $x $bank_y] -orientation $orientation -status FIXED
  lappend banks $inst
}
if {[llength $banks] != 16} {
  error "expected sixteen banks, found [llength $banks]"
}

# ROWS
# Rows stop at the partitions and at a halo around each bank. Every row ends in taps.
set halo [expr {4 * 0.27}]
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo \
  -halo_width_y $halo

# PINS
# PHY pins stand under the partition pin they feed or leave
set phy_ports [ports_matching {phy*}]
foreach name $phy_ports {
  set net [[$block findBTerm $name] getNet]
  set target {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master || [string match *clock_buffer* [[$iterm getInst] getName]]} {
      set target [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
      break
    }
  }
  if {$target eq {}} {
    error "PHY port $name reaches no partition pin"
  }
  edge_pin $name M5 south $target
}

# Beat i of the fabric data stands above slice column i
set north_layer M5
for {set beat 0} {$beat < 8} {incr beat} {
  set names {}
  foreach bus {fab_tx_data fab_rx_data} {
    for {set bit [expr {64 * $beat}]} {$bit < 64 * ($beat + 1)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set left [expr {$top_margin + $ring_column + $beat * $column_pitch}]
  edge_pins [lsort -dictionary $names] $north_layer north $left [expr {$left + $column_pitch}]
}

# APB at the west end, clocks and resets at the centre, test and fabric control between
set centre [expr {$top_die_width / 2}]
edge_pins [ports_matching {apb_*}] $north_layer north $top_margin [expr {$top_margin + $column_pitch}]
edge_pins [ports_matching $pins_north_centre] $north_layer north [expr {$centre - 2.0}] [expr {$centre + 2.0}]
edge_pins [ports_matching {fab_tx_valid fab_tx_ready fab_rx_valid fab_rx_ready fab_clk fab_rtx_*}] $north_layer north [expr {$centre - $column_pitch}] [expr {$centre + $column_pitch}]
edge_pins [ports_matching {test_mode scan_en}] $north_layer north [expr {$centre - 4.0}] [expr {$centre + 4.0}]

# Scan pins of the top's own chains over their stripes, those of each partition over it
set band_width [expr {$top_die_width - 2 * $top_margin}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {$top_margin + ($chain + 0.5) * $band_width / $scan_chains}]
  edge_pin "scan_in\[$chain\]" $north_layer north [expr {$middle - 0.5}]
  edge_pin "scan_out\[$chain\]" $north_layer north [expr {$middle + 0.5}]
}
set index 0
foreach inst $partitions {
  set left [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {$scan_chains + 4 * $index + $chain}]
    set middle [expr {$left + ($chain + 0.5) * $port_die_width / 4}]
    edge_pin "scan_in\[$bit\]" $north_layer north [expr {$middle - 0.5}]
    edge_pin "scan_out\[$bit\]" $north_layer north [expr {$middle + 0.5}]
  }
  incr index
}

# The ring enters on the west edge and leaves on the east edge, within the band
set band_top [expr {$band_bottom + $band_height}]
edge_pins [ports_matching $pins_west] M4 west $band_bottom $band_top
edge_pins [ports_matching $pins_east] M4 east $band_bottom $band_top

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: [lrange $unplaced 0 9]"
}
check_pin_sides [list north $pins_north south $pins_south west $pins_west east $pins_east]

# POWER GRID
# M1 and M2 rails with M5 and M6 straps in the top's rows, M7 straps over the whole die
# that reach the partitions' M6 pins and are the top's supply pins, and M5 straps over
# every bank's M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The first whole sign-off of the top dropped 1.97% on VDD against its 1.5% share, worst at
# the north-east corner, 6.5 um from the last M5 and M7 straps and 10.5 um from the last
# M6 strap. The straps are therefore centred on the core with one more of each, as in the
# partition, and the M5 straps are 0.216 um wide as there.
# Offset of the first strap pair that centres the pairs over a core span
proc centred_offset {span width} {
  global strap_pitch strap_spacing
  set pair [expr {2 * $width + $strap_spacing}]
  set pairs [expr {int(floor(($span - $pair) / $strap_pitch)) + 1}]
  return [expr {($span - ($pairs - 1) * $strap_pitch - $pair) / 2}]
}
set core_width [expr {$top_die_width - 2 * $top_margin}]
set core_height [expr {$top_die_height - 2 * $top_margin}]
set top_m5_strap_width 0.216
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $top_m5_strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [centred_offset $core_width $top_m5_strap_width]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [centred_offset $core_height $m6_strap_width]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [centred_offset $core_width $m7_strap_width]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

set bank_strap_pitch [expr {$strap_pitch / 4}]
define_pdn_grid -name banks -macro -cells $bank_master -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -spacing $strap_spacing -pitch $bank_strap_pitch -offset [expr {$bank_strap_pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

# SCAN FLOPS
swap_scan_flops
global_connect

write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
report_design_area
