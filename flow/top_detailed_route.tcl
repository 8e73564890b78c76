set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/settings_rlb_top.tcl

read_partition_views
read_db $::env(RESULTS_DIR)/global.odb
set ::clock_tree_built 1
read_scene_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE AGAIN
# The database keeps the placement that the global route stage judged, and the same route
# on it gives the detailed router its guides.
global_route
estimate_parasitics -global_routing

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results_dir/route_drc.rpt -verbose 1

# FILL
# Every row is filled, and fill cells take their supplies from the grid
filler_placement $fill_cells
global_connect
check_placement

write_db $results_dir/routed.odb
write_def $results_dir/routed.def
write_verilog $results_dir/routed.v

# SIGN-OFF VIEW OF THE ROUTE
# Extraction comes after the database is written, since it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/routed.spef
read_spef $results_dir/routed.spef
report_timing_figures $results_dir/routed_timing.rpt
set clock_drivers [list [get_full_name [get_cells $divider_flop]]]
set figures [report_top_clocks $results_dir/routed_clocks.rpt $clock_drivers $::env(PARTITION_CLOCKS)]
report_checks -path_delay max -scenes func_slow -format full_clock -group_path_count 3 > $results_dir/routed_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/routed_hold.rpt
report_design_area > $results_dir/routed_area.rpt

# Outputs to the partitions against the partitions' hold budgets, at the fast corner
set stream [open $results_dir/routed_partition_inputs.rpt w]
puts $stream "scene\tleast arrival at a partition input after its mean register arrival\tbudget\tinput"
set input_faults {}
foreach {scene budget} $partition_input_budgets {
  lassign [partition_input_margin $scene $::env(PARTITION_CLOCKS)] margin where
  puts $stream [format "%s\t%.1f\t%s\t%s" $scene $margin $budget $where]
  if {$margin < $budget} {
    lappend input_faults "a top output reaches $where [format %.1f $margin] ps after the partition's mean register arrival in $scene, under its budget of $budget ps"
  }
}
close $stream
puts [exec cat $results_dir/routed_partition_inputs.rpt]

# STAGE CHECKS
pass_unloaded_inputs
set faults {}
foreach scene {func_slow func_fast} {
  set faults [concat $faults [top_clock_faults $figures $scene $crossing_skew_limit $hierarchy_skew_limit]]
}
set faults [concat $faults $input_faults]
check_power_grid -net VDD
check_power_grid -net VSS
gate_stage $results_dir/routed_checks.rpt $faults
