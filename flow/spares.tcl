# SPARE CELL GROUPS
# Each group is a block of abutted cells in one row or more, every input on the group's tie
# cell and every output open. The tie net is spare_<group>_low, since a netlist may not give
# a net and the tie cell one name. The groups stand on a staggered grid whose rows are
# spare_pitch_y apart and whose points are spare_pitch_x apart in a row, every other row
# shifted by half a pitch.
# A point goes to the nearest free run of sites in the rows, and is dropped where that lies
# outside its own cell of the grid, inside a macro or partition.

proc spare_box_intervals {block row boxes} {
  set row_box [$row getBBox]
  set intervals {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$y_low < [$row_box yMax] && $y_high > [$row_box yMin] && $x_low < [$row_box xMax] && $x_high > [$row_box xMin]} {
      lappend intervals [list $x_low $x_high]
    }
  }
  return $intervals
}

# Free runs of each row, between macros, partitions, blockages and fixed cells
proc spare_free_runs {block} {
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Runs by row line, bottom to top; a line may hold several rows cut by macros
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken [lsort -integer -index 0 [spare_box_intervals $block $row $blocked]]
    set start [$box xMin]
    set runs {}
    foreach interval $taken {
      lassign $interval low high
      if {$low > $start} {
        lappend runs [list $row $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < [$box xMax]} {
      lappend runs [list $row $start [$box xMax]]
    }
    dict lappend lines [$box yMin] {*}$runs
    if {![dict exists $lines [$box yMin]]} {
      dict set lines [$box yMin] {}
    }
  }
  set sorted {}
  foreach y [lsort -integer [dict keys $lines]] {
    lappend sorted [dict get $lines $y]
  }
  return $sorted
}

# The nearest place for a group of `height` lines, each `width` wide: the first line's index,
# the left edge and the distance of the group's centre from the target
proc spare_nearest_spot {lines target_x target_y width height} {
  set best {}
  set best_distance 1e30
  for {set line 0} {$line + $height <= [llength $lines]} {incr line} {
    set first [lindex $lines $line 0 0]
    set last [lindex $lines [expr {$line + $height - 1}] 0 0]
    if {$first eq "" || $last eq ""} {
      continue
    }
    set dy [expr {abs(([[$first getBBox] yMin] + [[$last getBBox] yMax]) / 2 - $target_y)}]
    if {$dy >= $best_distance} {
      continue
    }
    # Intervals free on every line of the group
    set common {}
    foreach run [lindex $lines $line] {
      lappend common [lrange $run 1 2]
    }
    for {set other 1} {$other < $height} {incr other} {
      set next {}
      foreach interval $common {
        lassign $interval low high
        foreach run [lindex $lines [expr {$line + $other}]] {
          lassign $run row run_low run_high
          set both_low [expr {max($low, $run_low)}]
          set both_high [expr {min($high, $run_high)}]
          if {$both_high - $both_low >= $width} {
            lappend next [list $both_low $both_high]
          }
        }
      }
      set common $next
    }
    set site_width [[$first getSite] getWidth]
    set origin [[$first getBBox] xMin]
    foreach interval $common {
      lassign $interval low high
      if {$high - $low < $width} {
        continue
      }
      set left [expr {max($low, min($high - $width, $target_x - $width / 2))}]
      set left [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
      if {$left + $width > $high} {
        set left [expr {$left - $site_width}]
      }
      if {$left < $low} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $target_x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $line $left $distance]
      }
    }
  }
  return $best
}

# A group's cells in `height` lines of about equal width, as lists of function and master
proc spare_group_lines {masters height} {
  set total 0
  foreach {function master} $masters {
    incr total [$master getWidth]
  }
  set lines {}
  set current {}
  set width 0
  set widest 0
  foreach {function master} $masters {
    if {$width > 0 && $width + [$master getWidth] / 2 > double($total) * ([llength $lines] + 1) / $height && [llength $lines] < $height - 1} {
      lappend lines $current
      set widest [expr {max($widest, $width)}]
      set current {}
      set width 0
    }
    lappend current $function $master
    incr width [$master getWidth]
  }
  lappend lines $current
  set widest [expr {max($widest, $width)}]
  return [list $lines $widest]
}

# The line's runs less the interval that a group takes
proc spare_take {runs left right} {
  set kept {}
  foreach run $runs {
    lassign $run row low high
    if {$right <= $low || $left >= $high} {
      lappend kept $run
      continue
    }
    if {$left > $low} {
      lappend kept [list $row $low $left]
    }
    if {$right < $high} {
      lappend kept [list $row $right $high]
    }
  }
  return $kept
}

proc spare_grid_points {block pitch_x pitch_y} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows [expr {int(ceil(double([$core dy]) / $step_y / 2)) + 1}]
  set columns [expr {int(ceil(double([$core dx]) / $step_x / 2)) + 1}]
  set points {}
  for {set j -$rows} {$j <= $rows} {incr j} {
    set y [expr {$centre_y + $j * $step_y}]
    if {$y < [$core yMin] - $step_y / 2 || $y > [$core yMax] + $step_y / 2} {
      continue
    }
    set shift [expr {($j % 2 == 0) ? 0 : $step_x / 2}]
    for {set i -$columns} {$i <= $columns} {incr i} {
      set x [expr {$centre_x + $shift + $i * $step_x}]
      if {$x < [$core xMin] - $step_x / 2 || $x > [$core xMax] + $step_x / 2} {
        continue
      }
      lappend points [list $x $y]
    }
  }
  return [list $points $step_x $step_y]
}

