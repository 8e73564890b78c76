include = ["signoff/rlb_top.limits.toml", "signoff/rlb_top_metal.common.toml"]
design = "designs/rlb_top_metal.json"

# The partition's sign-off on the patched sources at the same grade
[vars]
port_run = "rlb_port_metal"

# The revised top, judged at the specification's 1.0625 GHz
[[mode]]
name = "func"
sdc = ["constraints/rlb_top.func.sdc"]
vars = { RLB_GRADE = "1062" }

[[mode]]
name = "shift"
sdc = ["constraints/rlb_top.shift.sdc"]
vars = { RLB_GRADE = "1062" }
