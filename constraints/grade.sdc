# SPEED GRADE
# RLB_GRADE names the grade that the constraints describe: 1062 for clk_core at
# 1.0625 GHz (the specification's), 1125 for the 1.125 GHz grade. Every number
# below follows from the grade's clk_core period, and no constraint file writes
# such a number itself.
if {![info exists ::env(RLB_GRADE)]} {
  error "RLB_GRADE is not set (1062 or 1125)"
}
switch -- $::env(RLB_GRADE) {
  1062 { set ::grade_core_period 941 }
  1125 { set ::grade_core_period 889 }
  default { error "RLB_GRADE $::env(RLB_GRADE) is no grade of this block (1062 or 1125)" }
}

# CLOCKS
set ::grade_half_period [expr {2 * $::grade_core_period}]
set ::grade_phy_period [expr {4 * $::grade_core_period}]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps
proc grade_setup_uncertainty {period} {
  return [expr {(3 * $period + 9) / 10 / 10.0}]
}
set ::grade_core_setup [grade_setup_uncertainty $::grade_core_period]
set ::grade_half_setup [grade_setup_uncertainty $::grade_half_period]
set ::grade_phy_setup [grade_setup_uncertainty $::grade_phy_period]

# BOUNDS
# A pclk crossing or an asynchronous reset gets one clk_core period.
set ::grade_crossing_bound $::grade_core_period

# The partition's divided clock leaves on clk_phy_out as data of clk_core, and its edge
# must reach the pin within the 135 ps that the clk_phy loop budget leaves after the
# top's buffer.
set ::grade_clk_phy_out_max [expr {int(floor($::grade_core_period - $::grade_core_setup - 135))}]

# fab_clk must reach its pin within the clk_half register ceiling of 420 ps plus the
# 80 ps domain skew, and phyN_clk within the partition's clk_phy register ceiling of
# 714 ps, each counted from the clk_core pin.
set ::grade_fab_clk_max [expr {$::grade_core_period - $::grade_core_setup - 500}]
set ::grade_phy_clk_max [expr {$::grade_core_period - $::grade_core_setup - 714}]
