set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_port.tcl

read_db $::env(RESULTS_DIR)/global.odb
set ::clock_tree_built 1
read_constraints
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

# EXTRACTION FOR THE THRESHOLD SWAPS
# Extraction comes after the database is written, since it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/routed.spef
read_spef $results_dir/routed.spef
report_timing_figures $results_dir/routed_timing.rpt

# STAGE CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
gate_stage $results_dir/routed_checks.rpt
