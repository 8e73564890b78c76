set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_top.tcl
source $flow_dir/metal_route.tcl

# The edited top comes as a database, or as a DEF beside the partition's abstract. Its
# changed nets come one a line, with # for comments.
set edited $::env(METAL_EDITED)
if {[file extension $edited] eq ".def"} {
  read_lef $::env(PARTITION_LEF)
  read_def $edited
} else {
  read_db $edited
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set names {}
set stream [open $::env(METAL_CHANGED_NETS)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend names $line
  }
}
close $stream

lassign [split $signal_layers -] bottom_layer top_layer
set faults [route_changed_nets $names $results_dir $bottom_layer $top_layer]

write_db $results_dir/metal_routed.odb
write_def $results_dir/metal_routed.def
write_verilog $results_dir/metal_routed.v

# STAGE CHECKS
# No constraints are read here, so the route ran without timing and the checks are the
# route's own and the supply connections. The revision's timing stage judges the result.
set faults [concat $faults [unconnected_supplies]]
set stream [open $results_dir/metal_route_checks.rpt w]
foreach fault $faults {
  puts $stream $fault
}
close $stream
if {[llength $faults] > 0} {
  error "metal route checks failed: [lrange $faults 0 4]"
}
