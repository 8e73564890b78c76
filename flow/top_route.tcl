set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_top.tcl
source $::env(PLAN_FILE)

read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST GLOBAL ROUTE
# Placement is not legalized yet, so this route judges the band and not the cells' access.
file delete -force $results_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $results_dir/congestion.rpt
write_guides $results_dir/route.guide

# The stage's end check times the design, which needs wires on every net
estimate_parasitics -global_routing

# WIRES ACROSS THE BAND
# A net crosses a vertical cut where one of its guides on a horizontal layer spans the
# cut inside the band.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set band_low [expr {round($band_bottom * $dbu)}]
set band_high [expr {round(($band_bottom + $band_height) * $dbu)}]
lassign [split $signal_layers -] bottom_layer top_layer
set horizontal {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  }
}

# Cuts through every bank and through every column's channel
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend cuts [[$inst getBBox] xCenter]
  }
}
for {set column 0} {$column < 8} {incr column} {
  lappend cuts [expr {round(($top_margin + $ring_column + ($column + 0.5) * $column_pitch) * $dbu)}]
}
set cuts [lsort -integer $cuts]
foreach cut $cuts {
  foreach layer $horizontal {
    set crossing($cut,$layer) 0
  }
}

set stream [open $results_dir/route.guide]
set net {}
while {[gets $stream line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ni {( )}} {
    set net [lindex $words 0]
    array unset seen
    continue
  }
  if {[llength $words] != 5} {
    continue
  }
  lassign $words x1 y1 x2 y2 layer
  if {[lsearch -exact $horizontal $layer] < 0 || $y2 <= $band_low || $y1 >= $band_high} {
    continue
  }
  foreach cut $cuts {
    if {$x1 < $cut && $cut < $x2 && ![info exists seen($cut,$layer)]} {
      set seen($cut,$layer) 1
      incr crossing($cut,$layer)
    }
  }
}
close $stream

# Tracks of each layer across the band, less those under bank obstructions and straps
proc free_tracks {layer_name cut} {
  global block tech band_low band_high
  set layer [$tech findLayer $layer_name]
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $cut && $cut < [$box xMax]} {
      foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq $layer_name} {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer && [$wire xMin] < $cut && $cut < [$wire xMax] && ![$wire isVia]} {
          lappend blocked [list [expr {[$wire yMin] - [$layer getSpacing]}] [expr {[$wire yMax] + [$layer getSpacing]}]]
        }
      }
    }
  }
  set count 0
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$track < $band_low || $track > $band_high} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

set stream [open $results_dir/band_tracks.rpt w]
puts $stream "cut x (um)\tlayer\twires\tfree tracks\tshare"
set busiest_share 0.0
foreach cut $cuts {
  set total 0
  set capacity 0
  foreach layer $horizontal {
    set tracks [free_tracks $layer $cut]
    set wires $crossing($cut,$layer)
    incr total $wires
    incr capacity $tracks
    if {$tracks > 0 || $wires > 0} {
      set share [expr {$tracks > 0 ? double($wires) / $tracks : 1.0}]
      puts $stream "[format %.2f [expr {double($cut) / $dbu}]]\t$layer\t$wires\t$tracks\t[format %.2f $share]"
    }
  }
  puts $stream "[format %.2f [expr {double($cut) / $dbu}]]\tall\t$total\t$capacity\t[format %.2f [expr {double($total) / $capacity}]]"
  if {double($total) / $capacity > $busiest_share} {
    set busiest_share [expr {double($total) / $capacity}]
    set busiest $total
    set busiest_cut $cut
    set busiest_capacity $capacity
  }
}
close $stream

# OVERFLOW IN THE BAND
# The router writes the congestion report only where edges stay short of tracks, so a
# fresh route without the report has no overflow.
set overflow_band 0
set overflow_all 0
if {[file exists $results_dir/congestion.rpt]} {
  set stream [open $results_dir/congestion.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      incr overflow_all
      if {$y2 * $dbu > $band_low && $y1 * $dbu < $band_high} {
        incr overflow_band
      }
    }
  }
  close $stream
  if {$overflow_all == 0} {
    error "congestion report without a single region"
  }
}

set stream [open $results_dir/route_summary.rpt w]
puts $stream "figure\tvalue"
puts $stream "busiest cut x (um)\t[format %.2f [expr {double($busiest_cut) / $dbu}]]"
puts $stream "wires across it\t$busiest"
puts $stream "free horizontal tracks across it\t$busiest_capacity"
puts $stream "share of the tracks\t[format %.2f $busiest_share]"
puts $stream "planned wires across a cut\t$cut_wires"
puts $stream "overflowing cells of the route grid, band\t$overflow_band"
puts $stream "overflowing cells of the route grid, die\t$overflow_all"
close $stream
puts [exec cat $results_dir/route_summary.rpt]
write_db $results_dir/routed_global.odb
