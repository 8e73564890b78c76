set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_port.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The target density leaves ten points over the utilization for the clock tree and repair.
set density [expr {$utilization + 0.10}]
global_placement -timing_driven -density $density

# SCAN CHAINS
# Stripes of equal flop count from west to east, stitched after the first placement
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_enable [bterm_net scan_en]
set chains {}
set chain 0
foreach stripe [split_stripes $flops $scan_chains] {
  set ordered [keep_sync_off_end [order_stripe_by_clock $stripe $band]]
  stitch_chain $ordered [bterm_net "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"] $scan_enable
  lappend chains $ordered
  incr chain
}
report_chains $chains $results_dir/chains.rpt

# SPARE CELLS
# Placed once the cells have found their area, fixed, so that placement and every later
# repair work around them
source $flow_dir/spares.tcl
place_spare_groups $spare_mix $spare_group_rows $spare_pitch_x $spare_pitch_y $spare_reach $results_dir/spares.rpt
global_connect
lassign [spare_coverage [spare_group_boxes] 1.0] spare_distance spare_worst_at
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_distance [expr {double($spare_distance) / $dbu}]
set spare_worst_at [lmap value $spare_worst_at {format %.3f [expr {double($value) / $dbu}]}]
puts [format "largest distance from a row site to a spare group: %.1f um at %s" $spare_distance $spare_worst_at]
set spare_faults {}
if {$spare_distance > $spare_reach} {
  lappend spare_faults [format "a row site at %s lies %.1f um from the nearest spare group, over %.1f um" $spare_worst_at $spare_distance $spare_reach]
}

# Placement again with the chains in, then legal rows for the stage checks
global_placement -timing_driven -density $density -incremental
detailed_placement
check_placement

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set stream [open $results_dir/place_timing.rpt w]
puts $stream "clock\tworst setup slack (ps)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $stream "$name\tnone"
    continue
  }
  puts $stream "$name\t[format %.1f [get_property [lindex $paths 0] slack]]"
}
close $stream
report_checks -path_delay max -group_path_count 1 -format end > $results_dir/place_endpoints.rpt
report_checks -path_delay max > $results_dir/place_path.rpt
report_design_area
report_design_area > $results_dir/place_area.rpt

rename_shadowed_nets
write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v

# STAGE CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
gate_stage $results_dir/place_checks.rpt $spare_faults
