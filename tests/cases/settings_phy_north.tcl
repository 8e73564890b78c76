# FLOORPLAN
set utilization 0.58
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# PINS
# Each edge lists its pins from west to east, and the centre pins split it in two halves.
set pin_layer M5
set pins_south {clk_phy_out clk_phy}
set pins_south_centre {clk_phy_out clk_phy}
set pins_north {phy_* rx_* stat_* rst_n div_rst_n clk_core test_mode scan_en cfg_* tx_* scan_in* scan_out*}
set pins_north_centre {clk_core}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# SCAN
set scan_chains 4
