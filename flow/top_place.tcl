set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/settings_rlb_top.tcl

read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(PLAN_FILE)

# RING COLUMNS
# Ring stage 1 stands in a column at the west edge and stage 2 at the east edge, across the
# band, each beside its pins. The ports' budgets then meet short wires, and the full period
# between the stages takes the crossing of the die. Other cells may stand in the columns
# too, so that the ring inputs' hold buffers find room beside their flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_low [expr {round($band_bottom * $dbu)}]
set band_high [expr {round(($band_bottom + $band_height - $top_margin) * $dbu)}]
set west_low [expr {round($top_margin * $dbu)}]
set east_high [expr {round(($top_die_width - $top_margin) * $dbu)}]
set column [expr {round($ring_column * $dbu)}]
foreach {stage low high} [list u_ring_west $west_low [expr {$west_low + $column}] u_ring_east [expr {$east_high - $column}] $east_high] {
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low $band_low $high $band_high
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "$stage column: $members cells"
}

# GLOBAL PLACEMENT
# The target density leaves ten points over the utilization for the clock tree and repair.
set density [expr {$utilization + 0.10}]
global_placement -timing_driven -density $density

# SCAN CHAINS
# The pclk flops form their own chain. The core family's flops fill the other chains in
# stripes of equal count from west to east.
set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[lsearch -exact $clocks pclk] >= 0} {
    lappend pclk_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_enable [bterm_net scan_en]
set chains {}
set chain 0
foreach stripe [split_stripes $core_flops [expr {$scan_chains - 1}]] {
  set ordered [keep_sync_off_end [order_stripe_by_clock $stripe $band]]
  stitch_chain $ordered [bterm_net "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"] $scan_enable
  lappend chains $ordered
  incr chain
}
set ordered [keep_sync_off_end [order_stripe $pclk_flops $band]]
stitch_chain $ordered [bterm_net "scan_in\[$scan_chain_pclk\]"] [$block findBTerm "scan_out\[$scan_chain_pclk\]"] $scan_enable
lappend chains $ordered
report_chains $chains $results_dir/chains.rpt

# Each partition's chains run from and to the top's ports above it
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set index 0
foreach inst $partitions {
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {$scan_chains + 4 * $index + $chain}]
    set scan_in_pin [$inst findITerm "scan_in\[$chain\]"]
    if {[$scan_in_pin getNet] ne [bterm_net "scan_in\[$bit\]"]} {
      connect_iterm $inst "scan_in\[$chain\]" [bterm_net "scan_in\[$bit\]"]
    }
    set scan_out_port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$scan_out_port getNet]
    set chain_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      connect_iterm $inst "scan_out\[$chain\]" $chain_net
    }
    if {$old_net ne $chain_net} {
      if {$old_net ne "NULL"} {
        $scan_out_port disconnect
        remove_dangling_tie $old_net
      }
      $scan_out_port connect $chain_net
    }
  }
  incr index
}

# SPARE CELLS
# Placed once the cells have found their area, fixed, so that placement and every later
# repair work around them
source $flow_dir/spares.tcl
place_spare_groups $spare_mix $spare_group_rows $spare_pitch_x $spare_pitch_y $spare_reach $results_dir/spares.rpt
global_connect
lassign [spare_coverage [spare_group_boxes] 1.0] spare_distance spare_worst_at
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_distance [expr {double($spare_distance) / $dbu}]
set spare_worst_at [lmap value $spare_worst_at {format %.3f [expr {double($value) / $dbu}]}]
puts [format "largest distance from a row site to a spare group: %.1f um at %s" $spare_distance $spare_worst_at]
set spare_faults {}
if {$spare_distance > $spare_reach} {
  lappend spare_faults [format "a row site at %s lies %.1f um from the nearest spare group, over %.1f um" $spare_worst_at $spare_distance $spare_reach]
}

# Placement again with the chains in, then legal rows for the stage checks
global_placement -timing_driven -density $density -incremental
detailed_placement
check_placement

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set stream [open $results_dir/place_timing.rpt w]
puts $stream "clock\tworst setup slack (ps)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $stream "$name\tnone"
    continue
  }
  puts $stream "$name\t[format %.1f [get_property [lindex $paths 0] slack]]"
}
close $stream
report_checks -path_delay max -group_path_count 1 -format end > $results_dir/place_endpoints.rpt
report_checks -path_delay max > $results_dir/place_path.rpt
report_design_area
report_design_area > $results_dir/place_area.rpt

# The columns have held the ring stages through placement and legalization. The placement
# check of sign-off's OpenROAD stops on a range error in a layout that still carries them,
# so they go before the database is written; later legalization moves cells locally only.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

rename_shadowed_nets
write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v

# STAGE CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
gate_stage $results_dir/place_checks.rpt $spare_faults
