# INPUTS
# One part a session: READBACK names a scene, a mode (func or shift) at one corner (slow,
# typical or fast), for the top timed with the partitions linked from their abstract and
# that corner's timing view, or views for the top's own abstract and timing views in an
# empty design. GRADE names the speed grade of the scene's SDC for the report. Every file
# is named by the environment, so that the same script reads the hand-off folder or a
# copy. One scene a session, since a session that held the three corners of a mode as
# scenes of one mode timed the forwarded clocks from other arrivals (fab_clk at 194.8 ps
# where a session of its own gives 322.9 ps, shift at SS).
set corners {slow typical fast}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow checks.tcl]
set part [expr {[info exists ::env(READBACK)] ? $::env(READBACK) : ""}]
lassign [split $part _] mode corner
if {$part ne "views" && ($mode ni {func shift} || $corner ni $corners)} {
  error "read-back: READBACK is '$part', not views or a mode and corner such as func_slow"
}
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "-"}]
set label [expr {$grade eq "-" ? $part : "$part at grade $grade"}]
set out_file $::env(OUT_FILE)
file mkdir [file dirname $out_file]
file delete $out_file
set report {}

proc note {line} {
  global report
  lappend report $line
  puts $line
}

proc finish {faults} {
  global report out_file label
  foreach fault $faults {
    note "fault: $fault"
  }
  note "READBACK [expr {[llength $faults] ? "FAIL" : "PASS"}] $label"
  set stream [open $out_file w]
  puts $stream [join $report "\n"]
  close $stream
  exit [expr {[llength $faults] ? 1 : 0}]
}

if {$part eq "views"} {
  set names {PLATFORM_DIR TOP_LEF TOP_LIB_SLOW TOP_LIB_TYPICAL TOP_LIB_FAST}
} else {
  set names {PLATFORM_DIR PORT_LEF PORT_LIB TOP_NETLIST TOP_SPEF TOP_SDC}
}
set missing {}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name is not set"
  } elseif {![file readable $::env($name)]} {
    lappend missing "missing $name $::env($name)"
  }
}
if {[llength $missing]} {
  finish $missing
}
foreach name [lrange $names 1 end] {
  set stream [open "|sha256sum $::env($name)"]
  note [format "input %-16s %s sha256 %s" $name $::env($name) [string range [read $stream] 0 11]]
  close $stream
}

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set faults {}

