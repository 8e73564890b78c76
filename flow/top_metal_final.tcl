set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/threshold_swaps.tcl
source $flow_dir/settings_rlb_top.tcl

read_partition_views
read_db $results_dir/metal_routed.odb
set ::clock_tree_built 1
read_scene_constraints
set block [ord::get_db_block]

set rebuilt {}
set stream [open $results_dir/rebuilt_registers.txt]
while {[gets $stream line] >= 0} {
  if {$line ne ""} {
    lappend rebuilt $line
  }
}
close $stream
set stream [open $results_dir/dead_outputs.txt]
while {[gets $stream line] >= 0} {
  if {$line ne ""} {
    lappend ::dead_end_pins $line
  }
}
close $stream
set faults {}

# FINAL DATABASE
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_timing_figures $results_dir/final_timing.rpt
set clock_drivers [list [get_full_name [get_cells $divider_flop]]]
report_checks -path_delay max -scenes {func_slow shift_slow} -format full_clock -group_path_count 3 > $results_dir/final_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/final_hold.rpt
report_design_area > $results_dir/final_area.rpt

# The clock figures take the scenes of the released stages
set all_scenes $::env(SCENES)
set ::env(SCENES) "func slow func fast shift fast"
set figures [report_top_clocks $results_dir/final_clocks.rpt $clock_drivers $::env(PARTITION_CLOCKS)]
set ::env(SCENES) $all_scenes

# Paths into the rebuilt registers, at every scene
set stream [open $results_dir/metal_paths.rpt w]
puts $stream "scene\tcheck\tworst slack (ps)\tendpoint"
foreach scene [scene_names] {
  foreach {path_delay kind} {max setup min hold} {
    set worst 1e30
    set where {}
    foreach name $rebuilt {
      set pin_name "[string map {[ \\[ ] \\]} $name]/D"
      foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -to [get_pins $pin_name]] {
        if {[get_property $path slack] < $worst} {
          set worst [get_property $path slack]
          set where $pin_name
        }
      }
    }
    puts $stream [format "%s\t%s\t%.1f\t%s" $scene $kind $worst $where]
    if {$worst < 0} {
      lappend faults "$kind into the rebuilt registers misses by [format %.1f [expr {-$worst}]] ps in $scene at $where"
    }
  }
}
close $stream

set stream [open $results_dir/final_partition_inputs.rpt w]
puts $stream "scene\tleast arrival at a partition input after its mean register arrival\tbudget\tinput"
foreach {scene budget} $partition_input_budgets {
  lassign [partition_input_margin $scene $::env(PARTITION_CLOCKS)] margin where
  puts $stream [format "%s\t%.1f\t%s\t%s" $scene $margin $budget $where]
  if {$margin < $budget} {
    lappend faults "a top output reaches $where [format %.1f $margin] ps after the partition's mean register arrival in $scene, under its budget of $budget ps"
  }
}
close $stream

# STAGE CHECKS
foreach scene [scene_names] {
  foreach {path_delay kind} {max setup min hold} {
    set worst [worst_path_slack $scene $path_delay]
    if {$worst < 0} {
      lappend faults "$kind misses by [format %.1f [expr {-$worst}]] ps in $scene"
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
