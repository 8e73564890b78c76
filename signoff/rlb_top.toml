include = ["signoff/rlb_top.limits.toml", "signoff/rlb_top.common.toml"]
design = "design.json"

# The partition's sign-off at the same grade
[vars]
port_run = "rlb_port"

# The layout closed at 889 ps, judged at the specification's 1.0625 GHz
[[mode]]
name = "func"
sdc = ["constraints/rlb_top.func.sdc"]
vars = { RLB_GRADE = "1062" }

[[mode]]
name = "shift"
sdc = ["constraints/rlb_top.shift.sdc"]
vars = { RLB_GRADE = "1062" }
