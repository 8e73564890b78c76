set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/settings_rlb_top.tcl

# Release 2.1's final top is the start. Cells and fill keep their places and sizes; the
# change is made from spares and new wiring alone.
read_partition_views
read_db $::env(START_DB)
set ::clock_tree_built 1
read_scene_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# REFERENCE REGISTERS
# The patched synthesis must hold exactly the start's registers, and its changed registers
# must be exactly those rebuilt below.
proc netlist_registers {file_name} {
  set names {}
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*((?:DFF|SDF)\w*)\s+\\(\S+)\s*\(} $line -> master name]} {
      lappend names $name
    }
  }
  close $stream
  return [lsort $names]
}

set start_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]] && [regexp {^(DFF|SDF)} [$master getName]]} {
    lappend start_registers [$inst getName]
  }
}
set reference_registers [netlist_registers $::env(REFERENCE_NETLIST)]
set start_registers [lmap name [lsort $start_registers] {string map {\\ {}} $name}]
foreach name $reference_registers {
  if {[lsearch -sorted -exact $start_registers $name] < 0} {
    error "the reference netlist's register $name is not in the start database"
  }
}
foreach name $start_registers {
  if {[lsearch -sorted -exact $reference_registers $name] < 0} {
    error "the start database's register $name is not in the reference netlist"
  }
}
puts "registers: [llength $start_registers] in both netlists"

set changed {}
set stream [open $::env(CHANGED_REGISTERS)]
while {[gets $stream line] >= 0} {
  if {$line ne "" && ![string match #* $line]} {
    lappend changed $line
  }
}
close $stream
set rebuilt {}
foreach bit {0 1} {
  lappend rebuilt "u_apb_regs.apb_prdata\[$bit\]\$_DFF_P_"
}
foreach bit {9 10} {
  lappend rebuilt "u_config_core.cfg_gap_timeout\[$bit\]\$_DFFE_PP_"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend rebuilt "u_event_counters.rtx_requests\[$bit\]\$_DFF_P_"
}
if {[lsort $changed] ne [lsort $rebuilt]} {
  error "the patched synthesis changes [lsort $changed], and this stage rebuilds [lsort $rebuilt]"
}

# NETLIST QUERIES
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

# The output pin of the first cell behind a net that is not a buffer
proc logic_driver_pin {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $inst A]
  }
}

proc logic_driver {net} {
  return [[logic_driver_pin $net] getInst]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "$what is [$inst getName] ([[$inst getMaster] getName]), not $pattern"
  }
}

proc expect_register_output {net register pin} {
  set driver [logic_driver_pin $net]
  if {[[$driver getInst] getName] ne [database_name $register] || [[$driver getMTerm] getName] ne $pin} {
    error "net [$net getName] comes from [[$driver getInst] getName]/[[$driver getMTerm] getName], not $register/$pin"
  }
}

# SPARES
# The nearest free spare of a function to a point. Its inputs leave the tie net, and it is
# no longer kept from the tools.
set taken {}
set touched_nets {}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc take_spare {function x y} {
  set best {}
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_${function}(_\\d+)?\$" $name] || [dict exists $::taken $name]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no free $function spare left"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict set ::taken [$best getName] [format %.1f [expr {double($best_distance) / $dbu}]]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  return $best
}

proc pins_centre {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}

# A spare gate on the given input nets, driving a new net. It is the free spare nearest the
# pins of the nets named in `near`, or else of its input nets.
proc spare_gate {function name inputs {near {}}} {
  if {[llength $near] == 0} {
    set near [dict values $inputs]
  }
  lassign [pins_centre $near] x y
  set inst [take_spare $function $x $y]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create [ord::get_db_block] "metal_$name"]
  [$inst findITerm Y] connect $output
  touch $output
  lappend ::built [list $name $inst]
  return $output
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The given loads move to another net
proc move_loads {pins from to} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
}

set built {}

# ID
# Each read-data bit loads the response bit while R_n is low and the ID bit while T_n is
# low: bit 0 keeps only its response term and bit 1 gains the ID term.
set data_0 [find_inst "u_apb_regs.apb_prdata\[0\]\$_DFF_P_"]
set data_1 [find_inst "u_apb_regs.apb_prdata\[1\]\$_DFF_P_"]
set gate_0 [logic_driver [pin_net $data_0 D]]
set gate_1 [logic_driver [pin_net $data_1 D]]
expect_master $gate_0 OAI21* "the driver of apb_prdata\[0\]"
expect_master $gate_1 NOR2* "the driver of apb_prdata\[1\]"
set response_0_n [pin_net $gate_0 A1]
set response_1_n [pin_net $gate_1 A]
expect_register_output $response_0_n "u_config_core.response_data\[0\]\$_DFFE_PP_" QN
expect_register_output $response_1_n "u_config_core.response_data\[1\]\$_DFFE_PP_" QN
set response_load_n [pin_net $gate_0 A2]
set id_load_n [pin_net $gate_0 B]

