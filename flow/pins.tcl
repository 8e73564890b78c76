# PORT LISTS
# Ports in the order of the patterns, bits in index order
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$term getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# PIN SHAPES
# A pin sits on the nearest free track of its layer, at the die edge.
proc edge_pin {name layer_name edge position} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth [expr {4 * $width}]
  set target [expr {round($position * $dbu)}]

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set best {}
  foreach track $tracks {
    if {[info exists ::used_tracks($layer_name,$edge,$track)]} {
      continue
    }
    if {$best eq {} || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  set ::used_tracks($layer_name,$edge,$best) 1
  set along [expr {double($best) / $dbu}]

  switch $edge {
    north {
      set location [list $along [expr {double([$die yMax]) / $dbu - $depth / 2}]]
      set size [list $width $depth]
    }
    south {
      set location [list $along [expr {double([$die yMin]) / $dbu + $depth / 2}]]
      set size [list $width $depth]
    }
    west {
      set location [list [expr {double([$die xMin]) / $dbu + $depth / 2}] $along]
      set size [list $depth $width]
    }
    east {
      set location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] $along]
      set size [list $depth $width]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  return $along
}

# Pins spread evenly between two points of an edge
proc edge_pins {names layer_name edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    edge_pin $name $layer_name $edge [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

# An edge's pins in the order of its patterns, those ahead of the centre pins in the west
# half and the rest in the east half. Scan pins are placed apart.
proc place_edge {edge patterns centre_names layer_name from to gap} {
  set centre [expr {($from + $to) / 2}]
  set west {}
  set east {}
  set past_centre 0
  foreach pattern $patterns {
    if {[lsearch -exact $centre_names $pattern] >= 0} {
      set past_centre 1
      continue
    }
    if {[string match scan_in* $pattern] || [string match scan_out* $pattern]} {
      continue
    }
    if {$past_centre} {
      lappend east $pattern
    } else {
      lappend west $pattern
    }
  }
  edge_pins [ports_matching $centre_names] $layer_name $edge [expr {$centre - $gap / 2}] [expr {$centre + $gap / 2}]
  edge_pins [ports_matching $west] $layer_name $edge $from [expr {$centre - $gap}]
  edge_pins [ports_matching $east] $layer_name $edge [expr {$centre + $gap}] $to
}

# Every port must stand on the edge whose list names it, and on one edge only
proc check_pin_sides {sides} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set listed {}
    foreach {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend listed $edge
          break
        }
      }
    }
    set box [$term getBBox]
    set distance [dict create \
      west [expr {[$box xMin] - [$die xMin]}] \
      east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] \
      north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {[llength $listed] != 1 || [lindex $listed 0] ne $edge} {
      lappend faults "$name on the $edge edge, listed on {$listed}"
    }
  }
  if {[llength $faults] > 0} {
    error "pins off their listed edge: [lrange $faults 0 9]"
  }
}
