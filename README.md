# Ashikaga-RLB

Ashikaga-RLB is the packet-spray and reorder block of one scale-up link group.
It sprays 512-bit fabric flits over four 68 Gb/s lanes, numbers them per
destination peer, and puts the flits that arrive back in order per source peer,
with CRC-32 on every flit and retransmit requests for gaps. A 384-bit segment of
the die's NoC ring passes through it in two fixed stages. It is built in ASAP7
at 1.0625 GHz as a top level (`rlb_top`) with sixteen two-port SRAM banks and
four copies of one hardened port partition (`rlb_port`).

![Routed top level, the four partitions along the south edge and the band with the bank columns above them](runs/images/top-route-17.png)

Both levels are **signed off**: the whole `signoff run` of the partition
`rlb_port` ends SIGNOFF PASS (port-signoff-3), and that of the top `rlb_top`,
with the four partitions as hardened blocks, ends SIGNOFF PASS in both modes
on its final layout (top-signoff-2). Two of the project's own checks fail,
on utilization and on the clk_half mean against the plan's aim; they and the
testbench's known weaknesses are listed at the end and in `signoff/pending`.

The RTL is frozen at commit 2d4b39e. A later RTL change needs a reason from a
sign-off report, a review or a failing test, named in its commit.

## Targets and results

Each figure names the run that made it (see `runs/`). Figures at the slow
corner unless stated. "Sign-off" marks a figure of a whole `signoff run`,
"own" one of the project's own checks (`make own-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core | 941 ps (1.0625 GHz) | rlb_port: setup +4.4 ps, hold +4.4 ps (sign-off, both modes, SS/TT/FF); rlb_top: setup +52.8 ps, hold +4.8 ps (sign-off, both modes, SS/TT/FF); flat across the hierarchy: setup +61.1 ps SS, hold +1.9 ps FF (own, both modes) | port-signoff-3, top-signoff-2, own-checks-17 |
| clk_half, clk_phy | 1882 ps, 3764 ps | met in both levels' sign-off and flat | port-signoff-3, top-signoff-2, own-checks-17 |
| Receive throughput | at least 999 flits per 1,000 clk_half cycles | 1,000 | testbench, workload run |
| Transmit throughput | at least 999 flits per 1,000 clk_half cycles | 1,000 | testbench, workload run |
| Receive latency | at most 28 clk_core cycles | 24 | testbench, latency run |
| Ring latency | exactly 2 clk_core cycles | 2 | testbench, latency run |
| Skew between clk_core and a divided clock at crossing registers | 80 ps | largest pair: clk_core and clk_half 50.7 ps, clk_core and clk_phy 68.2 ps (own, flat) | own-checks-17 |
| Skew through the hierarchy | 100 ps | largest pair 14.8 ps (own, flat) | own-checks-17 |
| Insertion delay, top flops | clk_core at most 350 ps, clk_half at most 420 ps (plan 350 to 420) | clk_core 301.5 to 332.9 ps, mean 310.7; clk_half 340.4 to 356.7 ps, mean 349.2, 0.8 ps under the plan's 350 (own, flat) | own-checks-17 |
| Insertion delay, partition flops | clk_core at most 595 ps, clk_phy at most 714 ps | clk_core 293.8 to 307.2 ps, clk_phy 360.9 to 371.3 ps from the top's pin (own, flat) | own-checks-17 |
| Utilization, placed | partitions 58%, top 52% | rlb_port 57.5%, rlb_top 58.0% placed (own, judged); 67.9% and 65.3% routed (own, reported beside it) | port-signoff-3, top-route-17 |
| Outline | about 2:1, channels at most 12 um | 272.16 x 136.08 um (37,035 um2), channels 2.23 um | top-route-17 |
| Layers | partitions M1-M6, top M1-M7 | routed within them (sign-off routing) | port-signoff-3, top-signoff-2 |
| SLVT share | at most 28% of cells | rlb_port 0.5%, rlb_top 7.0%, design 4.6% (own, routed) | own-checks-17 |
| Static IR drop | 3% per rail, 1.5% per level | rlb_port 0.46%; rlb_top 1.32% with the partitions at their own 5.08 mW and the banks at 2 mW each | port-signoff-3, top-signoff-2 |
| DRC, LVS | no error beyond a stock block's | rlb_port 0 beyond stock, LVS passed; rlb_top 0 beyond stock (43,168 stock markers), LVS passed with the partitions and banks as blocks. The kit has no LVS deck, so sign-off traces the GDS metal to the cells' pins | port-signoff-3, top-signoff-2 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | rlb_port 100% and 100%, 28 of 30, 20 of 20; rlb_top 98.7% and 98.3%, 29 of 30, 18 of 20 | port-signoff-3, top-signoff-2 |
| Power | not stated | 83.4 mW at the workload, of which the banks 32 mW and the partitions 20.3 mW (sign-off) | top-signoff-2 |
| Cells | about 103,000 placed | 126,425 placed in all (4 x 11,679 + 79,709, fill and taps aside); 71,301 synthesized (4 x 7,870 + 39,821) | own-checks-17, top-signoff-2 |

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
| `make route-top gds-top views-top` | the top through its clock tree, routing and ECO stage to GDS, LEF and a Liberty view per corner |
| `make signoff` | both levels from the checkout to GDS, the whole `signoff run` of the partition and then of the top, and the own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and both modes' SDC of each level in `build/handoff/` |
| `make own-checks` | scan shift through every chain, known outputs after reset, flat timing across the hierarchy at SS and FF in both modes, every crossing register pair against its skew target, insertion and skew per clock and level, SLVT share on the placed and routed layouts, utilization on the placed ones with the routed figure beside it, and each level's cells by class and stage |
| `make own-checks-bad` | each own check on its bad inputs in `tests/cases/`, each of which must fail |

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

Those that a check judges are also rows of `signoff/pending`, with their
figures.

- Utilization, read on the placed design, is above the specification's 52%
  at the top: rlb_top 58.0% placed (65.3% routed). The partition is at 57.5%
  placed against 58% (67.9% routed).
- The top's clk_half registers arrive at a mean of 349.2 ps at SS, 0.8 ps
  under the plan's 350 to 420 ps; the stated ceiling of 420 ps and the 80 ps
  crossing skew are met. The own clock check fails on it.
- The design has 126,425 placed cells against the planned 103,000 and 71,301
  synthesized, since the partition came out far under its plan and the top's
  buffers grew with routing.
- The partition's two surviving mutants change no port in a zero-delay
  simulation; a transmit flit of fewer than eight beats followed within 11
  cycles has no specified outcome; the top bench's run `presetn_pulse` is
  not among the twelve runs that sign-off and CI run. The other bench
  weaknesses are listed in `signoff/pending`.
