include = "signoff/rlb_port.limits.toml"
design = "designs/rlb_port.json"

[files]
synth = "build/flow-synth/rlb_port/synth.v"
def = "build/flow-rlb_port/final.def"
gds = "build/flow-rlb_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlb_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"
