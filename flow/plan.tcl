source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rlb_top

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
source [file join [file dirname [info script]] settings_rlb_port.tcl]
set port_utilization $utilization
source [file join [file dirname [info script]] settings_rlb_top.tcl]
set top_utilization $utilization
set track_share 0.70

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Cell area with each plain flop counted as its scan twin
proc scan_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne {}} {
      set master [$::db findMaster [lindex $twin 0]]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc module_insts {module} {
  set insts [$module getInsts]
  foreach child [$module getChildren] {
    set insts [concat $insts [module_insts [$child getMaster]]]
  }
  return $insts
}

# SITE AND BUFFERS
set site_master [$db findMaster BUFx2_ASAP7_75t_R]
set site [$site_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set port_buffer_area [master_area $site_master]

# PARTITIONS
set partitions {}
foreach child [[$block getTopModule] getChildren] {
  if {[string match rlb_port* [[$child getMaster] getName]]} {
    lappend partitions $child
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  error "expected four rlb_port instances, found [llength $partitions]"
}
set port_insts [module_insts [[lindex $partitions 0] getMaster]]
set port_pins [lmap term [[lindex $partitions 0] getModITerms] {$term getName}]
set port_signal_pins [llength [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $port_pins clk*] *scan*]]
set port_cell_area [expr {[scan_area $port_insts] + $port_signal_pins * $port_buffer_area}]
set port_core_area [expr {$port_cell_area / $port_utilization}]

# Pins of the north edge that run along the band
set band_groups {rx_* tx_* cfg_* stat_* rst_n div_rst_n}
set band_wires_per_port 0
foreach pattern $band_groups {
  set count [llength [lsearch -all -glob $port_pins $pattern]]
  set group_count($pattern) $count
  incr band_wires_per_port $count
}
set phy_pins [llength [lsearch -all -glob $port_pins phy_*]]

# TOP CELLS AND BANKS
foreach child $partitions {
  foreach inst [module_insts [$child getMaster]] {
    set in_partition([$inst getName]) 1
  }
}
set top_insts {}
set banks {}
foreach inst [$block getInsts] {
  if {[info exists in_partition([$inst getName])]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  } else {
    lappend top_insts $inst
  }
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_area [expr {[llength $banks] * $bank_width * $bank_height}]
set top_ports [llength [lsearch -all -not -glob [lmap term [$block getBTerms] {$term getName}] clk*]]
set top_cell_area [expr {[scan_area $top_insts] + $top_ports * $port_buffer_area}]
set top_area [expr {$top_cell_area + $bank_area}]

set ring_bits [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] ring_in*]]

# GRID
# Straps at 10.8 um keep the rail drop between straps near 1 mV at the partition's
# power density, and cost the band 7% of its M6 tracks.
set strap_pitch 10.8
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
set strap_spacing 0.096

# TRACKS ACROSS THE BAND
# M2 loses the track under each row's rail. The banks block M1 to M4 over their height.
set m2_pitch [microns [[$tech findLayer M2] getPitchY]]
set m4_pitch [microns [[$tech findLayer M4] getPitchY]]
set m6_pitch [microns [[$tech findLayer M6] getPitchY]]
set m2_per_um [expr {(floor($row_height / $m2_pitch) - 1) / $row_height}]
set m4_per_um [expr {1.0 / $m4_pitch}]
set m6_strap_tracks [expr {ceil((2 * $m6_strap_width + $strap_spacing) / $m6_pitch) + 1}]
set m6_per_um [expr {(1.0 / $m6_pitch) * (1.0 - $m6_strap_tracks * $m6_pitch / $strap_pitch)}]

set blocked_layers {}
foreach box [$bank_master getObstructions] {
  lappend blocked_layers [[$box getTechLayer] getName]
}
set low_per_um 0.0
foreach layer {M2 M4} per_um [list $m2_per_um $m4_per_um] {
  if {[lsearch $blocked_layers $layer] < 0} {
    error "$layer is expected under the bank's obstruction"
  }
  set low_per_um [expr {$low_per_um + $per_um}]
}
if {[lsearch $blocked_layers M6] >= 0} {
  error "the bank blocks M6, which the band's count relies on"
}

# Every port's receive and transmit beats cross each cut inside the band, beside the ring
set cut_wires [expr {$ring_bits + [llength $partitions] * $band_wires_per_port}]
set band_min [expr {($cut_wires / $track_share + $low_per_um * $bank_height) / ($low_per_um + $m6_per_um)}]
set band_min [snap_up $band_min [expr {2 * $row_height}]]

# TAPS
# A tap every 25 um in each row, staggered, keeps every cell within 30 um of one.
set tap_distance 25.0
set tap_share [expr {[master_area [$db findMaster TAPCELL_ASAP7_75t_R]] / ($tap_distance * $row_height)}]

# OUTLINE
# The die is twice as wide as tall. Its area holds the partitions at their utilization and
# the top at its own, and grows where the band needs more height than that leaves.
set port_margin [expr {2 * $row_height}]
set top_margin [expr {2 * $row_height}]
set channel_min 2.16
set pin_pitch [expr {2 * [microns [[$tech findLayer M5] getPitchX]]}]
set port_width_min [expr {$phy_pins * $pin_pitch + 2 * $port_margin}]

# The strip holds at least an M6 strap pair of the grid
set strip_rows 8

# The partition is hardened ahead of the top, so its outline comes first, from a die that
# holds the top at its utilization on synthesized cells. The partition is placed within a
# point of its target on that outline.
set top_demand [expr {$top_area * (1.0 + $tap_share) / $top_utilization}]
set die_area [expr {4 * ($port_core_area * (1.0 + $tap_share)) + $top_demand}]
for {set step 0} {$step < 200} {incr step} {
  set first_die_height [snap_up [expr {sqrt($die_area / 2.0)}] [expr {2 * $row_height}]]
  set first_die_width [snap_up [expr {2.0 * $first_die_height}] [expr {8 * $site_width}]]
  set port_die_width [snap_down [expr {($first_die_width - 2 * $top_margin - 3 * $channel_min) / 4.0}] [expr {4 * $site_width}]]
  set port_core_width [expr {$port_die_width - 2 * $port_margin}]
  set port_core_height [snap_up [expr {$port_core_area * (1.0 + $tap_share) / $port_core_width}] [expr {2 * $row_height}]]
  set port_die_height [expr {$port_core_height + 2 * $port_margin}]
  set first_own_area [expr {$first_die_width * $first_die_height - 4 * $port_die_width * $port_die_height}]
  if {$top_area * (1.0 + $tap_share) <= $top_utilization * $first_own_area} {
    break
  }
  set die_area [expr {$die_area * 1.01}]
}

# The partition's outline is frozen since release 1.0, so a later synthesis keeps it as long
# as it holds the partition's cells at its utilization.
lassign $port_frozen_die port_die_width port_die_height
set port_core_width [expr {$port_die_width - 2 * $port_margin}]
set port_core_height [expr {$port_die_height - 2 * $port_margin}]
if {$port_core_area * (1.0 + $tap_share) > $port_core_width * $port_core_height} {
  error "the frozen partition outline of $port_frozen_die um no longer holds its cells at [expr {100 * $port_utilization}]%"
}

# The top's own cells grow through placement's repair, so the die holds the top at its
# utilization on placed cells, the partitions as they are, and the band's track count.
set top_placed_area [expr {($top_cell_area * $placement_growth + $bank_area) * (1.0 + $tap_share)}]
set die_area [expr {4 * $port_die_width * $port_die_height + $top_placed_area / $top_utilization}]
for {set step 0} {$step < 200} {incr step} {
  set top_die_height [snap_up [expr {sqrt($die_area / 2.0)}] [expr {2 * $row_height}]]
  set top_die_width [snap_up [expr {2.0 * $top_die_height}] [expr {8 * $site_width}]]
  set channel [expr {($top_die_width - 2 * $top_margin - 4 * $port_die_width) / 3.0}]

  # Strip of PHY port buffers and clock loop buffers under the partitions
  set strip_cells [expr {(4 * $phy_pins + 8) * $port_buffer_area}]
  set strip_height [snap_up [expr {$strip_cells / ($top_utilization * 4 * $port_die_width)}] [expr {2 * $row_height}]]
  set strip_height [expr {max($strip_height, $strip_rows * $row_height)}]

  set band_height [expr {$top_die_height - 2 * $top_margin - $strip_height - $port_die_height}]
  set top_own_area [expr {$top_die_width * $top_die_height - 4 * $port_die_width * $port_die_height}]
  if {$band_height >= $band_min && $top_placed_area <= $top_utilization * $top_own_area} {
    break
  }
  set die_area [expr {$die_area * 1.005}]
}
if {$band_height < $band_min || $step == 200} {
  error "no outline gives the band its $band_min um at the top's utilization"
}

# The top's outline is frozen too, and may not be smaller than the one just found.
lassign $top_frozen_die frozen_width frozen_height
if {$frozen_width < $top_die_width || $frozen_height < $top_die_height} {
  error "the frozen top outline of $top_frozen_die um is smaller than the [format %.3f $top_die_width] x [format %.3f $top_die_height] um that the design needs"
}
set top_die_width $frozen_width
set top_die_height $frozen_height
set channel [expr {($top_die_width - 2 * $top_margin - 4 * $port_die_width) / 3.0}]
set band_height [expr {$top_die_height - 2 * $top_margin - $strip_height - $port_die_height}]
set top_own_area [expr {$top_die_width * $top_die_height - 4 * $port_die_width * $port_die_height}]
if {$channel > $channel_limit} {
  error "channel of $channel um is over the limit"
}
if {$port_die_width < $port_width_min} {
  error "partition edge of $port_die_width um is too short for $phy_pins PHY pins"
}

set top_planned_utilization [expr {$top_placed_area / $top_own_area}]
set port_planned_utilization [expr {$port_cell_area / ($port_core_width * $port_core_height)}]

# BAND COLUMNS
# Ring stages hold their flops at the top's utilization over the band's height. Each bank
# pair faces a channel with one vertical M3 or M5 track for each signal pin of both banks.
set ring_flop_area [master_area [$db findMaster SDFHx1_ASAP7_75t_R]]
set ring_column [snap_up [expr {$ring_bits * $ring_flop_area / ($top_utilization * $band_height)}] [expr {8 * $site_width}]]
set bank_signal_pins 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr bank_signal_pins
  }
}
set vertical_per_um [expr {1.0 / [microns [[$tech findLayer M3] getPitchX]] + 1.0 / [microns [[$tech findLayer M5] getPitchX]]}]
set bank_channel [snap_up [expr {2 * $bank_signal_pins / ($track_share * $vertical_per_um)}] [expr {8 * $site_width}]]
set column_pitch [expr {($top_die_width - 2 * $top_margin - 2 * $ring_column) / 8.0}]
if {$column_pitch < 2 * $bank_width + $bank_channel} {
  error "column of $column_pitch um is narrower than a bank pair"
}
set band_bottom [expr {$top_margin + $strip_height + $port_die_height}]
# A multiple of the row height and of the M4 pitch keeps the banks' pins on tracks
set bank_y [snap_down [expr {$band_bottom + ($band_height - $bank_height) / 2.0}] [expr {8 * $row_height}]]

