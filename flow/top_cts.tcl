set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/settings_rlb_top.tcl

read_partition_views
read_db $::env(RESULTS_DIR)/placed.odb
read_scene_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# RING FLOPS
# The placed layout holds the ring stages in their columns, but the regions that held
# them there go before the placed database is written. Locked from here on, the flops
# keep their places through every later legalization, which would otherwise push east
# flops out of their column.
set ring_flops 0
foreach inst [$block getInsts] {
  if {[string match {u_ring_[we]*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus LOCKED
    incr ring_flops
  }
}
puts "ring flops locked: $ring_flops"

# PORT BUFFERS
set_dont_touch [buffer_bare_ports $port_buffer $unbuffered_ports]

# DETAILED PLACEMENT
# Slew, load and fanout repair. Ports under case analysis are buffered too, so that scan_en
# gets its buffer tree.
repair_design -case_ports
detailed_placement
optimize_mirroring
check_placement

# CLOCK TREE
# One tree from the clk_core pin over both clocks: the builder takes the registers behind
# the divider and the clock gates and the banks behind their group gates. The partitions'
# registers sit some 245 ps behind their clk_core pins, their own tree and the delay that
# balances it to clk_phy, and the builder reaches the pins no sooner than 115 ps after the
# clk_core pin. Balanced into the tree, they would hold the top's registers some 20 ps
# over their 350 ps ceiling, so the pins leave the tree while it is built and are hung on
# it after, where it reaches them soonest. Until then the clk_phyN clocks have no source
# (STA-1062).
set first_net [[$block findBTerm clk_core] getNet]
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set iterm [$inst findITerm clk_core]
    if {[$iterm getNet] ne $first_net} {
      error "[$inst getName]/clk_core is not on the net of the clk_core pin"
    }
    $iterm disconnect
    lappend partition_clock_pins $iterm
  }
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_skew_limit

# Each loop buffer drives its partition's clk_phy and the forwarded phyN_clk alone, so that
# the PHY and the partition see one clock edge. The buffers that the builder put between
# are taken out.
set loop_buffers {}
foreach name $phy_clock_buffers {
  set net [[[$block findInst $name] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [$inst getName] ni $phy_clock_buffers} {
      lappend loop_buffers [$inst getName]
    }
  }
}
if {[llength $loop_buffers] > 0} {
  remove_buffers {*}$loop_buffers
}
puts "buffers taken out of the clk_phy loops: [llength $loop_buffers]"

# Divider on the net of the clk_core pin
set divider_cells [move_divider_to_net $first_net $divider_flop $clock_mux $divider_flop_master \
  $divider_inverter_master $clock_mux_master $divider_scan_buffer]
set clock_drivers [list [get_full_name [get_cells $divider_flop]]]

# PARTITION TRUNK
# The partitions' clock pins get a tree of their own, from a buffer on the net of the
# clk_core pin, built for the four pins alone. It reaches them about as soon as the
# register tree could, and their registers then lag the top's by what the pins' distance
# from the clk_core pin costs, which the hierarchy's 100 ps allows.
set partition_pin_names {}
foreach iterm $partition_clock_pins {
  $iterm connect $first_net
  lappend partition_pin_names "[[$iterm getInst] getName]/clk_core"
}
set pin_box [[$block findBTerm clk_core] getBBox]
set dbu [$block getDbUnitsPerMicron]
set trunk_root [insert_buffer -load_pins [get_pins $partition_pin_names] -buffer_cell $clock_buffer \
  -buffer_name partition_clock_root -net_name partition_clock \
  -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 2.0}]]]
