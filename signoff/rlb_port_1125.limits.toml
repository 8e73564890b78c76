# Port partition (rlb_port) at the 1.125 GHz grade: the limits of rlb_port with clk_core at 889 ps. Its port budgets are derived from the top's.
kind = "block"
kit = "asap7"
cells = 42000                      # twice the planned 21,000

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3% per rail; the top has the rest

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889                  # 1.125 GHz grade
uncertainty_ns = [0.008, 0.0267]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_phy", "clk_phy_out"]  # divided by four here, leaves on clk_phy_out and returns on clk_phy
modes = ["func"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "*"                         # scan shift, dividers bypassed
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# GOALS
[[goal]]
figure = "die_area_um2"                # outline at RTL freeze: 58% placed utilization
min = 3090
max = 3280
