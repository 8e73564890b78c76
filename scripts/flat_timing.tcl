set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir backend.tcl]

# INPUTS
# One scene a session: MODE is func or shift, CORNER slow or fast. Every input is named by
# the environment, so that the same script runs on the current layouts or on copies.
foreach name {MODE CORNER PLATFORM_DIR TOP_NETLIST TOP_SPEF PORT_NETLIST PORT_SPEF TOP_SDC PORT_SDC OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set scene ${mode}_$corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "flat timing: no scene $scene"
}
foreach name {TOP_NETLIST TOP_SPEF PORT_NETLIST PORT_SPEF TOP_SDC PORT_SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: missing $name $::env($name)"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
foreach name [list flat_$scene.tsv flat_${scene}_paths.tsv endpoints_$scene.tsv clock_arrivals_$scene.tsv crossing_pairs_$scene.tsv] {
  file delete $out_dir/$name
}

# LIBERTY
# The corner's cell libraries in the three thresholds, as the flow reads them. The bank
# macro has one Liberty view in the kit (fakeregfile_128x64.lib, typical), so the banks are
# timed by that view at both corners, under the doubled derate that the top's SDC sets.
# Liberty warnings on timing groups of output pins are the kit's own and would bury the log.
suppress_msg 1212
set platform_dir $::env(PLATFORM_DIR)
set lib_corner [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS AND PARASITICS
# This runs in sta. In openroad the hierarchy must be linked with -hier to read a partition's
# parasitics under its instance, and that left 1,348 drivers without parasitics and 1,428
# with part of them, on the nets that cross a partition's edge (the top's PHY inputs and
# the partitions' outputs among them). sta joins the top's part of such a net to the
# partition's part. Every driver must have its parasitics, since one without would be timed
# as a bare pin load. Fill and tap cells have no Liberty view and stay black boxes.
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rlb_top
set partitions [get_cells -filter "ref_name == rlb_port" u_port*]
if {[llength $partitions] != 4} {
  error "flat timing: [llength $partitions] instances of rlb_port, not 4"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PORT_SPEF)
}
# The open outputs of the spare cells are the only drivers that may lack them, and on a
# revised top the unloaded outputs of its old gates, which DEAD_OUTPUTS lists one a line.
set dead_outputs {}
if {[info exists ::env(DEAD_OUTPUTS)] && $::env(DEAD_OUTPUTS) ne ""} {
  if {![file readable $::env(DEAD_OUTPUTS)]} {
    error "flat timing: missing DEAD_OUTPUTS $::env(DEAD_OUTPUTS)"
  }
  set stream [open $::env(DEAD_OUTPUTS)]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend dead_outputs [string trim $line]
    }
  }
  close $stream
}
lassign [parasitic_annotation_faults $dead_outputs] annotation_faults annotation_note
if {[llength $annotation_faults]} {
  error "flat timing: parasitics incomplete: [join $annotation_faults {; }]"
}
puts "flat timing: $annotation_note"

# CONSTRAINTS
# The top's SDC of the mode, read once the tree is built, so that its port budgets take
# their reference register from the flat clock arrivals (partition registers included).
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(TOP_SDC)

# PARTITION CONSTRAINTS
# The partition's SDC of the same mode, read for what still holds flat:
# - carried over without a line of its own: its clock uncertainties (clk_core 28.3 and 8 ps,
#   clk_phy 113 and 8 ps in func, 300 and 8 ps in shift), its 5% early and late derates and
#   its case analysis on test_mode and scan_en. The top's SDC sets the same values on the
#   same clocks, and the top's case analysis reaches the partition pins through the top's
#   netlist, which is checked below.
# - not carried: the generated clock clk_phy_out on u_port_clocks.u_clock_mux.u_ao/Y (func
#   only). Flat, the top's clk_phyN on the loop buffer takes the divider and the select of
#   u_portN as its source path, and clk_phy_out clocks no register, only the port.
# - not carried: clk_phy on the partition's clk_phy port with the loop budget as its source
#   latency. Flat, clk_phyN arrives there through the real divider, port and loop buffer.
# - not carried: input and output delays, driving cells and loads on the partition's ports,
#   and the bound on clk_phy_out. Flat, the ports are hierarchical pins and the paths through
#   them are timed from register to register.
# - the partition's SDC has no false path, multicycle path, delay bound, clock group or
#   disabled arc. Any command outside the list below stops the run, since it would need a
#   decision here.
set known_commands {set_cmd_units source create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay
  set_output_delay if foreach}
