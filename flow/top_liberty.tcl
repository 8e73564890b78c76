set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_top.tcl
source $flow_dir/views.tcl

read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_db $::env(RESULTS_DIR)/final.odb
set view_corner $::env(SIGNOFF_ROLE)

# CONSTRAINTS WITHOUT DRIVING CELLS
# The chip's own drivers stand at the pins, so the view counts none of its own.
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
set view_sdc $::env(VIEW_DIR)/view_$view_corner.sdc
set stream [open $view_sdc w]
puts $stream [join $lines "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(RESULTS_DIR)/final.spef

# TIMING VIEW
# One corner is loaded in this session, so the view's clock-to-output and checks are that
# corner's alone. The forwarded clocks leave as data of clk_core, and the model writer
# leaves their arcs out.
set view_file $::env(VIEW_DIR)/rlb_top_$view_corner.lib
write_timing_model -library_name rlb_top_$view_corner $view_file
foreach port {fab_clk phy0_clk phy1_clk phy2_clk phy3_clk} {
  puts "$port arc from clk_core: [forwarded_clock_arc $view_file $port $port clk_core]"
}
foreach port {fab_clk phy0_clk} {
  if {[llength [liberty_clock_faults $view_file $port clk_core]] > 0} {
    error "$port carries no arc from clk_core in $view_file"
  }
}
