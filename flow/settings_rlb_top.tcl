# FLOORPLAN
set utilization 0.52
# The outline at RTL freeze, width and height (um)
set top_frozen_die {284.256 142.02}
# Placement's repair grew the top's synthesized cells by 21.4% in run top-route-17, and the
# outline allows 24%, since the top's utilization is judged on the placed design
set placement_growth 1.24
set aspect_ratio 2.0
set channel_limit 12.0
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set bank_master fakeregfile_128x64
set partition_master rlb_port

# SPARE CELLS
# Logic in RVT as synthesis maps it, the flop in LVT as every flop of the level. A group
# takes two rows, so that it fits the channels between the partitions.
set spare_mix {
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  and4 AND4x1_ASAP7_75t_R
  or4 OR4x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx4f_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}
set spare_group_rows 2
set spare_pitch_x 24.0
set spare_pitch_y 12.0
set spare_reach 20.0

# PINS
set pins_north {apb_* pclk presetn rst_n clk_core test_mode scan_en scan_in* scan_out* fab_*}
set pins_north_centre {clk_core pclk rst_n presetn}
set pins_west {ring_in*}
set pins_east {ring_out*}
set pins_south {phy*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7

# SCAN
set scan_chains 8
set scan_chain_pclk 7

# STAGE CHECKS
# Pins where only a clock, or the source path of a generated clock, ends.
# Sign-off does not count them as endpoints. The clock select's divided input
# and each loop buffer's input feed the pin that clk_half or clk_phyN is
# defined on, the select's bypass input is held off by test_mode, and the
# bank's Liberty view gives its write clock no arc to time.
set dead_end_pins {u_top_clocks.u_half_mux.u_ao/A1 u_top_clocks.u_half_mux.u_ao/B1}
foreach port {0 1 2 3} {
  lappend dead_end_pins u_phy${port}_clock_buffer.u_buf/A
}
foreach group {0 1} {
  for {set beat 0} {$beat < 8} {incr beat} {
    lappend dead_end_pins "g_group\[$group\].g_beat\[$beat\].u_bank.g_words128.u_macro/wclk"
  }
}

# PORT BUFFERS
# The clock pins feed their trees and test_mode is static
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered_ports {clk_core pclk test_mode}

# CLOCK TREE
# BUFx12 trees priced on M5, where their trunks run. The /2 divider's output flop and the
# select's bypass input hang on the net of the clk_core pin, ahead of the tree, so that
# clk_half starts early by the divider's delay. The flop and the select get faster cells.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_skew_limit 30
set divider_flop {u_top_clocks.half_q$_DFF_P_}
set divider_flop_master SDFHx4_ASAP7_75t_SL
set divider_inverter_master INVx3_ASAP7_75t_SL
set divider_scan_buffer BUFx2_ASAP7_75t_R
set clock_mux u_top_clocks.u_half_mux.u_ao
set clock_mux_master AO22x2_ASAP7_75t_SL
set phy_clock_buffers {u_phy0_clock_buffer.u_buf u_phy1_clock_buffer.u_buf u_phy2_clock_buffer.u_buf u_phy3_clock_buffer.u_buf}

# Mean register arrivals from the clk_core pin at the slow corner on placement estimates,
# and the largest gaps between registers that exchange data at every functional scene (ps).
# The plan's 350 ps for the top's clk_core flops is a ceiling on every flop. In top-route-17
# extraction read the mean 15 ps under the estimate and the latest flop 22 ps over the
# extracted mean, so an estimated mean of 335 ps puts the latest flop near 342 ps.
set core_insertion_aim 335
set insertion_tolerance 5
# The ECO stage sets the delay buffers' thresholds on the extracted layout so that the latest
# clk_core register, ring flops included, lands as near under the ceiling as a 3 ps reserve
# allows
set core_largest_aim 347
set crossing_skew_limit 80
set hierarchy_skew_limit 100

# The partitions' hold budgets on their clk_core inputs, from their mean register arrival, by
# scene (ps): -15 in func, 0 in shift, as the partition's SDC of each mode sets them
set partition_input_budgets {func_fast -15 shift_fast 0}
# Room kept above each budget at the tree stage, for the change from placement estimates to
# extraction, and the buffer that pads an input short of it
set partition_input_allowance 8
set partition_input_pad BUFx2_ASAP7_75t_R

# TIMING REPAIR
set setup_margin 20
set hold_margin 10
set hold_buffer_percent 100
set hold_cells {HB*xp67_ASAP7_75t_*}

# Pins from a data port within which hold is padded with buffers, not delay cells. None at
# the top: every port budget leaves 400 ps or more of setup at SS, and the ring inputs, whose
# flops sit late in the tree for the neighbours' stages, take a delay cell where five
# buffers stood.
set port_pin_levels 0

# FILL
# Fill cells of each threshold, since a gap takes the implant of its neighbours
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
