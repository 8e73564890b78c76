include = ["signoff/rlb_port_1125.limits.toml", "signoff/rlb_port.common.toml"]
design = "designs/rlb_port_1125.json"

# The same layout, judged at the 1.125 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/rlb_port.func.sdc"]
vars = { RLB_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/rlb_port.shift.sdc"]
vars = { RLB_GRADE = "1125" }

# CLK_PHY_OUT
# The divided clock's edge must reach the pin 135 ps after the clk_core edge at the
# clk_core pin, so its bound follows the period (constraints/grade.sdc).
[[timing.port]]
name = "clk_phy_out"
modes = ["func"]
output_ns = [0.0, 0.727]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
