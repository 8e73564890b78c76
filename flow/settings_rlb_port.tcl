# FLOORPLAN
set utilization 0.58
# The outline at RTL freeze, width and height (um)
set port_frozen_die {66.096 48.6}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# SPARE CELLS
# Seven groups of a reduced mix, no flop and no XOR, since the partition has about 9 um2 below
# its placed target. Rows of two, three and two groups put every row site within 20 um.
set spare_mix {
  inv INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  and4 AND4x1_ASAP7_75t_R
}
set spare_group_rows 1
set spare_pitch_x 33.0
set spare_pitch_y 19.75
set spare_reach 20.0

# PINS
# Each edge lists its pins from west to east, and the centre pins split it in two halves.
set pin_layer M5
set pins_south {phy_rx_* clk_phy_out clk_phy phy_tx_*}
set pins_south_centre {clk_phy_out clk_phy}
set pins_north {rx_* stat_* rst_n div_rst_n clk_core test_mode scan_en cfg_* tx_* scan_in* scan_out*}
set pins_north_centre {clk_core}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# SCAN
set scan_chains 4

# PORT BUFFERS
# The clock pins feed their trees, test_mode is static and clk_phy_out gets a clock buffer
# with the divider.
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered_ports {clk_core clk_phy clk_phy_out test_mode}

# CLOCK TREE
# BUFx12 trees priced on M5, where their trunks run. The divider's output flop hangs on the
# net of the clk_core pin, ahead of the tree, and the register trees of clk_core start
# later by delay buffers, so that the clk_phy registers, which wait for the divider, the
# top's loop buffer and their own tree, stay near the clk_core registers they exchange data
# with. The flop and the clock select get faster cells for the same reason.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 30
set divider_flop u_port_clocks.divided*
set divider_flop_master SDFHx4_ASAP7_75t_SL
set divider_inverter_master INVx3_ASAP7_75t_SL
set divider_scan_buffer BUFx2_ASAP7_75t_R
set clock_mux u_port_clocks.u_clock_mux.u_ao
set clock_mux_master AO22x2_ASAP7_75t_SL
set clock_output_buffer BUFx6f_ASAP7_75t_SL
set crossing_skew_limit 80
set crossing_balance_tolerance 8

# STAGE CHECKS
# In shift the clock select passes clk_core, so the divided clock's input ends there
# with no check. The scenes of that mode count it as an endpoint, sign-off does not.
set dead_end_pins {u_port_clocks.u_clock_mux.u_ao/A1}

# TIMING REPAIR
set setup_margin 20
set hold_margin 10
set hold_buffer_percent 100
set tight_inputs {rx_ready tx_* cfg_* rst_n div_rst_n scan_in*}
set tight_outputs {rx_* tx_level* stat_* scan_out*}
set hold_cells {HB*xp67_ASAP7_75t_*}

# FILL
# Fill cells of each threshold, since a gap takes the implant of its neighbours
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