set stream [open $::env(PORT_SDC)]
set port_sdc [read $stream]
close $stream
foreach line [split $port_sdc "\n"] {
  set word [lindex [regexp -inline {^\s*([A-Za-z_]+)} $line] 1]
  if {$word ne "" && $word ni $known_commands} {
    error "flat timing: the partition SDC has '$word', which this script does not carry: $line"
  }
}
foreach line [regexp -all -inline -line {^\s*create_generated_clock .*$} $port_sdc] {
  if {![string match "*u_port_clocks.u_clock_mux.u_ao/Y*" $line]} {
    error "flat timing: the partition SDC has a generated clock elsewhere than on the clock select: $line"
  }
}

set wanted [dict get {func 0 shift 1} $mode]
foreach partition $partitions {
  foreach port {test_mode scan_en} {
    set loads [get_fanout -from [get_pins [get_full_name $partition]/$port] -pin_levels 1]
    if {[llength $loads] == 0} {
      error "flat timing: [get_full_name $partition]/$port reaches no cell"
    }
    foreach load $loads {
      set value [sta::pin_sim_logic_value $load]
      if {$value ne $wanted} {
        error "flat timing: [get_full_name $load] is $value in $mode, not $wanted"
      }
    }
  }
}
set_propagated_clock [all_clocks]
unset ::env(SIGNOFF_ROLE)

# CLOCK GATES HELD OPEN
# In shift, scan_en holds SE of every clock gate at 1, which opens the gate. The kit's gate
# passes the rising edge of CLK to GCLK by an arc without a condition, beside a fall-only arc
# whose condition (ENA + !ENA SE) SE then makes true, and this timer (OpenSTA 3.1.0) disables
# an arc without a condition while another arc between the same pins has a true condition.
# GCLK would carry the falling edge alone and the registers behind the gate no clock. ENA held
# at 1 makes the same condition true, so SE is set to 0 at the gate's own pin instead. The
# timer then takes the unconditional arc, as in func, while every scan flop keeps SE at 1.
suppress_msg 1521
set opened 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    incr opened
  }
}
puts "clock gates held open by SE, set to 0 at their own SE pin: $opened"

# ENDPOINTS
# Every endpoint that the timer leaves without a check, and every register clock pin that
# no clock reaches with the register's active edge, listed for own_timing.py, which fails
# on any that scripts/flat_listed_endpoints.tsv does not give with its reason. A clock that
# reaches a pin by its other edge alone counts as none, since the register never captures
# on it.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unconstrained $name
  }
}
set count 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> count
if {$count != [llength $unconstrained]} {
  error "flat timing: the timer counts $count unconstrained endpoints and lists [llength $unconstrained]"
}

set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach bank [get_cells -filter "ref_name =~ fakeregfile*" *] {
  foreach name {wclk rclk} {
    dict set clock_pins [get_full_name $bank]/$name [get_pins [get_full_name $bank]/$name]
  }
}
set sta_scene [lindex [get_scenes] 0]
set unclocked {}
dict for {name pin} $clock_pins {
  set ref [get_property [$pin instance] ref_name]
  if {[regexp {^(S?DFFH|SDFH|ASYNC_DFFH|fakeregfile)} $ref]} {
    set edge r
  } elseif {[regexp {^(S?DFFL|SDFL)} $ref]} {
    set edge f
  } else {
    error "flat timing: no active edge known for $name ($ref)"
  }
  with_output_to_variable text [list report_arrival -scene $sta_scene -digits 1 $pin]
  if {![regexp "\\) $edge -?\[0-9\]\[0-9.\]*:" $text]} {
    lappend unclocked $name
  }
}

set stream [open $out_dir/endpoints_$scene.tsv w]
puts $stream "scene\tkind\tcount\tname"
puts $stream "$scene\tendpoints\t[sta::endpoint_count]\t"
puts $stream "$scene\tunconstrained endpoints\t[llength $unconstrained]\t"
puts $stream "$scene\tregister clock pins\t[dict size $clock_pins]\t"
puts $stream "$scene\tunclocked register clock pins\t[llength $unclocked]\t"
foreach name $unconstrained {
  puts $stream "$scene\tunconstrained endpoint\t\t$name"
}
foreach name $unclocked {
  puts $stream "$scene\tunclocked register clock pin\t\t$name"
}
close $stream
puts "endpoints [sta::endpoint_count], unconstrained [llength $unconstrained];\
  register clock pins [dict size $clock_pins], unclocked [llength $unclocked]"