# PINS OF A VIEW
# The abstract's signal pins and each timing view's pins, bus bits one by one, must be the
# same names.
proc pin_faults {cell_name libraries} {
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    return [list "no abstract of $cell_name"]
  }
  set abstract_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend abstract_pins [$term getName]
    }
  }
  set faults {}
  foreach library $libraries {
    set lib_pins [lmap pin [get_lib_pins -quiet $library/$cell_name/*] {get_name $pin}]
    if {[llength $lib_pins] == 0} {
      lappend faults "no cell $cell_name in library $library"
      continue
    }
    set buses {}
    foreach name $lib_pins {
      if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
        dict set buses $bus 1
      }
    }
    set bits [lmap name $lib_pins {expr {[dict exists $buses $name] ? [continue] : $name}}]
    set only_lib [lmap name $bits {expr {$name in $abstract_pins ? [continue] : $name}}]
    set only_abstract [lmap name $abstract_pins {expr {$name in $bits ? [continue] : $name}}]
    if {[llength $only_lib] || [llength $only_abstract]} {
      lappend faults "$library/$cell_name: [llength $only_lib] pins not in the abstract ([lrange $only_lib 0 4]),\
        [llength $only_abstract] abstract pins not in the view ([lrange $only_abstract 0 4])"
      continue
    }
    note "$library/$cell_name: [llength $bits] pins, as in the abstract"
  }
  return $faults
}

# A timing view's library, the one that reading it adds
proc read_view {file} {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set added [lmap library [get_libs -quiet *] {expr {[get_name $library] in $before ? [continue] : [get_name $library]}}]
  if {[llength $added] != 1} {
    error "read-back: $file added [llength $added] libraries, not one"
  }
  return [lindex $added 0]
}

# TOP VIEWS IN AN EMPTY DESIGN
# The top's abstract and its three timing views link as one cell of a design that holds
# nothing else, and every view carries the forwarded clocks' arcs.
if {$part eq "views"} {
  read_lef $::env(TOP_LEF)
  set libraries {}
  foreach corner $corners {
    set library [read_view $::env(TOP_LIB_[string toupper $corner])]
    lappend libraries $library
    note "timing view $corner: library $library"
  }
  set holder [file join [file dirname $out_file] readback_holder.v]
  set stream [open $holder w]
  puts $stream "module readback_holder ();\n  rlb_top u_block ();\nendmodule"
  close $stream
  read_verilog $holder
  if {[catch {link_design readback_holder} message]} {
    finish [list "link of rlb_top in an empty design: $message"]
  }
  set block [get_cells u_block]
  if {[get_property $block ref_name] ne "rlb_top" || [$block liberty_cell] eq "NULL"} {
    lappend faults "u_block did not link to a timing view of rlb_top"
  }
  note "rlb_top linked in an empty design: [llength [get_pins u_block/*]] pins"
  set faults [concat $faults [pin_faults rlb_top $libraries]]
  foreach library $libraries {
    set arc_sets [[get_lib_cells $library/rlb_top] timing_arc_sets]
    set arcs {}
    foreach arc_set $arc_sets {
      if {[$arc_set from] ne "NULL" && [$arc_set to] ne "NULL"} {
        dict set arcs "[[$arc_set from] name] [[$arc_set to] name]" 1
      }
    }
    note "$library/rlb_top: [llength $arc_sets] timing arc sets"
    foreach port {fab_clk phy0_clk phy1_clk phy2_clk phy3_clk} {
      if {![dict exists $arcs "clk_core $port"]} {
        lappend faults "$library: no arc from clk_core to $port"
      }
    }
  }
  finish $faults
}

# TOP IN ONE MODE AT ONE CORNER
# The corner's cell libraries, the banks' one view (typical, under the doubled derate that
# the top's SDC sets) and the partition's view of the corner. The inverter and buffer
# library goes first, since its ps and fF set the units.
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $::env(PORT_LEF)

suppress_msg 1212
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set port_library [read_view $::env(PORT_LIB)]

# LINK
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design rlb_top} message]} {
  finish [list "link of rlb_top: $message"]
}
set partitions [get_cells -quiet -filter "ref_name == rlb_port" *]
set banks [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
if {[llength $partitions] != 4} {
  lappend faults "[llength $partitions] instances of rlb_port, not 4"
}
if {[llength $banks] != 16} {
  lappend faults "[llength $banks] banks, not 16"
}

# Physical cells have no timing view. Any other cell without one is a black box that the
# timing would pass over.
set physical 0
set untimed {}
foreach cell [get_cells *] {
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    incr physical
  } else {
    lappend untimed "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $untimed]} {
  lappend faults "[llength $untimed] cells without a timing view: [lrange $untimed 0 4]"
}
note "rlb_top linked: [llength [get_cells *]] cells, [llength $partitions] rlb_port from $port_library,\
  [llength $banks] banks, $physical physical cells without timing"
set faults [concat $faults [pin_faults rlb_port [list $port_library]]]

# PARASITICS
# One extraction serves every corner, since the kit has one set of RC rules
read_spef $::env(TOP_SPEF)
# The open outputs of the spare cells are the only drivers that may lack parasitics.
lassign [parasitic_annotation_faults] annotation_faults annotation_note
note $annotation_note
set faults [concat $faults $annotation_faults]

# CONSTRAINTS
# Read as the flow reads them after the tree, so that the port budgets take their
# reference register from the propagated arrivals
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TOP_SDC)} message]} {
  finish [list "read_sdc $::env(TOP_SDC): $message"]
}
set_propagated_clock [all_clocks]
set core_clock [get_clocks -quiet clk_core]
if {[llength $core_clock] != 1} {
  finish [list "the SDC defines no clock clk_core"]
}
set core_period [format %g [get_property $core_clock period]]

# SETUP AND HOLD
# Worst slack over every path group, in ps, and the worst paths of each group beside the
# report
set paths_file [file rootname $out_file]_paths.txt
file delete $paths_file
set row [list $grade $mode $corner $core_period]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    lappend faults "no $side path in $part"
    lappend row none
    continue
  }
  set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {input_pin} -digits 1 >> $paths_file
  lappend row [format %.1f [lindex $slacks 0]]
  if {[lindex $slacks 0] < 0} {
    lappend faults "$part: negative [dict get {max setup min hold} $side] slack [format %.1f [lindex $slacks 0]] ps"
  }
}

# UNCONSTRAINED ENDPOINTS
# As the timer counts them: endpoints without a clock or an external delay to check
# against. An endpoint whose data is held constant in the mode is not among them. Each
# one fails unless it is listed here with its reason, or in shift sits behind a clock
# gate held open.
set listed_endpoints {}
# In shift each forwarded clock port carries clk_core itself through its clock select, so
# both of its edges are clk_core's, half a period apart. The shift SDC defines a generated
# clock on each port and gives it no arrival bound: a bound as data of clk_core, as func
# has, judges the falling edge against the rising one and misses by half a period. The
# fabric and PHY ports are timed against these clocks in both modes.
# A port is listed only while the SDC defines its clock on it.
if {$mode eq "shift"} {
  foreach port {fab_clk phy0_clk phy1_clk phy2_clk phy3_clk} {
    if {[llength [get_clocks -quiet $port]] == 0} {
      continue
    }
    dict set listed_endpoints $port "forwarded clock port; in shift it is clk_core through the clock select, with no arrival bound"
  }
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unconstrained $name
  }
}
if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count] && $count != [llength $unconstrained]} {
  lappend faults "the timer counts $count unconstrained endpoints and lists [llength $unconstrained]"
}

# CLOCK GATES HELD OPEN
# In shift, scan_en holds SE of every integrated clock gate at 1. The kit's gate gives
# GCLK its rising edge by an arc without a condition, beside a fall-only arc whose
# condition SE makes true, and OpenSTA 3.1.0 then disables the first. GCLK carries
# the falling edge alone, and the registers behind the gate have no clock in this
# session. Sign-off times them. Case analysis 0 on SE would time them, but in another
# mode. An endpoint is taken as such only if it is a register's
# data or scan pin whose clock pin traces back through buffers and inverters to GCLK of
# a gate whose SE is 1 here and whose CLK carries a clock.
proc pin_of {instance lib_pin} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $lib_pin} {
      return $pin
    }
  }
  return ""
}

# The gate behind a register's clock pin, or a reason why there is none
proc gate_held_open {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      return [list "" "no net at [get_full_name $pin]"]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return [list "" "[llength $drivers] cell drivers on [get_full_name $net]"]
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICGx* $ref]} {
      set gate [get_full_name $cell]
      set enable [pin_of $cell SE]
      set clock [pin_of $cell CLK]
      if {[get_property $driver lib_pin_name] ne "GCLK" || $enable eq "" || $clock eq ""} {
        return [list "" "gate $gate ($ref) reached at [get_property $driver lib_pin_name]"]
      }
      if {[sta::pin_sim_logic_value $enable] ne "1"} {
        return [list "" "gate $gate with SE at [sta::pin_sim_logic_value $enable]"]
      }
      if {[llength [get_property $clock clocks]] == 0} {
        return [list "" "gate $gate without a clock at CLK"]
      }
      return [list $gate ""]
    }
    if {![regexp {^(BUF|INV|HB)[0-9x]} $ref]} {
      return [list "" "clock pin reached from [get_full_name $driver] ($ref)"]
    }
    set pin [pin_of $cell A]
    if {$pin eq ""} {
      return [list "" "no input A on [get_full_name $cell] ($ref)"]
    }
  }
  return [list "" "no clock gate within 32 cells of [get_full_name $clock_pin]"]
}

# A register's clock pin, from its clock, data or scan pin
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} {
    return ""
  }
  return [pin_of $cell CLK]
}

# The gate behind every startpoint of an endpoint's data, or a reason why there is none
proc launch_gate {to what} {
  set starts [get_fanin -to $to -startpoints_only -flat -trace_arcs enabled]
  if {[llength $starts] == 0} {
    return [list "" "$what, no startpoint"]
  }
  foreach start $starts {
    if {[catch {register_clock_pin $start} start_clock] || $start_clock eq ""} {
      return [list "" "$what, startpoint [get_full_name $start] is no register"]
    }
    lassign [gate_held_open $start_clock] start_gate start_why
    if {$start_gate eq ""} {
      return [list "" "$what, startpoint [get_full_name $start]: $start_why"]
    }
  }
  return [list "launch:$start_gate" ""]
}

# The gate behind an endpoint, or a reason why it is not behind one. A register whose own
# clock arrives, or an output port, counts only if every startpoint of its data is a
# register behind a gate held open, since its data then has no launch here.
proc endpoint_gate {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    set ports [get_ports -quiet $name]
    if {[llength $ports] == 1 && [get_property $ports direction] eq "output"} {
      return [launch_gate $ports "a port"]
    }
    return [list "" [expr {[llength $ports] ? "a port" : "not one cell pin"}]]
  }
  set pin [lindex $pins 0]
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {![regexp {^(SDFH|DFFH)} $ref] || [get_property $pin lib_pin_name] ni {D SI}} {
    return [list "" "pin [get_property $pin lib_pin_name] of $ref, not a register's data or scan pin"]
  }
  set clock_pin [pin_of $cell CLK]
  if {$clock_pin eq ""} {
    return [list "" "no clock pin on $ref"]
  }
  lassign [gate_held_open $clock_pin] gate why
  if {$gate ne "" || [llength [get_property $clock_pin clocks]] == 0} {
    return [list $gate $why]
  }
  return [launch_gate $pin "own clock arrives"]
}

set gated_text "behind a clock gate held open by scan_en (not timed by this session; sign-off times them)"
set gated {}
set launched {}
set gates {}
set unlisted {}
foreach name $unconstrained {
  set reason ""
  dict for {pattern text} $listed_endpoints {
    if {[string match $pattern $name]} {
      set reason $text
      break
    }
  }
  if {$reason ne ""} {
    note "unconstrained, listed: $name ($reason)"
    continue
  }
  if {$mode eq "shift"} {
    lassign [endpoint_gate $name] gate why
    if {[string match launch:* $gate]} {
      lappend launched $name
      continue
    }
    if {$gate ne ""} {
      lappend gated $name
      dict incr gates $gate
      continue
    }
  } else {
    set why "not in shift"
  }
  lappend unlisted [list $name $why]
}
if {$mode eq "shift"} {
  note "unconstrained $gated_text: [llength $gated] endpoints behind [dict size $gates] gates,\
    [llength $launched] more whose every startpoint is such a register"
  set gates_file [file rootname $out_file]_gated.txt
  set stream [open $gates_file w]
  puts $stream "gate\tendpoints $gated_text"
  dict for {gate count} $gates {
    puts $stream "$gate\t$count"
  }
  close $stream
}
note "grade\tmode\tcorner\tclk_core period (ps)\tsetup worst (ps)\thold worst (ps)\tunconstrained endpoints\tbehind gates held open\tnot listed"
note [join [concat $row [list [llength $unconstrained] [expr {[llength $gated] + [llength $launched]}] [llength $unlisted]]] "\t"]
foreach item $unlisted {
  lassign $item name why
  note "unconstrained, not listed: $name ($why)"
}
if {[llength $unlisted]} {
  lappend faults "[llength $unlisted] unconstrained endpoints neither listed nor behind a clock gate held open"
}
finish $faults
