set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_port.tcl

read_db $::env(RESULTS_DIR)/final.odb

# ABSTRACT
# Every routing layer of the partition is blocked over its die, so that the top routes
# over it on M7 alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
for {set level [[$tech findLayer M1] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  odb::dbObstruction_create $block [$tech findRoutingLayer $level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $results_dir/rlb_port.lef
