# PARTITION VIEWS
# The abstract, and the partition's timing view of each corner that the scenes load, bound
# to that corner's scenes. PARTITION_LIBS pairs each corner with its view.
proc read_partition_views {} {
  global corner_files
  read_lef $::env(PARTITION_LEF)
  foreach {corner file} $::env(PARTITION_LIBS) {
    if {![dict exists $corner_files $corner]} {
      continue
    }
    read_liberty $file
    dict lappend corner_files $corner $file
  }
}

# PORT BUFFERS
# Each switching port meets a buffer or an inverter first, as sign-off asks. A register, a
# gate or a partition's pin on the port's net gets a buffer between. Returns the new buffers.
proc buffer_bare_ports {buffer_cell skip_ports} {
  set block [ord::get_db_block]
  set buffers {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] in $skip_ports} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] == ([$term getIoType] eq "OUTPUT") && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        set bare [$term getName]
      }
    }
    if {$bare ne ""} {
      puts "port buffer on $bare"
      lappend buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer]
    }
  }
  puts "port buffers: [llength $buffers] inserted"
  return $buffers
}

# DIVIDER ON THE FIRST NET
# The divider's output flop and the clock select's bypass input move from their leaves to
# the net of the clock pin, ahead of the tree's root, and the flop joins the select. The flop, the inverter behind its QN
# and the select get faster cells, and the other loads of QN (the flop's own next state and
# the next flop of the scan chain) take it through a buffer of their own. Returns the cells
# that the repairs must leave as they are.
proc move_divider_to_net {first_net flop_name mux_name flop_master inverter_master mux_master scan_buffer} {
  set block [ord::get_db_block]
  set divider [$block findInst [get_full_name [get_cells $flop_name]]]
  set mux [$block findInst [get_full_name [get_cells $mux_name]]]
  connect_iterm $divider CLK $first_net
  connect_iterm $mux B1 $first_net

  set divider_net [[$divider findITerm QN] getNet]
  set inverter [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]
  if {[[$inverter findITerm A] getNet] ne $divider_net} {
    error "the clock select's A1 is not driven through one inverter from [$divider getName]/QN"
  }
  set other_loads {}
  foreach iterm [$divider_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
      lappend other_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$divider getLocation] x y
  insert_buffer -load_pins $other_loads -buffer_cell $scan_buffer -buffer_name divider_scan_out \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  replace_cell [get_cells $flop_name] $flop_master
  replace_cell [get_cells [$inverter getName]] $inverter_master
  replace_cell [get_cells $mux_name] $mux_master

  # The flop and the inverter stand beside the select, which the tree builder put at the root
  # of the divided clock's tree, and no repair buffers the wires between them
  lassign [$mux getLocation] mux_x mux_y
  $divider setLocation $mux_x $mux_y
  $inverter setLocation $mux_x $mux_y
  set_dont_touch [get_nets [list [$divider_net getName] [[[$mux findITerm A1] getNet] getName]]]
  return [get_cells [list $flop_name [$inverter getName] $mux_name]]
}

# HOLD REPAIR IN TWO PASSES
# The kit's delay cells first, where setup has room, then buffers alone. Delay cells grow
# about three times from the fast to the slow corner, buffers about two times, so the
# paths that the first pass leaves short get buffers.
# The nets within a few pins of the data ports stay out of the first pass: their budgets
# count from the mean clock arrival and leave little room for setup at SS.
proc repair_hold_in_two_passes {hold_cells margin buffer_percent port_pin_levels} {
  set port_nets [get_nets -of_objects [concat \
    [get_fanout -from [all_inputs -no_clocks] -pin_levels $port_pin_levels] \
    [get_fanin -to [all_outputs] -pin_levels $port_pin_levels]]]
  set_dont_touch $port_nets
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $hold_cells
  unset_dont_touch $port_nets
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
}

# GLOBAL ROUTE
# Overflow stops the stage, so that a congested placement is judged where it shows and not
# after a detailed route.
proc global_route_without_overflow {report_file} {
  file delete -force $report_file
  global_route -congestion_report_file $report_file
  if {[file exists $report_file]} {
    error "global route left overflow, listed in $report_file"
  }
}

