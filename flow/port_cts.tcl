set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_port.tcl

read_db $::env(RESULTS_DIR)/placed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS
# Each switching port meets a register, a buffer or an inverter first. Where synthesis put a
# gate on the pin, such as the reset gating of a registered input, a buffer goes between.
set block [ord::get_db_block]
set port_buffers {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] in $unbuffered_ports} {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] == ([$term getIoType] eq "OUTPUT") && ![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      set bare [$term getName]
    }
  }
  if {$bare ne ""} {
    puts "port buffer on $bare"
    lappend port_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer]
  }
}
puts "port buffers: [llength $port_buffers] inserted"
set_dont_touch $port_buffers

# DETAILED PLACEMENT
# Slew, load and fanout repair. Ports under case analysis are buffered too, so that scan_en
# gets its buffer tree.
repair_design -case_ports
detailed_placement
optimize_mirroring
check_placement

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_skew_limit

# DIVIDER ON THE FIRST NET
# The divider's output flop and the clock select's bypass input move from their leaves to
# the net of the clk_core pin, ahead of the tree's root, so that clk_phy_out leaves early in
# both modes. The flop, the inverter behind its QN and the select get faster cells, and the
# next flop of the scan chain takes QN through a buffer of its own. A clock buffer drives the
# clk_phy_out pin.
set first_net [[$block findBTerm clk_core] getNet]
set divider [$block findInst [get_full_name [get_cells $divider_flop]]]
set mux [$block findInst [get_full_name [get_cells $clock_mux]]]
connect_iterm $divider CLK $first_net
connect_iterm $mux B1 $first_net

set divider_net [[$divider findITerm QN] getNet]
set inverter [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]
if {[[$inverter findITerm A] getNet] ne $divider_net} {
  error "the clock select's A1 is not driven through one inverter from [$divider getName]/QN"
}
set scan_loads {}
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
    lappend scan_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
lassign [$divider getLocation] x y
insert_buffer -load_pins $scan_loads -buffer_cell $divider_scan_buffer -buffer_name divider_scan_out \
  -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]

replace_cell [get_cells $divider_flop] $divider_flop_master
replace_cell [get_cells [$inverter getName]] $divider_inverter_master
replace_cell [get_cells $clock_mux] $clock_mux_master
set output_buffer [insert_buffer -net [get_nets -of_objects [get_ports clk_phy_out]] -buffer_cell $clock_output_buffer -buffer_name clk_phy_out_driver]
set_dont_touch [concat [get_cells [list $divider_flop [$inverter getName] $clock_mux]] $output_buffer]

# REGISTER TREES BEHIND THE DIVIDER
# The clk_phy registers wait for the divider, the top's loop buffer and their own tree, which
# the constraints hold as clk_phy's source latency. Buffers go ahead of the clk_core root
# until the mean clk_phy and clk_core arrivals at the crossing registers are equal, at the
# slow corner. A gap left either way costs hold padding on every transfer of one direction.
# The last buffer stays only where it brings the means closer.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set clock_drivers [list [get_full_name [get_cells $divider_flop]]]
set core_crossing [crossing_registers clk_core clk_phy]
set phy_crossing [crossing_registers clk_phy clk_core]
proc crossing_gap {} {
  upvar core_crossing core_crossing phy_crossing phy_crossing clock_drivers clock_drivers
  set core_mean [lindex [arrival_range [register_arrivals clk_core func_slow $clock_drivers] $core_crossing] 1]
  set phy_mean [lindex [arrival_range [register_arrivals clk_phy func_slow $clock_drivers] $phy_crossing] 1]
  puts "crossing registers: clk_phy mean [format %.1f $phy_mean] ps, clk_core mean [format %.1f $core_mean] ps"
  return [expr {$phy_mean - $core_mean}]
}
set delay_buffers {}
set gap [crossing_gap]
for {set step 0} {$step < 10 && $gap > $crossing_balance_tolerance} {incr step} {
  set root_inputs {}
  foreach iterm [$first_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $divider && ![string match $clock_mux [[$iterm getInst] getName]]} {
      lappend root_inputs [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set buffer [insert_buffer -load_pins $root_inputs -buffer_cell $clock_buffer -buffer_name clk_core_delay]
  estimate_parasitics -placement
  set last_gap $gap
  set gap [crossing_gap]
  if {$gap < 0 && -$gap > $last_gap} {
    remove_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    set gap [crossing_gap]
    break
  }
  lappend delay_buffers $buffer
}
puts "clk_core delay buffers: [llength $delay_buffers], crossing gap [format %.1f $gap] ps"
set_dont_touch $delay_buffers
detailed_placement

# TIMING REPAIR IN EVERY SCENE
# The constraints are read again with the tree built, so that port budgets count from the
# registers' mean arrival.
read_constraints
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Hold padding takes the kit's delay cells, which the flow otherwise leaves out, where setup
# has room. Their delay grows about three times from the fast to the slow corner, against
# two for buffers, so the paths of the top-facing ports, whose budgets leave little room
# for setup, are padded with buffers in a second pass.
set tight_nets [get_nets -of_objects [concat [get_fanout -from [get_ports $tight_inputs] -pin_levels 1] [get_fanin -to [get_ports $tight_outputs]]]]
set_dont_touch $tight_nets
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
unset_dont_touch $tight_nets
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set crossing_gap [report_clock_figures $results_dir/cts_clocks.rpt $clock_drivers]
report_timing_figures $results_dir/cts_timing.rpt
report_checks -path_delay max -scenes func_slow -format full_clock -group_path_count 3 > $results_dir/cts_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/cts_hold.rpt
report_design_area > $results_dir/cts_area.rpt

write_db $results_dir/cts.odb
write_def $results_dir/cts.def

# STAGE CHECKS
gate_stage $results_dir/cts_checks.rpt [crossing_gap_faults $crossing_gap $crossing_skew_limit]
