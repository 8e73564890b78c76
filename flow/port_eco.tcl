set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/threshold_swaps.tcl
source $flow_dir/settings_rlb_port.tcl

# Setup slack sought by the swaps at the slow corner, and the hold slack that every swap
# must leave (ps)
set eco_setup_reserve 10
set eco_hold_reserve 2
# Least setup slack that a hold swap may leave over the whole partition at the slow corner (ps)
set eco_hold_setup_floor 3

read_db $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
read_constraints
read_spef $results_dir/routed.spef

# THRESHOLD SWAPS
# The port budgets stand in the constraints, so the path's own hold at the fast corner is
# all that a setup swap must keep.
proc always_kept {endpoint} {
  return 1
}
set swaps [swap_for_setup $eco_setup_reserve $eco_hold_reserve {func_fast shift_fast} always_kept]
lappend swaps {*}[swap_for_hold $eco_hold_reserve {func_fast shift_fast} $eco_hold_setup_floor]
write_swaps $results_dir/eco_swaps.rpt $swaps

# FINAL DATABASE
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_timing_figures $results_dir/final_timing.rpt
set crossing_gap [report_clock_figures $results_dir/final_clocks.rpt [list [get_full_name [get_cells $divider_flop]]]]
report_checks -path_delay max -scenes func_slow -format full_clock -group_path_count 3 > $results_dir/final_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/final_hold.rpt
report_design_area > $results_dir/final_area.rpt

# STAGE CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
gate_stage $results_dir/final_checks.rpt [crossing_gap_faults $crossing_gap $crossing_skew_limit]
