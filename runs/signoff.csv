name,figure,value
rlb_port,bench_cycles,18766
rlb_port,bench_lockstep_rx_flits_per_kcycle,1000
rlb_port,bench_pulse_rx_flits_per_kcycle,870
rlb_port,bench_pulse_window_drops,112
rlb_port,bench_release_cycle_drops,1
rlb_port,bench_resync_lost_flits,3
rlb_port,bench_ring_latency_cycles,2
rlb_port,bench_rx_flits_per_kcycle,1000
rlb_port,bench_rx_latency_cycles,24
rlb_port,bench_tx_flits_per_kcycle,1000
rlb_port,bench_window_drops,159
rlb_port,bench_window_end_ns,16176
rlb_port,bench_window_start_ns,1120
rlb_port,cell_area_um2,2081.4
rlb_port,core_area_um2,3089.56
rlb_port,die_area_um2,3212.27
rlb_port,excepted_endpoints,0
rlb_port,exceptions,4
rlb_port,hold_slack_ns,0.004418
rlb_port,period_ns,0.941
rlb_port,power_mw,5.07582
rlb_port,setup_slack_ns,0.004381
rlb_port,synth_cells,7870
rlb_port,timed_endpoints,14430
rlb_port,wire_length_um,49704.7
