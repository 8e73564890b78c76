# The metal-only revision of the top: 2.1's final top with its changed logic built from spare
# cells and wiring, on the patched sources of release 2.2. The top holds some 100,000 cells and
# four partitions, and its sessions run long
patience = 4

# The layout under judgement, written by the metal-only stage; a run on a copy of it names the
# copy with -D. The partitions are 2.1's, unchanged.
[vars]
top_def = "build/metal/flow-rlb_top/final.def"
top_gds = "build/metal/flow-rlb_top/final.gds"
port_lef = "build/flow-rlb_port/rlb_port.lef"
port_slow = "build/flow-rlb_port/rlb_port_slow.lib"
port_typical = "build/flow-rlb_port/rlb_port_typical.lib"
port_fast = "build/flow-rlb_port/rlb_port_fast.lib"

# The patched sources' synthesis (make synth-metal) is the reference netlist
[files]
synth = "build/metal/synth/rlb_top/synth.v"
def = "$top_def"
gds = "$top_gds"

# Each bank counts at 2 mW, the plan's figure, with a power view whose internal and leakage
# power are zero (scripts/bank_power_view.py), so that the kit's own figures add nothing
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "build/views/fakeregfile_128x64_power.lib", fast = "build/views/fakeregfile_128x64_power.lib", typical = "build/views/fakeregfile_128x64_power.lib" }

[power]
macro_mw.fakeregfile_128x64 = 2.0

# The early run before the partition is routed points these at its placed views. Each
# configuration names the partition's sign-off at its own grade, whose verdict the levels
# check reads and whose power each copy counts with (port_run).
[[macro]]
name = "rlb_port"
lef = "$port_lef"
gds = "build/flow-rlb_port/final.gds"
lib = { slow = "$port_slow", fast = "$port_fast", typical = "$port_typical" }
report = "build/signoff/$port_run/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each brought into its domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle", "u_config_core.request_seen", "u_top_clocks.core_pipe[2]"]
reason = "the APB request toggle into clk_core, its acknowledge toggle back into pclk, and the core domain's reset into pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_index", "u_apb_regs.request_wdata", "u_apb_regs.request_write"]
reason = "the APB side loads a request only while none is outstanding and holds it until the acknowledge returns; the core side uses it only in the cycle in which its synchronized request toggle differs from request_seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.response_data", "u_config_core.response_error"]
reason = "the core side changes the response only together with the acknowledge toggle and holds it until the next request; the APB side takes it once its synchronized acknowledge shows the toggle"

# APB WRITE DATA
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is wider than 16 bits, so the upper half of the APB write data is ignored, as the interface specification's register map states"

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

# FROZEN
# Release 2.1's final top is the start. The change takes spares that stand in it and wires
# them, so every cell and fill cell keeps its place and size, with the pins, the outline, the
# ports and the clock tree.
[frozen]
start = "build/flow-rlb_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# The layers named are held: the via and the two metals above the top's signal layers carry
# only supply straps. M1 to M7 and V1 to V6 may change, since the changed nets lose their old
# wires and may take new ones on any signal layer from M2 to M7 with their vias, and pin
# access on M1.
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only revision: the base layers, the supply straps on V7, M8, V8 and M9, the pins, their order, the outline, the ports and the clock tree stay as in release 2.1; M1 to M7 and V1 to V6 may change, since the changed nets lose their old wires and may take new ones on any signal layer from M2 to M7 with their vias, and pin access on M1"

# Bounds on the frozen figures from the plan's change list, set before the stage ran: about
# 40 nets touched, and no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
