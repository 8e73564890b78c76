set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_top.tcl

read_lef $::env(PARTITION_LEF)
read_db $::env(RESULTS_DIR)/final.odb

# ABSTRACT
# Every routing layer of the top is blocked over its die, as at the partition, so that the
# chip routes over the block on the layers above it alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
for {set level [[$tech findLayer M1] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  odb::dbObstruction_create $block [$tech findRoutingLayer $level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rlb_top.lef
