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
# gate or a partition's pin on the port's net gets a buffer between, placed at the port's
# pin for the detailed placement to legalize. The buffers are made in the database, since
# inserting some two thousand one by one through the resizer took several minutes. Returns
# the new buffers and those kept from placement.
proc buffer_bare_ports {buffer_cell skip_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set buffers {}
  set kept {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] in $skip_ports} {
      continue
    }
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    set bare 0
    set met {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $output} {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend met [[$iterm getInst] getName]
        } else {
          set bare 1
        }
      }
    }
    # A port that placement's repairs already gave a buffer keeps it: it is held with the
    # new ones, since the timing repairs after would otherwise be free to take it out.
    if {!$bare} {
      lappend kept {*}$met
      continue
    }
    # The port keeps its net and name, and the cells move to a net of their own
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner_net [odb::dbNet_create $block port_net_$index]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {$output} {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    }
    set box [$term getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer getName]
  }
  global_connect
  puts "port buffers: [llength $buffers] inserted, [llength [lsort -unique $kept]] kept from placement"
  return [get_cells [lsort -unique [concat $buffers $kept]]]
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

  # Repair buffers that placement's repair put between QN, the inverter and A1 come out first
  set between {}
  set driver [[[$mux findITerm A1] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend between [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend between [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  if {[llength $between] > 0} {
    puts "buffers taken out between the divider and the clock select: $between"
    remove_buffers {*}$between
  }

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

# CLOCK MEAN TO AN AIM
# Buffers go on the net, ahead of each load whose instance name matches the pattern, while
# the mean that measure returns is short of the aim by more than the tolerance. A last
# buffer that overshoots further than it helps is taken out again. Then the buffers that
# the net drives are tried at each threshold of their size, all alike, and the threshold
# whose mean lies nearest the aim is kept, which moves the mean by a few ps where a buffer
# moves it by some 20. Returns the new buffers.
proc aim_clock_mean {net measure aim tolerance buffer_cell name {loads_pattern *}} {
  set buffers {}
  set mean [uplevel #0 $measure]
  for {set step 0} {$step < 6 && $mean < $aim - $tolerance} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $loads_pattern [[$iterm getInst] getName]]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set buffer [insert_buffer -load_pins $loads -buffer_cell $buffer_cell -buffer_name $name]
    estimate_parasitics -placement
    set last_mean $mean
    set mean [uplevel #0 $measure]
    if {$mean - $aim > $aim - $last_mean} {
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
      set mean [uplevel #0 $measure]
      break
    }
    lappend buffers $buffer
  }

  set roots {}
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match $loads_pattern [[$iterm getInst] getName]] && [regexp {^(BUF\w+_ASAP7_75t_)(R|L|SL)$} $master_name -> base]} {
      lappend roots [list [[$iterm getInst] getName] $base $master_name]
    }
  }
  set best_gap [expr {abs($mean - $aim)}]
  set best_masters [lmap root $roots {lindex $root 2}]
  foreach vt {SL L R} {
    foreach root $roots {
      replace_cell [get_cells [lindex $root 0]] [lindex $root 1]$vt
    }
    estimate_parasitics -placement
    set trial [uplevel #0 $measure]
    puts "clock roots at $vt: mean [format %.1f $trial] ps"
    if {abs($trial - $aim) < $best_gap} {
      set best_gap [expr {abs($trial - $aim)}]
      set best_masters [lmap root $roots {string cat [lindex $root 1] $vt}]
    }
  }
  foreach root $roots master $best_masters {
    replace_cell [get_cells [lindex $root 0]] $master
  }
  estimate_parasitics -placement
  puts "clock mean [format %.1f [uplevel #0 $measure]] ps against an aim of $aim ps, [llength $buffers] delay buffers, roots [lsort -unique $best_masters]"
  return $buffers
}

# HOLD REPAIR IN TWO PASSES
# The kit's delay cells first, where setup has room, then buffers alone. Delay cells grow
# about three times from the fast to the slow corner, buffers about two times, so the
# paths that the first pass leaves short get buffers.
# The nets within a few pins of the data ports stay out of the first pass: their budgets
# count from the mean clock arrival and leave little room for setup at SS.
proc repair_hold_in_two_passes {hold_cells margin buffer_percent port_pin_levels} {
  set port_nets {}
  if {$port_pin_levels > 0} {
    set port_nets [get_nets -of_objects [concat \
      [get_fanout -from [all_inputs -no_clocks] -pin_levels $port_pin_levels] \
      [get_fanin -to [all_outputs] -pin_levels $port_pin_levels]]]
    set_dont_touch $port_nets
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $hold_cells
  if {$port_pin_levels > 0} {
    unset_dont_touch $port_nets
  }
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
      "top registers at partition ports" [dict merge $core $half] $hierarchy_registers \
      "ring flops" $core [lsearch -all -inline -glob [dict keys $core] u_ring_*]]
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
# The partitions' hold budget on their clk_core inputs counts from their own mean register
# arrival (the partition's SDC, at_mean_arrival). Here the same figure at the top, in one
# scene, for each partition input: the least data arrival less that partition's clock pin
# arrival and its own mean insertion, read from the partition's clock report. Scan and mode
# inputs are included. Returns pairs of margin and pin, least first. Finding no path is an
# error, not a pass.
proc partition_input_margins {scene partition_clock_report} {
  set insertion [partition_insertion $partition_clock_report $scene]
  set rows {}
  foreach partition [get_cells -filter "ref_name == rlb_port" *] {
    set name [get_full_name $partition]
    set registers [expr {[pin_arrival [get_pins $name/clk_core] clk_core $scene] + $insertion}]
    set pins [get_pins -of_objects $partition -filter "direction == input"]
    foreach path [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property [get_property $path endpoint_clock] name] ne "clk_core"} {
        continue
      }
      set end [lindex [get_property $path points] end]
      lappend rows [list [expr {[get_property $end arrival] - $registers}] [get_full_name [get_property $end pin]]]
    }
  }
  if {[llength $rows] == 0} {
    error "no clk_core path to a partition input in $scene"
  }
  return [lsort -real -index 0 $rows]
}

proc partition_input_margin {scene partition_clock_report} {
  return [lindex [partition_input_margins $scene $partition_clock_report] 0]
}

# In shift, scan_in[8] to scan_in[23] pass through the top to the partitions' scan inputs.
# The top's port budget counts from its own mean arrival, which in shift lies some 15 ps
# ahead of the partitions' registers, and the hold checks of the partition's view do not
# carry the partition's budget. Inputs that miss a budget plus the allowance get a buffer
# each, round by round; buffers rather than delay cells, since these nets also carry the
# functional mode's scan timing at the slow corner. Refresh brings the parasitics up to date
# after each round. Returns the buffers.
proc pad_partition_inputs {budgets allowance buffer_cell partition_clock_report refresh} {
  set buffers {}
  for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach {scene budget} $budgets {
      foreach row [partition_input_margins $scene $partition_clock_report] {
        lassign $row margin pin
        if {$margin >= $budget + $allowance} {
          break
        }
        dict set short $pin $margin
      }
    }
    puts "partition inputs short of their budget, round $round: [dict size $short]"
    if {[dict size $short] == 0} {
      break
    }
    foreach pin [dict keys $short] {
      lappend buffers [insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer_cell -buffer_name partition_input_pad]
    }
    uplevel #0 $refresh
  }
  return $buffers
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
