# METAL-ONLY ROUTE
# Routes the named nets of a routed design and no other. Every other net with wiring is
# held with its wire type set to FIXED during the route and gets its own type back after
# it, so that its wiring and its DEF text stay exactly as they were. Without the hold the
# router moves neighbours to make way. A listed net that the edit removed is reported as
# such. Returns the faults, and writes the nets, markers and figures to the results folder.
proc route_changed_nets {names results_dir bottom_layer top_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set removed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend removed $name
      continue
    }
    if {[$net isSpecial]} {
      error "changed net $name is a special net"
    }
    dict set changed $name $net
  }
  if {[dict size $changed] == 0} {
    error "none of the changed nets is in the design"
  }
  set start [clock milliseconds]

  # HOLD
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    lappend held $net [$net getWireType]
    $net setWireType FIXED
  }

  # ROUTE
  set old_length {}
  global_route -start_incremental
  dict for {name net} $changed {
    set wire [$net getWire]
    dict set old_length $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results_dir/metal_route_drc_routing.rpt -verbose 1
  set router_markers [detailed_route_num_drvs]

  # RELEASE
  foreach {net type} $held {
    $net setWireType $type
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  # CHECKS
  # The router's markers at the end of its route, then a check of the whole design with
  # every wire of its own type again
  set faults {}
  if {$router_markers > 0} {
    lappend faults "the route ended with $router_markers markers, listed in $results_dir/metal_route_drc_routing.rpt"
  }
  drt::check_drc -output_file $results_dir/metal_route_drc.rpt
  set stream [open $results_dir/metal_route_drc.rpt]
  set design_markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
  if {$design_markers > 0} {
    lappend faults "the design holds $design_markers markers, listed in $results_dir/metal_route_drc.rpt"
  }

  set stream [open $results_dir/metal_route_nets.rpt w]
  puts $stream "net\tpins\twire_before_um\twire_after_um"
  dict for {name net} $changed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {$pins >= 2 && $wire eq "NULL"} {
      lappend faults "changed net $name has $pins pins and no wire"
    }
    puts $stream [format "%s\t%d\t%.3f\t%.3f" $name $pins [expr {double([dict get $old_length $name]) / $dbu}] [expr {double($length) / $dbu}]]
  }
  foreach name $removed {
    puts $stream "$name\tremoved\t\t"
  }
  close $stream

  set stream [open $results_dir/metal_route.rpt w]
  puts $stream "changed nets routed\t[dict size $changed]"
  puts $stream "changed nets removed by the edit\t[llength $removed]"
  puts $stream "nets held\t[expr {[llength $held] / 2}]"
  puts $stream "router markers at the end of the route\t$router_markers"
  puts $stream "markers in the whole design\t$design_markers"
  puts $stream "route time (s)\t[format %.1f $seconds]"
  close $stream
  puts [exec cat $results_dir/metal_route.rpt]
  return $faults
}