# SETUP AND HOLD
# Worst slack and TNS of the scene, then the worst slack of paths that cross a partition's
# boundary and of paths that start and end inside one partition, which the top's own run
# times by the partitions' views alone. Times in ps.
# A path crosses the boundary through a partition's pin: through an output, or through an
# input other than a clock. The reset, test mode and scan enable inputs (rst_n, div_rst_n,
# test_mode, scan_en) are left out of this breakdown: in shift at SS a search through them
# had not ended after 20 minutes, where the search through the other 1,404 inputs and the
# 1,348 outputs took a second each. Their paths stay in the figure of all paths, which
# judges every path of the scene; the breakdown only names where the worst ones lie.
set boundary_pins {}
set boundary_left_out 0
foreach pin [get_pins -of_objects $partitions] {
  set port [lindex [split [get_full_name $pin] /] end]
  if {[get_property $pin direction] eq "input" && [regexp {^(clk_core|clk_phy|rst_n|div_rst_n|test_mode|scan_en)$} $port]} {
    incr boundary_left_out
    continue
  }
  lappend boundary_pins $pin
}
puts "boundary pins searched: [llength $boundary_pins], clock, reset, test mode and scan enable inputs left out: $boundary_left_out"
set partition_starts {}
set partition_ends {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_port* [get_full_name $pin]]} {
    lappend partition_starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[string match u_port* [get_full_name $pin]]} {
    lappend partition_ends $pin
  }
}

proc path_row {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  return [list [format %.1f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]]
}

