set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/settings_rlb_top.tcl

read_partition_views
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_scene_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route_without_overflow $results_dir/global_congestion.rpt

# TIMING ON GLOBAL ROUTES
# Setup only. Global routes price the clock wires higher than extraction does (the top's
# clk_core spread reads 31 ps here against 23 ps routed), and hold repair on them put in
# 3,621 buffers that the extracted layout did not need: without them the routed hold was
# +8.0 ps at FF where it was +6.8 ps with them. The ECO stage mends the last hold misses.
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# The partition inputs' budgets again, on global routes: at the tree stage's estimates they
# read some 30 ps more than after extraction (run 13)
set_dont_touch [pad_partition_inputs $partition_input_budgets $partition_input_allowance $partition_input_pad \
  $::env(PARTITION_CLOCKS) {detailed_placement; global_route_without_overflow $results_dir/global_congestion.rpt; estimate_parasitics -global_routing}]
check_placement

# Repaired cells get their routes anew
global_route_without_overflow $results_dir/global_congestion.rpt
estimate_parasitics -global_routing

write_db $results_dir/global.odb
write_def $results_dir/global.def

# REPORTS
set clock_drivers [list [get_full_name [get_cells $divider_flop]]]
set figures [report_top_clocks $results_dir/global_clocks.rpt $clock_drivers $::env(PARTITION_CLOCKS)]
report_timing_figures $results_dir/global_timing.rpt
report_checks -path_delay max -scenes func_slow -format full_clock -group_path_count 3 > $results_dir/global_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/global_hold.rpt
report_design_area > $results_dir/global_area.rpt

# STAGE CHECKS
pass_unloaded_inputs
set faults {}
foreach scene {func_slow func_fast} {
  set faults [concat $faults [top_clock_faults $figures $scene $crossing_skew_limit $hierarchy_skew_limit]]
}
gate_stage $results_dir/global_checks.rpt $faults
