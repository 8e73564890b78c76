name,figure,value
rlb_port,bench_both_ways_end_ns,5486
rlb_port,bench_both_ways_start_ns,1631
rlb_port,bench_cycles,25318
rlb_port,cell_area_um2,1992.59
rlb_port,core_area_um2,3089.56
rlb_port,die_area_um2,3212.27
rlb_port,excepted_endpoints,0
rlb_port,exceptions,4
rlb_port,hold_slack_ns,0.0076
rlb_port,period_ns,0.941
rlb_port,power_mw,5.63898
rlb_port,setup_slack_ns,0.009145
rlb_port,synth_cells,7833
rlb_port,timed_endpoints,14438
rlb_port,wire_length_um,47759.8
rlb_port_1125,bench_both_ways_end_ns,5183
rlb_port_1125,bench_both_ways_start_ns,1541
rlb_port_1125,bench_cycles,25318
rlb_port_1125,cell_area_um2,1992.59
rlb_port_1125,core_area_um2,3089.56
rlb_port_1125,die_area_um2,3212.27
rlb_port_1125,excepted_endpoints,0
rlb_port_1125,exceptions,4
rlb_port_1125,hold_slack_ns,0.0076
rlb_port_1125,period_ns,0.889
rlb_port_1125,power_mw,5.9686
rlb_port_1125,setup_slack_ns,0.008745
rlb_port_1125,synth_cells,7833
rlb_port_1125,timed_endpoints,14438
rlb_port_1125,wire_length_um,47759.8
rlb_port_metal,bench_both_ways_end_ns,5486
rlb_port_metal,bench_both_ways_start_ns,1631
rlb_port_metal,bench_cycles,22624
rlb_port_metal,cell_area_um2,1980.84
rlb_port_metal,core_area_um2,3089.56
rlb_port_metal,die_area_um2,3212.27
rlb_port_metal,excepted_endpoints,0
rlb_port_metal,exceptions,4
rlb_port_metal,hold_slack_ns,0.008766
rlb_port_metal,period_ns,0.941
rlb_port_metal,power_mw,5.53409
rlb_port_metal,setup_slack_ns,0.011149
rlb_port_metal,synth_cells,7856
rlb_port_metal,timed_endpoints,14430
rlb_port_metal,wire_length_um,48094.1
rlb_port_metal_1125,bench_both_ways_end_ns,5183
rlb_port_metal_1125,bench_both_ways_start_ns,1541
rlb_port_metal_1125,bench_cycles,22624
rlb_port_metal_1125,cell_area_um2,1980.84
rlb_port_metal_1125,core_area_um2,3089.56
rlb_port_metal_1125,die_area_um2,3212.27
rlb_port_metal_1125,excepted_endpoints,0
rlb_port_metal_1125,exceptions,4
rlb_port_metal_1125,hold_slack_ns,0.008766
rlb_port_metal_1125,period_ns,0.889
rlb_port_metal_1125,power_mw,5.85758
rlb_port_metal_1125,setup_slack_ns,0.011149
rlb_port_metal_1125,synth_cells,7856
rlb_port_metal_1125,timed_endpoints,14430
rlb_port_metal_1125,wire_length_um,48094.1
rlb_top,bench_cycles,18766
rlb_top,bench_lockstep_rx_flits_per_kcycle,1000
rlb_top,bench_pulse_rx_flits_per_kcycle,870
rlb_top,bench_pulse_window_drops,112
rlb_top,bench_release_cycle_drops,1
rlb_top,bench_resync_lost_flits,2
rlb_top,bench_ring_latency_cycles,2
rlb_top,bench_rx_flits_per_kcycle,1000
rlb_top,bench_rx_latency_cycles,24
rlb_top,bench_tx_flits_per_kcycle,1000
rlb_top,bench_window_drops,159
rlb_top,bench_window_end_ns,16176
rlb_top,bench_window_start_ns,1120
rlb_top,cell_area_um2,10383.5
rlb_top,core_area_um2,39910.8
rlb_top,die_area_um2,40370
rlb_top,excepted_endpoints,344
rlb_top,exceptions,16
rlb_top,hold_slack_ns,0.006254
rlb_top,max_delays_ns,0.941
rlb_top,period_ns,0.941
rlb_top,power_mw,82.5597
rlb_top,setup_slack_ns,0.107389
rlb_top,synth_cells,39553
rlb_top,timed_endpoints,61476
rlb_top,wire_length_um,674768
rlb_top_1125,bench_cycles,18828
rlb_top_1125,bench_lockstep_rx_flits_per_kcycle,1000
rlb_top_1125,bench_pulse_rx_flits_per_kcycle,853
rlb_top_1125,bench_pulse_window_drops,123
rlb_top_1125,bench_release_cycle_drops,1
rlb_top_1125,bench_resync_lost_flits,1
rlb_top_1125,bench_ring_latency_cycles,2
rlb_top_1125,bench_rx_flits_per_kcycle,1000
rlb_top_1125,bench_rx_latency_cycles,24
rlb_top_1125,bench_tx_flits_per_kcycle,1000
rlb_top_1125,bench_window_drops,161
rlb_top_1125,bench_window_end_ns,15292
rlb_top_1125,bench_window_start_ns,1068
rlb_top_1125,cell_area_um2,10383.5
rlb_top_1125,core_area_um2,39910.8
rlb_top_1125,die_area_um2,40370
rlb_top_1125,excepted_endpoints,344
rlb_top_1125,exceptions,16
rlb_top_1125,hold_slack_ns,0.006254
rlb_top_1125,max_delays_ns,0.889
rlb_top_1125,period_ns,0.889
rlb_top_1125,power_mw,85.4641
rlb_top_1125,setup_slack_ns,0.056989
rlb_top_1125,synth_cells,39553
rlb_top_1125,timed_endpoints,61476
rlb_top_1125,wire_length_um,674768
rlb_top_metal,bench_cycles,18766
rlb_top_metal,bench_lockstep_rx_flits_per_kcycle,1000
rlb_top_metal,bench_pulse_rx_flits_per_kcycle,870
rlb_top_metal,bench_pulse_window_drops,112
rlb_top_metal,bench_release_cycle_drops,1
rlb_top_metal,bench_resync_lost_flits,2
rlb_top_metal,bench_ring_latency_cycles,2
rlb_top_metal,bench_rx_flits_per_kcycle,1000
rlb_top_metal,bench_rx_latency_cycles,24
rlb_top_metal,bench_tx_flits_per_kcycle,1000
rlb_top_metal,bench_window_drops,159
rlb_top_metal,bench_window_end_ns,16176
rlb_top_metal,bench_window_start_ns,1120
rlb_top_metal,cell_area_um2,10392.7
rlb_top_metal,core_area_um2,39910.8
rlb_top_metal,die_area_um2,40370
rlb_top_metal,excepted_endpoints,344
rlb_top_metal,exceptions,16
rlb_top_metal,hold_slack_ns,0.006716
rlb_top_metal,max_delays_ns,0.941
rlb_top_metal,period_ns,0.941
rlb_top_metal,power_mw,81.8084
rlb_top_metal,setup_slack_ns,0.074155
rlb_top_metal,synth_cells,39905
rlb_top_metal,timed_endpoints,61476
rlb_top_metal,wire_length_um,680833
rlb_top_metal_1125,bench_cycles,18828
rlb_top_metal_1125,bench_lockstep_rx_flits_per_kcycle,1000
rlb_top_metal_1125,bench_pulse_rx_flits_per_kcycle,853
rlb_top_metal_1125,bench_pulse_window_drops,123
rlb_top_metal_1125,bench_release_cycle_drops,1
rlb_top_metal_1125,bench_resync_lost_flits,1
rlb_top_metal_1125,bench_ring_latency_cycles,2
rlb_top_metal_1125,bench_rx_flits_per_kcycle,1000
rlb_top_metal_1125,bench_rx_latency_cycles,24
rlb_top_metal_1125,bench_tx_flits_per_kcycle,1000
rlb_top_metal_1125,bench_window_drops,161
rlb_top_metal_1125,bench_window_end_ns,15292
rlb_top_metal_1125,bench_window_start_ns,1068
rlb_top_metal_1125,cell_area_um2,10392.7
rlb_top_metal_1125,core_area_um2,39910.8
rlb_top_metal_1125,die_area_um2,40370
rlb_top_metal_1125,excepted_endpoints,344
rlb_top_metal_1125,exceptions,16
rlb_top_metal_1125,hold_slack_ns,0.006716
rlb_top_metal_1125,max_delays_ns,0.889
rlb_top_metal_1125,period_ns,0.889
rlb_top_metal_1125,power_mw,84.6697
rlb_top_metal_1125,setup_slack_ns,0.023755
rlb_top_metal_1125,synth_cells,39905
rlb_top_metal_1125,timed_endpoints,61476
rlb_top_metal_1125,wire_length_um,680833