set figures [open $out_dir/flat_$scene.tsv.part w]
puts $figures "scene\tcheck\tpaths\tworst slack\tTNS"
set paths_file [open $out_dir/flat_${scene}_paths.tsv w]
puts $paths_file "scene\tcheck\tpaths\tslack\tstartpoint\tendpoint\tlaunch clock\tcapture clock"
foreach {check side} {setup max hold min} {
  puts $figures [format "%s\t%s\tall\t%.1f\t%.1f" $scene $check [worst_slack -$side] [total_negative_slack -$side]]
  foreach {label searches} [list all [list {}] \
      boundary [list [list -through $boundary_pins]] \
      "inside partitions" [list [list -from $partition_starts -to $partition_ends]]] {
    set paths {}
    foreach options $searches {
      lappend paths {*}[find_timing_paths -path_delay $side {*}$options -group_path_count 20 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
      error "flat timing: no $check path $label in $scene"
    }
    # One list per path group: the worst over all of them, and the 20 worst listed
    set rows [lsort -real -index 0 [lsort -unique [lmap path $paths {path_row $path}]]]
    foreach row [lrange $rows 0 19] {
      puts $paths_file [join [concat [list $scene $check $label] $row] "\t"]
    }
    if {$label ne "all"} {
      puts $figures [format "%s\t%s\t%s\t%.1f\t" $scene $check $label [lindex $rows 0 0]]
    }
  }
}
close $paths_file
close $figures
puts [exec cat $out_dir/flat_$scene.tsv.part]

# CLOCK ARRIVALS
# With CLOCK_FIGURES set, the session also writes every register's clock arrival (midway
# between early and late, from the top's clk_core pin) and every crossing register pair.
# The dividers, registers that feed a generated clock's pin, are no sinks. A bank counts as
# a register of clk_half at its wclk for the write pins and at its rclk for the others.
if {[info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES)} {
  set sta_scene [lindex [get_scenes] 0]
  set dividers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach start [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
      if {[regexp {^(.*)/[^/]+$} [get_full_name $start] -> inst]} {
        dict set dividers $inst 1
      }
    }
  }
  puts "dividers, left out: [dict keys $dividers]"

  set registers {}
  set spare_flops 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match fakeregfile* [get_property $inst ref_name]]} {
      continue
    }
    if {[dict exists $dividers $name]} {
      continue
    }
    # A free spare flop has its clock pin on its group's tie net, so no clock reaches it.
    # Only such a flop is left out; a spare flop on any other net is judged as any register.
    if {[regexp {^spare_([0-9]+)_flop$} $name -> group]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] eq "spare_${group}_low"} {
        incr spare_flops
        continue
      }
    }

    # The one clock whose rising edge reaches the pin
    with_output_to_variable text [list report_arrival -scene $sta_scene -digits 3 $pin]
    set found [regexp -all -inline {\(([A-Za-z0-9_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
    if {[llength $found] != 4} {
      error "flat timing: [get_full_name $pin] has [expr {[llength $found] / 4}] rising clocks, not one"
    }
    lassign $found -> clock_name early late
    set level [expr {[regexp {^(u_port[0-3])/} $name -> partition] ? $partition : "top"}]
    dict set registers $name [list $level [regsub {^clk_phy[0-3]$} $clock_name clk_phy] [expr {($early + $late) / 2.0}] $inst]
  }
  puts "spare flops with their clock pin on their tie net, left out: $spare_flops"

  set banks {}
  foreach bank [get_cells -filter "ref_name =~ fakeregfile*" *] {
    foreach clock_pin {wclk rclk} {
      set arrival [pin_arrival [get_pins [get_full_name $bank]/$clock_pin] clk_half $sta_scene]
      if {$arrival eq ""} {
        error "flat timing: no rising clk_half arrival at [get_full_name $bank]/$clock_pin"
      }
      dict set banks [get_full_name $bank] $clock_pin $arrival
    }
  }

  # Least, mean and largest arrival per level and clock
  set groups {}
  dict for {name info} $registers {
    lassign $info level clock_name arrival
    dict lappend groups [list $level $clock_name] $arrival

    # The ring flops again on a row of their own, for the neighbours' ring stages
    if {$level eq "top" && [string match u_ring_* $name]} {
      dict lappend groups [list ring $clock_name] $arrival
    }
  }
  set stream [open $out_dir/clock_arrivals_$scene.tsv w]
  puts $stream "scene\tlevel\tclock\tregisters\tleast arrival\tmean arrival\tlargest arrival"
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    puts $stream [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $scene {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  close $stream

  # CROSSING PAIRS
  # A pair is a launching and a capturing register with a path between them, in different
  # clocks of one level or in different levels. pclk crosses only through synchronizers and
  # is left out, as are scan inputs and enables, which cross domains only in shift.
  proc pair_kind {launch capture} {
    lassign $launch launch_level launch_clock
    lassign $capture capture_level capture_clock
    if {"pclk" in [list $launch_clock $capture_clock]} {
      return ""
    }
    if {$launch_level ne $capture_level} {
      return hierarchy
    }
    if {$launch_clock eq $capture_clock} {
      return ""
    }
    if {$launch_level eq "top"} {
      return "clk_core and clk_half"
    }
    return "clk_core and clk_phy"
  }

  # Capturing pins of each kind: within a level, the endpoints of paths from one clock to the
  # other, as the timer finds them; across levels, the endpoints behind a partition's input
  # pins and the endpoints that its output pins reach. Each one's launching registers are
  # then the startpoints of its fan-in that belong to the other clock or level.
  proc crossing_ends {from_clock to_clock} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from_clock] -to [get_clocks $to_clock] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    return $ends
  }

  set ends [concat [crossing_ends clk_core clk_half] [crossing_ends clk_half clk_core]]
  foreach partition $partitions {
    set index [string index [get_full_name $partition] end]
    set ends [concat $ends [crossing_ends clk_core clk_phy$index] [crossing_ends clk_phy$index clk_core]]
    set ends [concat $ends [get_fanout -from [get_pins -of_objects $partition -filter "direction == input"] -flat -endpoints_only]]
    set ends [concat $ends [get_fanout -from [get_pins -of_objects $partition -filter "direction == output"] -flat -endpoints_only]]
  }

  set pairs {}
  set fanins 0
  set done {}
  foreach end $ends {
    set end_name [get_full_name $end]
    if {[dict exists $done $end_name] || ![regexp {^(.*)/([^/]+)$} $end_name -> capture pin_name] || $pin_name in {SI SE}} {
      continue
    }
    dict set done $end_name 1
    if {[dict exists $registers $capture]} {
      lassign [dict get $registers $capture] capture_level capture_clock capture_arrival
    } elseif {[dict exists $banks $capture]} {
      set capture_level top
      set capture_clock clk_half
      set clock_pin [expr {[regexp {^w[a-z_]*(\[[0-9]+\])?$} $pin_name] ? "wclk" : "rclk"}]
      set capture_arrival [dict get $banks $capture $clock_pin]
    } else {
      continue
    }
    incr fanins
    foreach start [get_fanin -to $end -flat -startpoints_only] {
      if {![regexp {^(.*)/[^/]+$} [get_full_name $start] -> launch]} {
        continue
      }
      if {[dict exists $registers $launch]} {
        lassign [dict get $registers $launch] launch_level launch_clock launch_arrival
      } elseif {[dict exists $banks $launch]} {
        set launch_level top
        set launch_clock clk_half
        set launch_arrival [dict get $banks $launch rclk]
      } else {
        continue
      }
      set kind [pair_kind [list $launch_level $launch_clock] [list $capture_level $capture_clock]]
      if {$kind ne ""} {
        dict set pairs [list $launch $capture] [list $kind $launch_clock $capture_clock $launch_arrival $capture_arrival]
      }
    }
  }
  puts "crossing endpoints: $fanins"
  if {[dict size $pairs] == 0} {
    error "flat timing: no crossing register pair found"
  }
  set stream [open $out_dir/crossing_pairs_$scene.tsv w]
  puts $stream "scene\tkind\tlaunch\tcapture\tlaunch clock\tcapture clock\tlaunch arrival\tcapture arrival"
  dict for {key info} $pairs {
    lassign $info kind launch_clock capture_clock launch_arrival capture_arrival
    puts $stream [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $scene $kind {*}$key $launch_clock $capture_clock $launch_arrival $capture_arrival]
  }
  close $stream
  puts "crossing pairs: [dict size $pairs], in $out_dir/crossing_pairs_$scene.tsv"
}

# The figures file comes last, so that make keeps no scene whose session stopped early
file rename -force $out_dir/flat_$scene.tsv.part $out_dir/flat_$scene.tsv
