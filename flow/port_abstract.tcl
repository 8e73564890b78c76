set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_port.tcl

read_db $::env(RESULTS_DIR)/placed.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# The top's own drivers stand at the pins, so the view counts none of its own.
# The copy sources the grade from beside the original.
set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
set stream [open $::env(SDC_FILE)]
set lines {}
foreach line [split [read $stream] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend lines [string map [list {[file dirname [file normalize [info script]]]} $sdc_dir] $line]
  }
}
close $stream
set view_sdc $results_dir/view.sdc
set stream [open $view_sdc w]
puts $stream [join $lines "\n"]
close $stream
read_sdc $view_sdc
estimate_parasitics -placement

# ABSTRACT
# Every routing layer of the partition is blocked over its die, wired yet or not.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
for {set level [[$tech findLayer M1] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  odb::dbObstruction_create $block [$tech findRoutingLayer $level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $results_dir/rlb_port_placed.lef
write_timing_model -library_name rlb_port_placed_$::env(LIB_CORNER) $results_dir/rlb_port_placed_$::env(LIB_CORNER).lib
