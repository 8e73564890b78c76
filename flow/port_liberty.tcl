set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_port.tcl
source $flow_dir/views.tcl

read_db $::env(RESULTS_DIR)/final.odb
set view_corner $::env(SIGNOFF_ROLE)

# CONSTRAINTS WITHOUT DRIVING CELLS
# The top's own drivers stand at the pins, so the view counts none of its own.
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
set view_sdc $results_dir/view_$view_corner.sdc
set stream [open $view_sdc w]
puts $stream [join $lines "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/view_$view_corner.spef
read_spef $results_dir/view_$view_corner.spef

# TIMING VIEW
# One corner is loaded in this session, so the view's clock-to-output and checks are that
# corner's alone.
set view_file $results_dir/rlb_port_$view_corner.lib
write_timing_model -library_name rlb_port_$view_corner $view_file

# CLK_PHY_OUT ARC
# clk_phy_out leaves as data of clk_core, and the model writer leaves such arcs out
set arc [forwarded_clock_arc $view_file clk_phy_out clk_phy_out clk_core]
puts "clk_phy_out arc from clk_core: $arc"

# Every PHY port must carry an arc against clk_phy, or the top sees it unconstrained
set faults [liberty_clock_faults $view_file [lmap port [get_ports phy_*] {get_full_name $port}] clk_phy]
set stream [open $results_dir/rlb_port_${view_corner}_arcs.rpt w]
foreach fault $faults {
  puts $stream $fault
}
close $stream
puts "PHY ports without a clk_phy arc in $view_file: [llength $faults]"
if {[llength $faults] > 0} {
  error "PHY ports without a clk_phy arc: [lrange $faults 0 4]"
}
if {[llength [liberty_clock_faults $view_file clk_phy_out clk_core]] > 0} {
  error "clk_phy_out carries no arc from clk_core in $view_file"
}
