include = "signoff/rlb_top.limits.toml"
design = "design.json"

[vars]
port_lef = "build/flow-rlb_port/rlb_port.lef"
port_slow = "build/flow-rlb_port/rlb_port_slow.lib"
port_typical = "build/flow-rlb_port/rlb_port_typical.lib"
port_fast = "build/flow-rlb_port/rlb_port_fast.lib"

[files]
synth = "build/flow-synth/rlb_top/synth.v"
def = "build/flow-rlb_top/final.def"
gds = "build/flow-rlb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlb_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The early run before the partition is routed points these at its placed views.
[[macro]]
name = "rlb_port"
lef = "$port_lef"
gds = "build/flow-rlb_port/final.gds"
lib = { slow = "$port_slow", fast = "$port_fast", typical = "$port_typical" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each brought into its domain by a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

# SCAN AND TEST PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
