set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/threshold_swaps.tcl
source $flow_dir/settings_rlb_top.tcl

# The revised top's extraction timed at the grade of RLB_GRADE
read_partition_views
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_scene_constraints
read_spef $results_dir/final.spef
set grade $::env(RLB_GRADE)
report_timing_figures $results_dir/final_timing_$grade.rpt
report_checks -path_delay max -scenes {func_slow shift_slow} -format full_clock -group_path_count 3 > $results_dir/final_setup_$grade.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock -group_path_count 3 > $results_dir/final_hold_$grade.rpt

# STAGE CHECKS
set stream [open $results_dir/dead_outputs.txt]
while {[gets $stream line] >= 0} {
  if {$line ne ""} {
    lappend ::dead_end_pins $line
  }
}
close $stream
set faults {}
foreach scene [scene_names] {
  foreach {path_delay kind} {max setup min hold} {
    set worst [worst_path_slack $scene $path_delay]
    if {$worst < 0} {
      lappend faults "$kind misses by [format %.1f [expr {-$worst}]] ps in $scene at grade $grade"
    }
  }
}
pass_unloaded_inputs
gate_stage $results_dir/final_timing_${grade}_checks.rpt $faults