set trunk_net [[[$block findInst [get_full_name $trunk_root]] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [get_nets [$trunk_net getName]] -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $clock_skew_limit

# INSERTION DELAY
# The clk_core registers, ring flops included, are aimed just under the plan's 350 ps
# ceiling at the slow corner, which the neighbours' ring stages assume, by buffers ahead of
# the register tree's root. The divider, the select's bypass input and the partitions'
# trunk stay on the net of the clk_core pin. Then clk_half is balanced to its clk_core
# partners: buffers behind the select until the mean clk_half arrival at the crossing
# registers equals the clk_core one at the fast corner, where hold is padded. The divider
# and the select scale apart from the tree between corners, so at the slow corner clk_half
# then arrives some 10 ps after, which setup has room for. Both aims are read on placement
# estimates.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
set partitions [lmap cell [get_cells -filter "ref_name == rlb_port" *] {get_full_name $cell}]
set skip [concat $clock_drivers $partitions]
proc core_mean {} {
  set_mode func_slow
  set arrivals [register_arrivals clk_core func_slow $::skip]
  return [lindex [arrival_range $arrivals [dict keys $arrivals]] 1]
}
set_mode func_slow
set core_crossing [crossing_registers clk_core clk_half]
set half_crossing [crossing_registers clk_half clk_core]
proc crossing_mean {clock_name scene registers} {
  set_mode $scene
  return [lindex [arrival_range [register_arrivals $clock_name $scene $::skip] $registers] 1]
}
set delay_buffers [aim_clock_mean $first_net core_mean $core_insertion_aim $insertion_tolerance $clock_buffer clk_core_delay \
  clk*]
set half_aim [crossing_mean clk_core func_fast $core_crossing]
set half_net [[[[ord::get_db_block] findInst [get_full_name [get_cells $clock_mux]]] findITerm Y] getNet]
set delay_buffers [concat $delay_buffers [aim_clock_mean $half_net [list crossing_mean clk_half func_fast $half_crossing] \
  [format %.1f $half_aim] $insertion_tolerance $clock_buffer clk_half_delay]]

# SHIFT BALANCE
# In shift the select passes clk_core on its bypass input and the divider drops out, so the
# clk_half registers would lead the clk_core ones by the divider's delay, some 40 ps at FF,
# and pull the register that the port budgets count from ahead of the rest. Buffers ahead
# of the bypass input bring the mean of those registers to the clk_core registers' mean at
# the fast corner in shift. Func never passes the bypass input.
set half_registers [dict keys [register_arrivals clk_half func_fast $skip]]
set core_registers [dict keys [register_arrivals clk_core func_fast $skip]]
proc shift_gap {} {
  set_mode shift_fast
  set arrivals [register_arrivals clk_core shift_fast $::skip]
  return [expr {[lindex [arrival_range $arrivals $::core_registers] 1] - [lindex [arrival_range $arrivals $::half_registers] 1]}]
}
set gap [shift_gap]
puts "shift: clk_half registers lead the clk_core registers by [format %.1f $gap] ps at the fast corner"
set bypass_buffers {}
while {$gap > $insertion_tolerance && [llength $bypass_buffers] < 6} {
  set buffer [insert_buffer -load_pins [get_pins $clock_mux/B1] -buffer_cell $clock_buffer -buffer_name clk_half_bypass_delay]
  estimate_parasitics -placement
  set next [shift_gap]
  if {-$next > $gap} {
    remove_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    break
  }
  lappend bypass_buffers $buffer
  set gap $next
}
puts "shift: [llength $bypass_buffers] buffers ahead of the bypass input, clk_half registers [format %.1f $gap] ps ahead"
set_mode func_slow

set_dont_touch [concat $divider_cells $delay_buffers $bypass_buffers [list $trunk_root]]
detailed_placement

# TIMING REPAIR IN EVERY SCENE
# The constraints are read again with the tree built, so that port budgets count from the
# registers' mean arrival.
read_scene_constraints
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold_in_two_passes $hold_cells $hold_margin $hold_buffer_percent $port_pin_levels
set_dont_touch [pad_partition_inputs $partition_input_budgets $partition_input_allowance $partition_input_pad \
  $::env(PARTITION_CLOCKS) {estimate_parasitics -placement}]
detailed_placement
check_placement
estimate_parasitics -placement

write_db $results_dir/cts.odb
write_def $results_dir/cts.def

# REPORTS
set partition_clocks $::env(PARTITION_CLOCKS)
set figures [report_top_clocks $results_dir/cts_clocks.rpt $clock_drivers $partition_clocks]
report_timing_figures $results_dir/cts_timing.rpt
report_checks -path_delay max -scenes func_slow -format full_clock -group_path_count 3 > $results_dir/cts_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/cts_hold.rpt
report_design_area > $results_dir/cts_area.rpt

# STAGE CHECKS
pass_unloaded_inputs
set faults {}
foreach scene {func_slow func_fast} {
  set faults [concat $faults [top_clock_faults $figures $scene $crossing_skew_limit $hierarchy_skew_limit]]
}
gate_stage $results_dir/cts_checks.rpt $faults