# PIN ARRIVALS
# Midpoint of the early and late arrival of the clock's rising edge at a pin or port, in
# one scene; empty where the clock does not reach it.
proc pin_arrival {pin clock_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# CLOCK ARRIVALS OF THE TOP
# Register arrivals of clk_core and clk_half, the largest gap between registers of the two
# that exchange data, and the arrivals at the partitions' clock pins, the banks' clock pins
# and the forwarded clock ports. A partition's registers are taken as its clock pin's arrival
# plus its own mean insertion, read from the partition's clock report. Returns a dictionary
# of the figures that the stage holds to limits, per scene.
proc partition_insertion {clock_report scene} {
  set stream [open $clock_report]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq $scene && [lindex $fields 1] eq "clk_core"} {
      return [lindex $fields 3]
    }
  }
  error "no clk_core insertion for $scene in $clock_report"
}

proc report_top_clocks {file_name skip partition_clock_report} {
  set figures {}
  set_mode func_slow
  set core_crossing [crossing_registers clk_core clk_half]
  set half_crossing [crossing_registers clk_half clk_core]
  set partitions [get_cells -filter "ref_name == rlb_port" *]
  set skip [concat $skip [lmap partition $partitions {get_full_name $partition}]]
  set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
  set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
  set hierarchy_registers {}
  foreach pin [concat [get_fanin -to $partition_inputs -startpoints_only] [get_fanout -from $partition_outputs -endpoints_only]] {
    if {[regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst pin_name] && $pin_name ni {SI SE}} {
      dict set hierarchy_registers $inst 1
    }
  }
  set hierarchy_registers [dict keys $hierarchy_registers]

  set stream [open $file_name w]
  puts $stream "scene\tsinks\tleast arrival\tmean arrival\tlargest arrival\tspread"
  foreach scene [scene_names] {
    # In shift every divided clock is clk_core
    set_mode $scene
    set core [register_arrivals clk_core $scene $skip]
    set half {}
    if {"clk_half" in [lmap clock [all_clocks] {get_name $clock}]} {
      set half [register_arrivals clk_half $scene $skip]
    }
    set rows [list clk_core $core [dict keys $core] clk_half $half [dict keys $half] \
      "clk_core crossing" $core $core_crossing "clk_half crossing" $half $half_crossing \
      "top registers at partition ports" [dict merge $core $half] $hierarchy_registers]
    foreach {label arrivals insts} $rows {
      if {[catch {arrival_range $arrivals $insts} range]} {
        continue
      }
      lassign $range least mean largest
      puts $stream [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $scene $label $least $mean $largest [expr {$largest - $least}]]
      dict set figures $scene $label $range
    }

    # Crossing pairs of clk_core and clk_half
    if {[dict exists $figures $scene "clk_half crossing"]} {
      lassign [dict get $figures $scene "clk_core crossing"] core_least core_mean core_largest
      lassign [dict get $figures $scene "clk_half crossing"] half_least half_mean half_largest
      set gap [expr {max($half_largest - $core_least, $core_largest - $half_least)}]
      puts $stream [format "%s\tclk_core and clk_half crossing pairs, largest gap\t\t%.1f\t\t" $scene $gap]
      dict set figures $scene crossing_gap $gap
    }

    # Partitions: clock pin, then the registers behind it
    set insertion [partition_insertion $partition_clock_report $scene]
    lassign [dict get $figures $scene "top registers at partition ports"] top_least top_mean top_largest
    set hierarchy_gap 0.0
    foreach partition $partitions {
      set pin_arrival [pin_arrival [get_pins [get_full_name $partition]/clk_core] clk_core $scene]
      set registers [expr {$pin_arrival + $insertion}]
      set gap [expr {max($registers - $top_least, $top_largest - $registers)}]
      set hierarchy_gap [expr {max($hierarchy_gap, $gap)}]
      puts $stream [format "%s\t%s/clk_core pin, registers at +%.1f\t%.1f\t%.1f\t%.1f\t" $scene [get_full_name $partition] $insertion $pin_arrival $registers $gap]
    }
    puts $stream [format "%s\tpartition and top registers at partition ports, largest gap\t\t%.1f\t\t" $scene $hierarchy_gap]
    dict set figures $scene hierarchy_gap $hierarchy_gap

    # Banks
    set bank_arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*" -hierarchical *] -filter "is_clock"] {
      set arrival [pin_arrival $pin [expr {[string match shift* $scene] ? "clk_core" : "clk_half"}] $scene]
      if {$arrival ne ""} {
        lappend bank_arrivals $arrival
      }
    }
    if {[llength $bank_arrivals] > 0} {
      puts $stream [format "%s\tbank clock pins (%d)\t%.1f\t%.1f\t%.1f\t%.1f" $scene [llength $bank_arrivals] \
        [tcl::mathfunc::min {*}$bank_arrivals] [expr {[tcl::mathop::+ {*}$bank_arrivals] / [llength $bank_arrivals]}] \
        [tcl::mathfunc::max {*}$bank_arrivals] [expr {[tcl::mathfunc::max {*}$bank_arrivals] - [tcl::mathfunc::min {*}$bank_arrivals]}]]
    }

    # Forwarded clocks at their ports
    foreach {port clock_name} {fab_clk fab_clk phy0_clk phy0_clk phy1_clk phy1_clk phy2_clk phy2_clk phy3_clk phy3_clk} {
      set arrival [pin_arrival [get_ports $port] $clock_name $scene]
      if {$arrival ne ""} {
        puts $stream [format "%s\t%s port\t\t%.1f\t\t" $scene $port $arrival]
        dict set figures $scene $port $arrival
      }
    }
  }
  close $stream
  puts [exec cat $file_name]
  return $figures
}

