set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/threshold_swaps.tcl
source $flow_dir/settings_rlb_top.tcl

# Setup slack sought by the threshold swaps at the slow corner, and the hold slack and budget
# reserve that every swap must leave (ps)
set eco_setup_reserve 10
set eco_hold_reserve 2
# Least setup slack that a hold swap may leave over the whole design at the slow corner (ps)
set eco_hold_setup_floor 3

read_partition_views
read_db $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
read_scene_constraints
read_spef $results_dir/routed.spef

# CLOCK AIMS ON THE EXTRACTED LAYOUT
# The tree stage set its delay buffers on placement estimates, which extraction reads 15 to
# 20 ps higher. Here each combination of thresholds on the clk_core delay buffers is tried,
# and the one that puts the latest clk_core register nearest under the aim is kept; then
# the clk_half delay buffers take the combination that brings the mean clk_half arrival at
# the crossing registers nearest the clk_core one at the fast corner. The buffers keep
# their footprint and pins, and every clock behind them moves alike, so no path but those
# that end at a port without a forwarded clock changes its slack.
proc threshold_combinations {cells} {
  set combinations {{}}
  foreach cell $cells {
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property [get_cells $cell] ref_name] -> base
    set longer {}
    foreach combination $combinations {
      foreach vt {SL L R} {
        lappend longer [concat $combination [list ${base}$vt]]
      }
    }
    set combinations $longer
  }
  return $combinations
}

proc set_masters {cells masters} {
  set block [ord::get_db_block]
  foreach cell $cells master $masters {
    set inst [$block findInst $cell]
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $cell] [get_lib_cells */$master]
    $inst setDoNotTouch $touched
  }
}

proc trim_thresholds {cells score label} {
  if {[llength $cells] == 0} {
    puts "no $label delay buffers to trim"
    return [list {} {}]
  }
  set original [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  set best_masters $original
  set best_score [uplevel #0 $score]
  foreach masters [threshold_combinations $cells] {
    set_masters $cells $masters
    set value [uplevel #0 $score]
    puts "$label delay buffers [lmap master $masters {lindex [split $master _] end}]: score [format %.1f $value]"
    if {$value < $best_score} {
      set best_score $value
      set best_masters $masters
    }
  }
  set_masters $cells $best_masters
  puts "$label delay buffers kept as $best_masters"
  return [list $original $best_masters]
}

set clock_drivers [list [get_full_name [get_cells $divider_flop]]]
set skip [concat $clock_drivers [lmap cell [get_cells -filter "ref_name == rlb_port" *] {get_full_name $cell}]]
proc largest_core_arrival {} {
  set_mode func_slow
  set arrivals [register_arrivals clk_core func_slow $::skip]
  return [lindex [arrival_range $arrivals [dict keys $arrivals]] 2]
}
proc core_score {} {
  set largest [largest_core_arrival]
  puts "latest clk_core register [format %.1f $largest] ps"
  return [expr {$largest <= $::core_largest_aim ? $::core_largest_aim - $largest : 1000 + $largest - $::core_largest_aim}]
}
set_mode func_slow
set core_crossing [crossing_registers clk_core clk_half]
set half_crossing [crossing_registers clk_half clk_core]
proc half_score {} {
  set_mode func_fast
  set core [lindex [arrival_range [register_arrivals clk_core func_fast $::skip] $::core_crossing] 1]
  set half [lindex [arrival_range [register_arrivals clk_half func_fast $::skip] $::half_crossing] 1]
  puts "crossing means at the fast corner: clk_core [format %.1f $core] ps, clk_half [format %.1f $half] ps"
  return [expr {abs($half - $core)}]
}
set core_delays [lmap cell [get_cells -quiet clk_core_delay*] {get_full_name $cell}]
set half_delays [lmap cell [get_cells -quiet clk_half_delay*] {get_full_name $cell}]
set clock_swaps {}
foreach {cells score label} [list $core_delays core_score clk_core $half_delays half_score clk_half] {
  lassign [trim_thresholds $cells $score $label] original kept
  foreach cell $cells from $original to $kept {
    if {$from ne $to} {
      lappend clock_swaps [list $cell $from $to]
    }
  }
}

# THRESHOLD SWAPS
# Setup misses first. A swap is kept only while every partition input stays within its hold
# budget plus the reserve and the path's hold holds at the fast corner, since the pads that
# keep the shift budget sit on the same nets. Then hold misses, as long as setup keeps its
# floor.
proc partition_inputs_kept {endpoint} {
  return [inputs_within_budgets $::partition_input_budgets $::eco_hold_reserve $::env(PARTITION_CLOCKS)]
}

proc inputs_within_budgets {budgets reserve partition_clock_report} {
  foreach {scene budget} $budgets {
    lassign [partition_input_margin $scene $partition_clock_report] margin pin
    if {$margin < $budget + $reserve} {
      return 0
    }
  }
  return 1
}

set swaps $clock_swaps
lappend swaps {*}[swap_for_setup $eco_setup_reserve $eco_hold_reserve {func_fast shift_fast} partition_inputs_kept]
lappend swaps {*}[swap_for_hold $eco_hold_reserve {func_fast shift_fast} $eco_hold_setup_floor]
write_swaps $results_dir/eco_swaps.rpt $swaps

# FINAL DATABASE
# The swapped cells keep their footprint and pins, so placement and wires stay valid.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_timing_figures $results_dir/final_timing.rpt
set figures [report_top_clocks $results_dir/final_clocks.rpt $clock_drivers $::env(PARTITION_CLOCKS)]
report_checks -path_delay max -scenes func_slow -format full_clock -group_path_count 3 > $results_dir/final_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/final_hold.rpt
report_design_area > $results_dir/final_area.rpt

set stream [open $results_dir/final_partition_inputs.rpt w]
puts $stream "scene\tleast arrival at a partition input after its mean register arrival\tbudget\tinput"
set faults {}
foreach {scene budget} $partition_input_budgets {
  lassign [partition_input_margin $scene $::env(PARTITION_CLOCKS)] margin where
  puts $stream [format "%s\t%.1f\t%s\t%s" $scene $margin $budget $where]
  if {$margin < $budget} {
    lappend faults "a top output reaches $where [format %.1f $margin] ps after the partition's mean register arrival in $scene, under its budget of $budget ps"
  }
}
close $stream

# STAGE CHECKS
# The last stage ends on no setup or hold miss in any scene, besides the clock figures and
# budgets of the routed stage.
foreach scene [scene_names] {
  foreach {path_delay kind} {max setup min hold} {
    set worst [worst_path_slack $scene $path_delay]
    if {$worst < 0} {
      lappend faults "$kind misses by [format %.1f [expr {-$worst}]] ps in $scene after the swaps"
    }
  }
}
pass_unloaded_inputs
foreach scene {func_slow func_fast} {
  set faults [concat $faults [top_clock_faults $figures $scene $crossing_skew_limit $hierarchy_skew_limit]]
}
check_power_grid -net VDD
check_power_grid -net VSS
gate_stage $results_dir/final_checks.rpt $faults
