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
# the divider and the clock gates, the banks behind their group gates, and the partitions'
# clock pins with the insertion that their timing views give.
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
set first_net [[$block findBTerm clk_core] getNet]
set divider_cells [move_divider_to_net $first_net $divider_flop $clock_mux $divider_flop_master \
  $divider_inverter_master $clock_mux_master $divider_scan_buffer]
set clock_drivers [list [get_full_name [get_cells $divider_flop]]]
detailed_placement

# INSERTION DELAY
# The clk_core registers, ring flops included, are aimed just under the plan's 350 ps
# ceiling at the slow corner, which the neighbours' ring stages assume, by buffers on the
# net of the clk_core pin ahead of the root, the divider and the select. Then clk_half is
# balanced to its clk_core partners: buffers behind the select until the mean clk_half
# arrival at the crossing registers equals the clk_core one at the fast corner, where hold
# is padded. The divider and the select scale apart from the tree between corners, so at
# the slow corner clk_half then arrives some 10 ps after, which setup has room for. Both
# aims are read on placement estimates.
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
set delay_buffers [aim_clock_mean $first_net core_mean $core_insertion_aim $insertion_tolerance $clock_buffer clk_core_delay]
set half_aim [crossing_mean clk_core func_fast $core_crossing]
set half_net [[[[ord::get_db_block] findInst [get_full_name [get_cells $clock_mux]]] findITerm Y] getNet]
set delay_buffers [concat $delay_buffers [aim_clock_mean $half_net [list crossing_mean clk_half func_fast $half_crossing] \
  [format %.1f $half_aim] $insertion_tolerance $clock_buffer clk_half_delay]]
set_dont_touch [concat $divider_cells $delay_buffers]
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
