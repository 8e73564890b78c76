# STAGE CHECKS
# Each returns a list of faults, and gate_stage stops the run on any of them.
proc unconstrained_endpoints {} {
  set faults {}
  set dead_ends {}
  if {[info exists ::dead_end_pins]} {
    set dead_ends $::dead_end_pins
  }
  foreach pin [sta::endpoints] {
    # A spare flop has its clock tied and its output open
    if {[string match spare_* [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin slack_max] > 1e30 && [get_full_name $pin] ni $dead_ends} {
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

proc crossing_gap_faults {gap limit} {
  if {$gap > $limit} {
    return [list "crossing registers of clk_core and clk_phy lie up to [format %.1f $gap] ps apart, over $limit ps"]
  }
  return {}
}

proc gate_stage {report_file {extra_faults {}}} {
  set faults [concat [unconstrained_endpoints] [illegal_macros] [unconnected_supplies] $extra_faults]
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

# CLOCK ARRIVALS
# A register's arrival is midway between the early and late arrival of its rising edge in
# one scene, as sign-off counts it. Registers that drive a clock, such as a divider's output
# flop, are no sinks of a tree: skip names them.
proc register_arrivals {clock_name scene skip} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set inst [get_full_name [$pin instance]]
    if {$inst in $skip} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set arrivals $inst [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# Registers of one clock that send data to or take data from registers of another. Scan
# inputs are left out, since chains cross domains only in shift, where one clock runs.
proc crossing_registers {clock_name other_name} {
  set own {}
  foreach inst [all_registers -clock $clock_name -edge_triggered] {
    dict set own [get_full_name $inst] 1
  }
  set found {}
  foreach pin [get_fanout -from [all_registers -clock $other_name -edge_triggered -output_pins] -endpoints_only] {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst pin_name
    if {[dict exists $own $inst] && $pin_name ni {SI SE}} {
      dict set found $inst 1
    }
  }
  set other_data {}
  foreach pin [all_registers -clock $other_name -edge_triggered -data_pins] {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst pin_name
    if {$pin_name ni {SI SE}} {
      lappend other_data $pin
    }
  }
  foreach pin [get_fanin -to $other_data -startpoints_only] {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst pin_name
    if {[dict exists $own $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# Least, mean and largest arrival over the named registers
proc arrival_range {arrivals insts} {
  set values {}
  foreach inst $insts {
    if {[dict exists $arrivals $inst]} {
      lappend values [dict get $arrivals $inst]
    }
  }
  if {[llength $values] == 0} {
    error "no arrival at any of [llength $insts] registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# STAGE REPORTS
# Setup and hold per scene, in ps, as a tab-separated table
proc report_timing_figures {file_name} {
  set stream [open $file_name w]
  puts $stream "scene\tworst setup slack\tsetup TNS\tworst hold slack\thold TNS"
  foreach scene [scene_names] {
    set line [list $scene]
    foreach side {-max -min} {
      lappend line [format %.1f [worst_slack $side -scene $scene]]
      lappend line [format %.1f [total_negative_slack $side -scene $scene]]
    }
    puts $stream [join $line "\t"]
  }
  close $stream
  puts [exec cat $file_name]
}

# Register arrivals per clock and scene, and the gap between the crossing registers of
# clk_core and clk_phy: no pair of them lies further apart than the larger difference of
# opposite ends of the two ranges. Returns the largest gap over the scenes.
proc report_clock_figures {file_name skip} {
  set largest_gap 0.0
  set core_crossing [crossing_registers clk_core clk_phy]
  set phy_crossing [crossing_registers clk_phy clk_core]
  set stream [open $file_name w]
  puts $stream "scene\tregisters\tleast arrival\tmean arrival\tlargest arrival\tskew"
  foreach scene [scene_names] {
    set core [register_arrivals clk_core $scene $skip]
    set phy [register_arrivals clk_phy $scene $skip]
    foreach {label arrivals insts} [list clk_core $core [dict keys $core] clk_phy $phy [dict keys $phy] \
        "clk_core crossing" $core $core_crossing "clk_phy crossing" $phy $phy_crossing] {
      lassign [arrival_range $arrivals $insts] least mean largest
      puts $stream [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $scene $label $least $mean $largest [expr {$largest - $least}]]
    }
    lassign [arrival_range $core $core_crossing] core_least core_mean core_largest
    lassign [arrival_range $phy $phy_crossing] phy_least phy_mean phy_largest
    set bound [expr {max($phy_largest - $core_least, $core_largest - $phy_least)}]
    set largest_gap [expr {max($largest_gap, $bound)}]
    puts $stream [format "%s\tcrossing pairs, largest gap\t\t%.1f\t\t" $scene $bound]

    # clk_phy_out is a clock of its own only in the functional mode
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_ports clk_phy_out]]
    if {[regexp {\(clk_phy_out \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts $stream [format "%s\tclk_phy_out pin\t%.1f\t%.1f\t%.1f\t" $scene $early [expr {($early + $late) / 2.0}] $late]
    }
  }
  close $stream
  puts [exec cat $file_name]
  return $largest_gap
}

# Scene names of the session, or the one scene of a single corner
proc scene_names {} {
  if {![info exists ::env(SCENES)]} {
    return [list [get_name [lindex [get_scenes] 0]]]
  }
  set names {}
  foreach {mode corner} $::env(SCENES) {
    lappend names ${mode}_$corner
  }
  return $names
}

# LIBERTY VIEWS
# Each named port needs a timing group related to the clock: setup and hold checks on an
# input, a clock-to-output arc on an output. Returns the ports that lack one.
proc liberty_clock_faults {lib_file ports clock_name} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set pin {}
  set related {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set current_related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type] && [info exists current_related]} {
      if {$current_related eq $clock_name} {
        dict lappend related $pin $type
      }
      unset current_related
    }
  }
  set faults {}
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    set types {}
    if {[dict exists $related $port]} {
      set types [dict get $related $port]
    }
    if {$direction eq "input"} {
      set wanted {setup_rising hold_rising}
    } else {
      set wanted {rising_edge}
    }
    foreach type $wanted {
      if {$type ni $types} {
        lappend faults "$port ($direction): no $type arc against $clock_name"
      }
    }
  }
  return $faults
}

# PARASITIC ANNOTATION
# True where an output pin is on no net, or on a net that reaches no other pin or port
proc unloaded_output {pin} {
  if {[$pin net] eq "NULL"} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      return 0
    }
  }
  return [expr {[llength [get_ports -quiet -of_objects $net]] == 0}]
}

# Faults for drivers without parasitics or with part of them. A spare cell's output is on
# no net until a revision takes it, so it has no parasitics to annotate and is left out by
# name and by having no net; any other driver without parasitics would be timed as a bare
# pin load. A metal-only revision leaves its old gates in place with their outputs
# unloaded; the pins named in dead_outputs are left out too where they are on no net or
# on a net that reaches no other pin.
# Returns the faults and a note of the outputs left out.
proc parasitic_annotation_faults {{dead_outputs {}}} {
  set faults {}
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    return [list [list "no count of unannotated drivers: [string range $annotation 0 200]"] ""]
  }
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    return [list [list "no count of partially unannotated drivers: [string range $annotation 0 200]"] ""]
  }
  set spares 0
  set dead 0
  set others {}
  set lines [split $annotation "\n"]
  set section ""
  foreach line $lines {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found [0-9]+ partially} $line]} {
      set section partial
      continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set leaf [lindex [split $name /] end-1]
    if {[llength $pin] == 1 && [string match spare_* $leaf] && [$pin net] eq "NULL"} {
      incr spares
    } elseif {[llength $pin] == 1 && $name in $dead_outputs && [unloaded_output $pin]} {
      incr dead
    } else {
      lappend others $name
    }
  }
  if {$spares + $dead + [llength $others] != $unannotated} {
    lappend faults "$unannotated unannotated drivers counted, [expr {$spares + $dead + [llength $others]}] listed"
  }
  if {[llength $others]} {
    lappend faults "[llength $others] unannotated drivers that are not open spare outputs: [lrange $others 0 4]"
  }
  if {$partial > 0} {
    lappend faults "$partial partially unannotated drivers"
  }
  return [list $faults "drivers without parasitics: $unannotated, of them open outputs of spare cells: $spares,\
    unloaded outputs of a revision's old gates: $dead of [llength $dead_outputs] listed"]
}
