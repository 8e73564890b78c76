related_clocks = [["clk_core", "clk_phy"]]

# The partition's 2.1 layout, unchanged, on the patched sources of release 2.2, whose package
# is its first file. A run on a copy of the layout names the copy with -D.
[vars]
port_def = "build/flow-rlb_port/final.def"
port_gds = "build/flow-rlb_port/final.gds"

# The patched sources' synthesis (make synth-metal) is the reference netlist. The constants
# that the patch changes are read only at the top, and it equals the released netlist.
[files]
synth = "build/metal/synth/rlb_port/synth.v"
def = "$port_def"
gds = "$port_gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

# POWER
# The partition's own bench is its design's bench, and its transmit run holds line rate in
# both directions between these two figures, as the top's workload does at each partition.
[power]
workload = "test=transmit"
from_ns = "both_ways_start_ns"
to_ns = "both_ways_end_ns"
