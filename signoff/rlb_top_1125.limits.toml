# Top level (rlb_top) at the 1.125 GHz grade: the limits of rlb_top with clk_core at 889 ps and the divided clocks and the pclk crossing bound with it.
kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000 of the top's own

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per rail; each partition has the rest

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.889               # longest bound on a pclk crossing or an asynchronous reset

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889                  # 1.125 GHz grade
uncertainty_ns = [0.008, 0.0267]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_half", "fab_clk"]     # divided by two here, and forwarded to the fabric on port fab_clk
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = ["clk_phy*", "phy*_clk"]   # each partition's clk_phy, and its copy forwarded to the PHY
modes = ["func"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"                         # scan shift, dividers bypassed
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = "phy*"                      # PHY lanes, against each forwarded clock at its pin
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fab_*"                     # fabric, against fab_clk at its pin
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_rx_flits_per_kcycle"   # flits to the fabric per 1,000 clk_half cycles, sustained
min = 999

[[goal]]
figure = "bench_tx_flits_per_kcycle"   # flits from the fabric per 1,000 clk_half cycles, sustained
min = 999

[[goal]]
figure = "bench_rx_latency_cycles"     # PHY pins to fabric output, in-order flit, no contention, clk_core cycles
max = 28

[[goal]]
figure = "bench_ring_latency_cycles"   # ring_in to ring_out, clk_core cycles
min = 2
max = 2

[[goal]]
figure = "die_area_um2"                # outline at RTL freeze: the top at 52% and the partitions at 58% placed utilization, about 2:1
min = 38500
max = 41000