# Faults of the clock figures at one scene against the limits
proc top_clock_faults {figures scene crossing_limit hierarchy_limit} {
  set faults {}
  if {![dict exists $figures $scene crossing_gap]} {
    return [list "no crossing registers of clk_core and clk_half found in $scene"]
  }
  set gap [dict get $figures $scene crossing_gap]
  if {$gap > $crossing_limit} {
    lappend faults "crossing registers of clk_core and clk_half lie up to [format %.1f $gap] ps apart in $scene, over $crossing_limit ps"
  }
  set gap [dict get $figures $scene hierarchy_gap]
  if {$gap > $hierarchy_limit} {
    lappend faults "partition registers lie up to [format %.1f $gap] ps from the top registers they exchange data with in $scene, over $hierarchy_limit ps"
  }
  return $faults
}

# OUTPUTS TO THE PARTITIONS
# Least delay, at one scene, from a top register's output to a partition input that it
# feeds, after its clock-to-output: the partitions' hold budget counts on it. A path is
# measured from the point after its startpoint, the register's clock pin. Finding no such
# path is an error, not a pass.
proc partition_input_margin {scene} {
  set block [ord::get_db_block]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == rlb_port" *] -filter "direction == input"]
  set least 1e30
  set where {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp {^(.*)/[^/]+$} $start -> start_inst]} {
      continue
    }
    set inst [$block findInst $start_inst]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set points [get_property $path points]
    set index [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] $start]
    if {$index < 0 || $index + 1 >= [llength $points]} {
      continue
    }
    set launch [get_property [lindex $points [expr {$index + 1}]] arrival]
    set end [lindex $points end]
    set margin [expr {[get_property $end arrival] - $launch}]
    if {$margin < $least} {
      set least $margin
      set where [get_full_name [get_property $end pin]]
    }
  }
  if {$where eq ""} {
    error "no path from a top register to a partition input in $scene"
  }
  return [list $least $where]
}

# CONSTRAINTS BY SCENE
# As read_constraints, but every clock is removed before the constraints are read again.
# The port budgets take their reference register from a clock's registers in any mode that
# has it, and at the top a clk_half register in func is a clk_core register in shift, so a
# reading of func after shift could pick a register that clk_core does not reach in func.
# Once the tree is built, every clock of each mode is propagated.
proc read_scene_constraints {} {
  global corner_files
  if {![info exists ::scenes_defined]} {
    foreach {mode corner} $::env(SCENES) {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $corner_files $corner]
    }
    set ::scenes_defined 1
  }
  foreach {mode corner} $::env(SCENES) {
    set_mode ${mode}_$corner
    set clocks [all_clocks]
    if {[llength $clocks] > 0} {
      delete_clock $clocks
    }
  }
  foreach {mode corner} $::env(SCENES) {
    set_mode ${mode}_$corner
    set ::env(SIGNOFF_ROLE) $corner
    read_sdc -mode ${mode}_$corner [dict get $::env(SDC_FILES) $mode]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  unset ::env(SIGNOFF_ROLE)
}

# Input ports that reach no cell have nothing to time. A session whose repairs took their
# last loads away can still count them among its endpoints, so the stage checks pass them by.
proc pass_unloaded_inputs {} {
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend ::dead_end_pins [$term getName]
    }
  }
}
