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
