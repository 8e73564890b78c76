include = ["signoff/rlb_port_1125.limits.toml", "signoff/rlb_port_metal.common.toml"]
design = "designs/rlb_port_metal_1125.json"

# The 2.1 layout on the patched sources, judged at the 1.125 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/rlb_port.func.sdc"]
vars = { RLB_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/rlb_port.shift.sdc"]
vars = { RLB_GRADE = "1125" }

# PORT BUDGETS
# Derived from the top's budgets in the plan, section on partition budgets. They are the
# same at both grades but for clk_phy_out in func, whose edge must reach the pin 135 ps
# after the clk_core edge at the clk_core pin, so that its bound follows the period
# (constraints/grade.sdc).
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.0, 1.53]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 1.63]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_phy_out"
modes = ["func"]
output_ns = [0.0, 0.727]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_phy_out"
modes = ["shift"]
output_ns = [0.0, 4.615]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.015, 0.62]
output_ns = [-0.02, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
