set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_port.tcl

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Overflow stops the stage, so that a congested placement is judged here and not after a
# detailed route.
file delete -force $results_dir/global_congestion.rpt
global_route -congestion_report_file $results_dir/global_congestion.rpt
if {[file exists $results_dir/global_congestion.rpt]} {
  error "global route left overflow, listed in $results_dir/global_congestion.rpt"
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Hold touch-up with buffers alone: the tree stage placed the delay cells where setup has room
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# Repaired cells get their routes anew
global_route -congestion_report_file $results_dir/global_congestion.rpt
if {[file exists $results_dir/global_congestion.rpt]} {
  error "global route after repair left overflow, listed in $results_dir/global_congestion.rpt"
}
estimate_parasitics -global_routing

# ANTENNAS
# No antenna repair runs here: the kit's technology LEF states no antenna rule and the kit
# has no diode cell, so a check would find nothing by construction.

# REPORTS
report_timing_figures $results_dir/global_timing.rpt
set crossing_gap [report_clock_figures $results_dir/global_clocks.rpt [list [get_full_name [get_cells $divider_flop]]]]
report_checks -path_delay max -scenes func_slow -format full_clock -group_path_count 3 > $results_dir/global_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/global_hold.rpt
report_design_area > $results_dir/global_area.rpt

write_db $results_dir/global.odb
write_def $results_dir/global.def

# STAGE CHECKS
gate_stage $results_dir/global_checks.rpt [crossing_gap_faults $crossing_gap $crossing_skew_limit]