proc place_spare_groups {mix height pitch_x pitch_y reach report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set masters {}
  foreach {function master_name} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare master $master_name"
    }
    lappend masters $function $master
  }
  lassign [spare_group_lines $masters $height] group_lines width

  set lines [spare_free_runs $block]
  lassign [spare_grid_points $block $pitch_x $pitch_y] points step_x step_y
  set places {}
  set boxes {}
  set dropped 0
  foreach point $points {
    lassign $point x y
    set spot [spare_nearest_spot $lines $x $y $width $height]
    if {$spot eq {}} {
      incr dropped
      continue
    }
    lassign $spot line left distance
    set bottom [[lindex $lines $line 0 0] getBBox]
    set top [[lindex $lines [expr {$line + $height - 1}] 0 0] getBBox]
    if {abs($left + $width / 2 - $x) > $step_x / 2 || abs(([$bottom yMin] + [$top yMax]) / 2 - $y) > $step_y / 2} {
      incr dropped
      continue
    }
    for {set offset 0} {$offset < $height} {incr offset} {
      set index [expr {$line + $offset}]
      lset lines $index [spare_take [lindex $lines $index] $left [expr {$left + $width}]]
    }
    lappend places [list [$bottom yMin] $left $line]
    lappend boxes [list $left [$bottom yMin] [expr {$left + $width}] [$top yMax]]
  }

  # Where macros cut the grid, the farthest row site gets a group of its own until every
  # site is within reach
  set added 0
  set limit [expr {round($reach * $dbu)}]
  while 1 {
    lassign [spare_coverage $boxes 1.0] worst worst_at
    if {$worst <= $limit} {
      break
    }
    lassign $worst_at x y
    set spot [spare_nearest_spot $lines $x $y $width $height]
    if {$spot eq {} || [incr added] > [llength $points]} {
      error "no room for a spare group within reach of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    lassign $spot line left distance
    set bottom [[lindex $lines $line 0 0] getBBox]
    set top [[lindex $lines [expr {$line + $height - 1}] 0 0] getBBox]
    for {set offset 0} {$offset < $height} {incr offset} {
      set index [expr {$line + $offset}]
      lset lines $index [spare_take [lindex $lines $index] $left [expr {$left + $width}]]
    }
    lappend places [list [$bottom yMin] $left $line]
    lappend boxes [list $left [$bottom yMin] [expr {$left + $width}] [$top yMax]]
  }

  # GROUPS
  set stream [open $report_file w]
  puts $stream "group\tcell\tmaster\tx_um\ty_um"
  set group_index 0
  set cell_count 0
  set area 0
  set rows_by_line {}
  foreach row [$block getRows] {
    dict set rows_by_line [[$row getBBox] yMin] $row
  }
  set line_y [lsort -integer [dict keys $rows_by_line]]
  foreach place [lsort -integer -index 0 [lsort -integer -index 1 $places]] {
    lassign $place y_low left line
    set tie_net [odb::dbNet_create $block "spare_${group_index}_low"]
    set cells {}
    for {set offset 0} {$offset < $height} {incr offset} {
      set y [lindex $line_y [expr {$line + $offset}]]
      set orient [[dict get $rows_by_line $y] getOrient]
      set x $left
      foreach {function master} [lindex $group_lines $offset] {
        set name "spare_${group_index}_$function"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend cells $inst
        puts $stream [format "%d\t%s\t%s\t%.3f\t%.3f" $group_index $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr x [$master getWidth]
        incr cell_count
      }
    }
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || [string match TIELO* [[$inst getMaster] getName]]} {
          $iterm connect $tie_net
        }
      }
      # The flop stays free for the tree builder, which stops on an untouchable sink
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    incr group_index
  }
  close $stream
  puts [format "spare groups: %d, cells %d, area %.2f um2, grid points dropped %d, groups added within reach %d" \
    $group_index $cell_count $area $dropped [expr {$added}]]
  return [list $group_index $area]
}

# COVERAGE
# Largest Manhattan distance from any point of the rows outside macros and partitions to the
# nearest group's box, sampled along the middle of each row
proc spare_group_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName]]} {
      set box [$inst getBBox]
      set group [lindex [split [$inst getName] _] 1]
      if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [dict values $boxes]
}

# Distance and place in database units
proc spare_coverage {boxes sample_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {round(10.0 * $dbu)}]
  set buckets {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend buckets "$bx,$by" $box
      }
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set step [expr {round($sample_um * $dbu)}]
  set worst 0
  set worst_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set covered 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set nearest 1e30
      set bx [expr {$x / $bucket}]
      set by [expr {$y / $bucket}]
      for {set reach 0} {$reach < 12 && $nearest > ($reach - 1) * $bucket} {incr reach} {
        for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
          for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
            if {max(abs($i - $bx), abs($j - $by)) != $reach || ![dict exists $buckets "$i,$j"]} {
              continue
            }
            foreach group_box [dict get $buckets "$i,$j"] {
              lassign $group_box x0 y0 x1 y1
              set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
              set nearest [expr {min($nearest, $distance)}]
            }
          }
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
  return [list $worst $worst_at]
}