# REPORT
set stream [open $results_dir/plan.rpt w]
puts $stream "figure\tvalue"
puts $stream "partition cells incl. scan twins and port buffers (um2)\t[format %.1f $port_cell_area]"
puts $stream "partition die (um)\t[format %.3f $port_die_width] x [format %.3f $port_die_height]"
puts $stream "partition utilization\t[format %.3f $port_planned_utilization]"
puts $stream "top cells incl. scan twins and port buffers (um2)\t[format %.1f $top_cell_area]"
puts $stream "banks\t[llength $banks] of [format %.2f $bank_width] x [format %.2f $bank_height] um"
puts $stream "top die (um)\t[format %.3f $top_die_width] x [format %.3f $top_die_height]"
puts $stream "top placed cells and banks, estimate (um2)\t[format %.1f $top_placed_area]"
puts $stream "top placed utilization, estimate (die less partitions)\t[format %.3f $top_planned_utilization]"
puts $stream "die area (um2)\t[format %.1f [expr {$top_die_width * $top_die_height}]]"
puts $stream "channel (um)\t[format %.3f $channel]"
puts $stream "strip height (um)\t[format %.3f $strip_height]"
puts $stream "band height (um)\t[format %.3f $band_height]"
puts $stream "band height from tracks (um)\t[format %.3f $band_min]"
puts $stream "ring bits\t$ring_bits"
foreach pattern $band_groups {
  puts $stream "partition pins $pattern\t$group_count($pattern)"
}
puts $stream "wires across the busiest cut\t$cut_wires"
puts $stream "M2 M4 M6 tracks per um\t[format %.2f $m2_per_um] [format %.2f $m4_per_um] [format %.2f $m6_per_um]"
puts $stream "band tracks at the cut (70%)\t[format %.0f [expr {$track_share * ($low_per_um * ($band_height - $bank_height) + $m6_per_um * $band_height)}]]"
puts $stream "ring column (um)\t[format %.3f $ring_column]"
puts $stream "column pitch (um)\t[format %.3f $column_pitch]"
puts $stream "bank channel (um)\t[format %.3f $bank_channel]"
close $stream
puts [exec cat $results_dir/plan.rpt]

# PLAN FOR THE STAGES
set stream [open $results_dir/plan.tcl w]
foreach name {port_die_width port_die_height port_margin top_margin top_die_width top_die_height
              strip_height band_bottom band_height band_min channel ring_column column_pitch
              bank_channel bank_y strap_pitch m5_strap_width m6_strap_width m7_strap_width
              strap_spacing tap_distance cut_wires port_utilization top_utilization} {
  puts $stream [list set $name [set $name]]
}
close $stream
