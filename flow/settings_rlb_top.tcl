# FLOORPLAN
set utilization 0.52
set aspect_ratio 2.0
set channel_limit 12.0
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set bank_master fakeregfile_128x64
set partition_master rlb_port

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
