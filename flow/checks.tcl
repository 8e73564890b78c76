# STAGE CHECKS
# Each returns a list of faults, and gate_stage stops the run on any of them.
proc unconstrained_endpoints {} {
  set faults {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] > 1e30} {
      lappend faults "unconstrained endpoint [get_full_name $pin]"
    }
  }
  return $faults
}

proc illegal_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  return $faults
}

proc unconnected_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[llength [$net getSWires]] == 0} {
      lappend faults "supply net [$net getName] has no grid"
    }
    if {[llength [$net getBTerms]] == 0} {
      lappend faults "supply net [$net getName] has no pin"
    }
  }
  return $faults
}

proc gate_stage {report_file} {
  set faults [concat [unconstrained_endpoints] [illegal_macros] [unconnected_supplies]]
  set stream [open $report_file w]
  foreach fault $faults {
    puts $stream $fault
  }
  close $stream
  puts "stage checks: [llength $faults] faults, listed in $report_file"
  if {[llength $faults] > 0} {
    error "stage checks failed: [lrange $faults 0 4]"
  }
}

# NET NAMES
# A repair buffer on a port leaves the old net, named like the port, on the inner side.
# That net is renamed, so that netlist, DEF and constraints name the same net.
proc rename_shadowed_nets {} {
  set block [ord::get_db_block]
  foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net ne "NULL" && $net ne [$term getNet]} {
      $net rename "[$term getName]_inner"
    }
  }
}
