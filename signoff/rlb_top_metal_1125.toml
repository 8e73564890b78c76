include = ["signoff/rlb_top_1125.limits.toml", "signoff/rlb_top_metal.common.toml"]
design = "designs/rlb_top_metal_1125.json"

# The partition's sign-off on the patched sources at the same grade
[vars]
port_run = "rlb_port_metal_1125"

# The revised top, judged at the 1.125 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/rlb_top.func.sdc"]
vars = { RLB_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/rlb_top.shift.sdc"]
vars = { RLB_GRADE = "1125" }
