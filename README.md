# Ashikaga-RLB

Ashikaga-RLB is the packet-spray and reorder block of one scale-up link group.
It sprays 512-bit fabric flits over four 68 Gb/s lanes, numbers them per
destination peer, and puts the flits that arrive back in order per source peer,
with CRC-32 on every flit and retransmit requests for gaps. A 384-bit segment of
the die's NoC ring passes through it in two fixed stages. It is built in ASAP7
at 1.0625 GHz as a top level (`rlb_top`) with sixteen two-port SRAM banks and
four copies of one hardened port partition (`rlb_port`).

![Routed top level, the four partitions along the south edge and the band with the bank columns above them](runs/images/top-route-11.png)

The design is **not signed off**. The partition's latest whole `signoff run`
ends SIGNOFF OPEN: every check passed but mutants (24 of 30 caught against 26),
which stands on the open list (port-signoff-2). The top is routed but has not been
through a whole sign-off run. The open items are listed below and in
`signoff/pending`.

## Targets and results

Each figure names the run that made it (see `runs/`). Figures at the slow
corner unless stated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core | 941 ps (1.0625 GHz) | rlb_port: setup +3.3 ps, hold +4.5 ps at sign-off, both modes, SS/TT/FF; rlb_top routed: -41.6 ps (flow's extracted timing, one scan input and three ring inputs) | port-signoff-2, top-route-11 |
| clk_half, clk_phy | 1882 ps, 3764 ps | rlb_top placed clk_half +206.2 ps; rlb_port clk_phy met at sign-off | top-place-4, port-signoff-1 |
| Receive throughput | at least 999 flits per 1,000 clk_half cycles | 1,000 | testbench, workload run |
| Transmit throughput | at least 999 flits per 1,000 clk_half cycles | 1,000 | testbench, workload run |
| Receive latency | at most 28 clk_core cycles | 24 | testbench, latency run |
| Ring latency | exactly 2 clk_core cycles | 2 | testbench, latency run |
| Skew between clk_core and a divided clock at crossing registers | 80 ps | rlb_port clk_core to clk_phy 63.0 ps; rlb_top clk_core to clk_half 43.9 ps (SS) | port-route-11, top-route-11 |
| Skew through the hierarchy | 100 ps | 33.9 ps between top and partition registers that exchange data (SS) | top-route-11 |
| Insertion delay, top flops | clk_core 350 ps, clk_half 420 ps | clk_core mean 335.0 ps, clk_half 359.9 ps (SS, extracted) | top-route-11 |
| Insertion delay, partition flops | clk_core at most 595 ps, clk_phy at most 714 ps | about 360 ps (pin at 158 to 161 ps plus 200 ps inside) | top-route-11 |
| Utilization | partitions 58%, top 52% | rlb_port 57.3% placed, 68.7% routed; rlb_top 57.6% placed | place-1, port-signoff-1, top-place-4 |
| Outline | about 2:1, channels at most 12 um | 267.8 x 133.9 um, channels 2.23 um | place-1 |
| Layers | partitions M1-M6, top M1-M7 | as set in the flow; rlb_port routed within M6 (sign-off routing) | port-signoff-1 |
| SLVT share | at most 28% of cells | rlb_port 0.0%, rlb_top 8.6% (placed) | own checks on the placed layouts |
| Static IR drop | 3% per rail, 1.5% per level | rlb_port 0.55%; rlb_top not run | port-signoff-2 |
| DRC, LVS | no error beyond a stock block's | rlb_port: 0 beyond stock, LVS clean; rlb_top not run | port-signoff-1 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | rlb_port 100% and 100%, 24 of 30 (listed), 20 of 20; rlb_top 29 of 30, 16 of 20 | port-signoff-2, mutants run of the top |
| Cells | about 103,000 placed | 73,230 synthesized (4 x 7,884 + 41,694); 11,855 placed per partition | synth-1, port-signoff-1 |

## Building

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: testbench on both levels, both levels through global placement, equivalence of the placed partition, early constraint checks, floorplan and scan targets |
| `make bench` | the testbench through `signoff run --only lock,design,bench` on both levels |
| `make model` | the protocol models (needs the Debian package `rumur`), outside CI |
| `make place-port`, `make place-top` | each level through global placement |
| `make route-port gds-port views-port` | the partition to GDS, LEF and a Liberty view per corner |
| `make own-checks` | scan shift through every chain, known outputs after reset, SLVT share and utilization |

`build/` holds every result and is never committed. Stages rerun only when the
content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rlb_pkg.sv` holds the sizes (`NUM_PEERS` = 32) |
| `models/` | the bank macro's simulation model |
| `model/` | the reference model used by the testbench, and the protocol models in `model/murphi/` |
| `tb/` | the top-level testbench, the scan shift and known-output benches in `tb/gate/` |
| `constraints/` | one SDC per level and mode (`func`, `shift`), and the flow's variants |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | the landing script and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `doc/` | the plan, interfaces, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail |
| `tools/` | everything specific to the tools in use |

## Open items

- rlb_top: routed with 0 router violations (top-route-11). Sign-off's groups found setup -57.6 ps on a pclk-chain scan input timed on clk_core, ring inputs padded with delay cells, and 1,036 ports without a buffer; the constraints and flow are fixed for these but the top has not been rerouted, and its whole sign-off has not run.
- The routed partition's timing views carry no arc from clk_core to `clk_phy_out`, so the top does not see the forwarded PHY clocks' real latency.
- rlb_port: four surviving mutants act only on transmit input that the interface specification leaves undefined, and two change no port.
- Utilization of both levels is above the specification's targets after repair.
- The design totals about 73,000 synthesized cells against the planned 103,000, since the partition came out far under its plan.
- Flat timing across the hierarchy and the listing of crossing register pairs at the top are not run.
- The RTL is not frozen yet.