set loads_0 [input_pins [pin_net $gate_0 Y]]
set loads_1 [input_pins [pin_net $gate_1 Y]]
set data_0_next [spare_gate nor2 prdata_0_next [list A $response_0_n B $response_load_n] [list [pin_net $gate_0 Y]]]
move_loads $loads_0 [pin_net $gate_0 Y] $data_0_next
set data_1_next [spare_gate oai21 prdata_1_next [list A1 $response_1_n A2 $response_load_n B $id_load_n] [list [pin_net $gate_1 Y]]]
move_loads $loads_1 [pin_net $gate_1 Y] $data_1_next

# GAP_TIMEOUT
# Both bits load their default when `defaults` is high, the AO21's side input of the load
# term: bit 9 now loads 1 and bit 10 loads 0.
set timeout_9 [find_inst "u_config_core.cfg_gap_timeout\[9\]\$_DFFE_PP_"]
set timeout_10 [find_inst "u_config_core.cfg_gap_timeout\[10\]\$_DFFE_PP_"]
set next_9 [pin_net $timeout_9 D]
set next_10 [pin_net $timeout_10 D]
set gate_9 [logic_driver $next_9]
set gate_10 [logic_driver $next_10]
expect_master $gate_9 AO32* "the driver of cfg_gap_timeout\[9\]"
expect_master $gate_10 AO32* "the driver of cfg_gap_timeout\[10\]"
set load_gate [logic_driver [pin_net $gate_9 A1]]
expect_master $load_gate AO21* "the load term of cfg_gap_timeout"
if {[logic_driver [pin_net $gate_10 A1]] ne $load_gate} {
  error "cfg_gap_timeout\[9\] and \[10\] load on different terms"
}
set defaults [pin_net $load_gate B]

set old_9 [pin_net $gate_9 Y]
set old_10 [pin_net $gate_10 Y]
set loads_9 [input_pins $old_9]
set loads_10 [input_pins $old_10]
set set_9_n [spare_gate nor2 gap_timeout_9_set_n [list A $old_9 B $defaults] [list $next_9]]
set set_9 [spare_gate inv gap_timeout_9_next [list A $set_9_n] [list $next_9]]
move_loads $loads_9 $old_9 $set_9
set keep_10_n [spare_gate inv gap_timeout_10_keep_n [list A $old_10] [list $next_10]]
set clear_10 [spare_gate nor2 gap_timeout_10_next [list A $keep_10_n B $defaults] [list $next_10]]
move_loads $loads_10 $old_10 $clear_10

# RTX_REQUESTS
# The counter adds the request register's true output, an inverter behind its QN. That
# inverter's net gets a new driver that holds the increment off at all ones.
set request [find_inst "u_event_counters.rtx_request_q\$_SDFF_PP0_"]
set request_n [pin_net $request QN]
set inverters {}
foreach iterm [$request_n getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  error "rtx_request_q drives [llength $inverters] inverters, not one"
}
set increment [pin_net [lindex $inverters 0] Y]

set counter_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend counter_n [pin_net [find_inst "u_event_counters.rtx_requests\[$bit\]\$_DFF_P_"] QN]
}
set partial {}
foreach quarter {0 1 2 3} {
  set inputs {}
  foreach pin {A B C D} bit [lrange $counter_n [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] {
    lappend inputs $pin $bit
  }
  lappend partial [spare_gate or4 rtx_requests_zero_$quarter $inputs]
}
set below_all_ones [spare_gate or4 rtx_requests_below_all_ones [list A [lindex $partial 0] B [lindex $partial 1] C [lindex $partial 2] D [lindex $partial 3]] [list $increment]]
set all_ones [spare_gate inv rtx_requests_all_ones [list A $below_all_ones] [list $increment]]

# The new gate drives the counter's increment net in the old inverter's place: the request
# while the count is below all ones
set old_inverter [lindex $inverters 0]
lassign [pins_centre [list $increment]] x y
set gate [take_spare nor2 $x $y]
[$gate findITerm A] connect $request_n
[$gate findITerm B] connect $all_ones
touch $request_n
touch $all_ones
[$old_inverter findITerm Y] disconnect
[$gate findITerm Y] connect $increment
touch $increment
lappend built [list rtx_requests_increment $gate]

# Spare inputs left on the tie net, and the tie nets of the groups taken
dict for {name distance} $taken {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      set group [lindex [split $name _] 1]
      set tie [$block findNet "spare_${group}_low"]
      $iterm connect $tie
      touch $tie
    }
  }
}

set stream [open $results_dir/metal_cells.rpt w]
puts $stream "function\tspare\tmaster\tx_um\ty_um\tdistance_um"
foreach item $built {
  lassign $item function inst
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $function [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $taken [$inst getName]]]
}
close $stream
puts "spares taken: [dict size $taken], nets touched: [dict size $touched_nets]"

# EDITED DATABASE
# The changed nets go to the route stage, which routes them alone
set stream [open $results_dir/changed_nets.txt w]
puts $stream "# nets whose pins the metal-only edit changed"
foreach name [lsort [dict keys $touched_nets]] {
  puts $stream $name
}
close $stream
# The old gates whose loads all moved stay in place with their outputs unloaded
set stream [open $results_dir/dead_outputs.txt w]
foreach inst [list $gate_0 $gate_1 $old_inverter] {
  puts $stream "[$inst getName]/Y"
}
close $stream
set stream [open $results_dir/rebuilt_registers.txt w]
foreach name $rebuilt {
  puts $stream $name
}
close $stream
global_connect
write_db $results_dir/edited.odb
