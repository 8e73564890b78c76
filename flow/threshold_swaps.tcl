# THRESHOLD SWAPS ON A ROUTED LAYOUT
# A swap changes a cell to another threshold of the same footprint and pins, so placement
# and wires stay valid and only a new GDS follows.
# The weak sizes stay out of every swap, as they stay out of new cells (setup.tcl), and the
# hold cells keep the threshold that hold repair gave them.
proc barred_master {master_name} {
  return [expr {[string match {*x1p*_ASAP7*} $master_name] || [string match {*xp*_ASAP7*} $master_name]}]
}

proc faster_master {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "*$from" $master_name]} {
      set master [string range $master_name 0 end-[string length $from]]$to
      return [expr {[barred_master $master] ? "" : $master}]
    }
  }
  return {}
}

proc slower_master {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match "*$from" $master_name]} {
      set master [string range $master_name 0 end-[string length $from]]$to
      return [expr {[barred_master $master] ? "" : $master}]
    }
  }
  return {}
}

proc worst_path_slack {scenes path_delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scenes -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc path_cells {path {registers 0}} {
  set block [ord::get_db_block]
  set delays {}
  set previous {}
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name]} {
      set inst [$block findInst $inst_name]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
      if {$term ne "NULL" && [$term isOutputSignal] && ($registers || ![[$inst getMaster] isSequential])} {
        # A path's first point is its launching register's output, whose delay is not parted here
        lappend delays [list $inst_name [expr {$previous eq "" ? 0.0 : $arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $delays]
}

proc endpoint_slack {endpoint scene path_delay} {
  set paths [find_timing_paths -path_delay $path_delay -scenes $scene -to $endpoint]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

proc swap_master {cell_name master_name} {
  set inst [[ord::get_db_block] findInst $cell_name]
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $cell_name] [get_lib_cells */$master_name]
  $inst setDoNotTouch $touched
}

# SETUP
# A cell on a path that misses the reserve at the slow corner takes the next faster
# threshold, RVT to LVT to SLVT, one cell at a time from the slowest. A swap is kept only
# while the path's own hold keeps the hold reserve in every fast scene and the command
# prefix keep_check, given the endpoint, returns 1. Returns the swaps made.
proc swap_for_setup {setup_reserve hold_reserve hold_scenes keep_check} {
  set block [ord::get_db_block]
  set swaps {}
  # A swap leaves the timer's path objects stale, so the endpoints are taken first and each
  # path is found again when its turn comes.
  set misses [find_timing_paths -path_delay max -scenes func_slow -slack_max $setup_reserve -group_path_count 1000 -endpoint_path_count 1]
  puts "setup endpoints under [format %.1f $setup_reserve] ps at the slow corner: [llength $misses]"
  set endpoints [lmap path $misses {get_property $path endpoint}]
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set paths [find_timing_paths -path_delay max -scenes func_slow -to $endpoint]
    if {[llength $paths] == 0} {
      continue
    }
    foreach row [path_cells [lindex $paths 0]] {
      set cell_name [lindex $row 0]
      while {[endpoint_slack $endpoint func_slow max] < $setup_reserve} {
        set old_master [[[$block findInst $cell_name] getMaster] getName]
        set new_master [faster_master $old_master]
        if {$new_master eq ""} {
          break
        }
        swap_master $cell_name $new_master
        set kept [{*}$keep_check $endpoint]
        foreach scene $hold_scenes {
          if {[endpoint_slack $endpoint $scene min] < $hold_reserve} {
            set kept 0
          }
        }
        if {!$kept} {
          swap_master $cell_name $old_master
          break
        }
        lappend swaps [list $cell_name $old_master $new_master]
      }
    }
    puts "[format %.1f [endpoint_slack $endpoint func_slow max]] ps at $name"
  }
  return $swaps
}

# HOLD
# A cell on a path that misses the reserve in a fast scene, its launching register
# included, takes the next slower threshold, SLVT to LVT to RVT, one cell at a time from
# the slowest, as long as setup keeps the floor at the slow corner over the whole design.
proc swap_for_hold {hold_reserve hold_scenes setup_floor} {
  set block [ord::get_db_block]
  set swaps {}
  set misses [find_timing_paths -path_delay min -scenes $hold_scenes -slack_max $hold_reserve -group_path_count 1000 -endpoint_path_count 1]
  puts "hold endpoints under [format %.1f $hold_reserve] ps at the fast corner: [llength $misses]"
  set floor [expr {min($setup_floor, [worst_path_slack func_slow max])}]
  set endpoints [lmap path $misses {get_property $path endpoint}]
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set paths [find_timing_paths -path_delay min -scenes $hold_scenes -to $endpoint]
    if {[llength $paths] == 0} {
      continue
    }
    foreach row [path_cells [lindex $paths 0] 1] {
      set cell_name [lindex $row 0]
      while {[endpoint_hold_slack $endpoint $hold_scenes] < $hold_reserve} {
        set old_master [[[$block findInst $cell_name] getMaster] getName]
        set new_master [slower_master $old_master]
        if {$new_master eq ""} {
          break
        }
        swap_master $cell_name $new_master
        if {[worst_path_slack func_slow max] < $floor} {
          puts "kept $cell_name as $old_master: setup would fall under [format %.1f $floor] ps"
          swap_master $cell_name $old_master
          break
        }
        lappend swaps [list $cell_name $old_master $new_master]
      }
    }
    puts "[format %.1f [endpoint_hold_slack $endpoint $hold_scenes]] ps hold at $name"
  }
  return $swaps
}

proc endpoint_hold_slack {endpoint scenes} {
  set worst 1e30
  foreach scene $scenes {
    set worst [expr {min($worst, [endpoint_slack $endpoint $scene min])}]
  }
  return $worst
}

proc write_swaps {file_name swaps} {
  set stream [open $file_name w]
  puts $stream "cell\tfrom\tto"
  foreach swap $swaps {
    puts $stream [join $swap "\t"]
  }
  close $stream
  puts "threshold swaps: [llength $swaps], listed in $file_name"
}
