# Ashikaga-RLB

Ashikaga-RLB is the packet-spray and reorder block of one scale-up link group.
It sprays 512-bit fabric flits over four lanes, numbers them per destination
peer, and puts the flits that arrive back in order per source peer, with
CRC-32 on every flit and retransmit requests for gaps. A 384-bit segment of
the die's NoC ring passes through it in two fixed stages. It is built in ASAP7
as a top level (`rlb_top`) with sixteen two-port SRAM banks and four copies of
one hardened port partition (`rlb_port`), in two speed grades from one layout
per level: `clk_core` at 1.0625 GHz (941 ps, 68 Gb/s a lane), the
specification's, and at 1.125 GHz (889 ps, 72 Gb/s a lane).

![Floorplan of the top as built in release 2.3 (repairs-route-1): the four partitions along the south edge, the sixteen banks in the band above them by beat column, the ring flop columns at the west and east edges, the south strip, and the 134 spare groups on their grid; routing hidden](runs/images/repairs-route-1.png)

Release 2.3 is the current release. It repairs four faults at the block's
and the partition's pins (an APB transfer repeated after a `presetn` pulse,
an APB response overwritten during one, forwarded clocks with a short
phase after an `rst_n` pulse in the reset sequencer's exit, and a flit that
lost beats to a full transmit queue leaving under a good CRC), folds
release 2.2's register changes into the sources, and lays both levels out
again. Both levels are **signed off at both grades**: from a fresh clone,
`make signoff SIGNOFF_ARGS=--release` gave all four configurations SIGNOFF
PASS and every own check passed (runs/release-2.3.rst). The section
Release 2.3 below gives the verdicts, the figures beside release 2.1's,
and what stays open.

Releases 2.1 and 2.2 (commit de57a36) were the tape-out base with spare
cells in both levels and a metal-only revision of its top, release 2.0
(commit 4358e80) the 1.125 GHz grade; each has its section below.

## Targets and results

Each figure names the run that made it (see `runs/`). Figures at the slow
corner unless stated. "Sign-off" marks a figure of a whole `signoff run`,
"own" one of the project's own checks (`make own-checks`), "flow" the
layout flow's own extracted timing. "Estimate" marks a figure that rests on
the banks' typical-only timing view, which times them at every corner under
a doubled derate, or on the partitions' abstract and timing views at the
top. Sign-off at 1.0625 GHz uses `signoff/rlb_port.toml` and
`signoff/rlb_top.toml`, at 1.125 GHz `signoff/rlb_port_1125.toml` and
`signoff/rlb_top_1125.toml`, with the locked limits of each. The figures
are release 2.3's, on the layouts of repairs-route-1.

| Target | Specification | 1.0625 GHz (941 ps) | 1.125 GHz grade (889 ps) | Runs |
|---|---|---|---|---|
| clk_core period | 941 ps; 889 ps at the grade | rlb_port: setup +9.1 ps, hold +7.6 ps (sign-off, both modes, SS/TT/FF); rlb_top: setup +107.4 ps in func and +291.3 ps in shift, hold +6.3 ps at FF in both modes (sign-off, SS/TT/FF, estimate); flat across the hierarchy: setup +74.1 ps SS, hold +6.3 ps FF, both modes (own, estimate) | rlb_port: setup +8.7 ps, hold +7.6 ps; rlb_top: setup +57.0 ps in func and +239.3 ps in shift, hold +6.3 ps at FF in both modes (sign-off, SS/TT/FF, estimate); flat: setup +23.7 ps SS, hold +6.3 ps FF, both modes (own, estimate) | port-signoff-20, 21; top-signoff-14, 15; own-checks-30 |
| clk_half, clk_phy | twice and four times the period | met in both levels' sign-off and flat | met in both levels' sign-off and flat | the same |
| Receive and transmit throughput | at least 999 flits per 1,000 clk_half cycles | 1,000 each way (sign-off bench, workload run) | 1,000 each way | top-signoff-14, 15 |
| Receive latency, ring latency | at most 28, exactly 2 clk_core cycles | 24, 2 (sign-off bench, latency run) | 24, 2 | top-signoff-14, 15 |
| Skew between clk_core and a divided clock at crossing registers | 80 ps | largest pair: clk_core and clk_half 21.6 ps SS, 16.3 ps FF (estimate, at a bank's clock pin); clk_core and clk_phy 14.4 ps SS, 8.6 ps FF (own, flat) | the same layout and arrivals | own-checks-30 |
| Skew through the hierarchy | 100 ps | largest pair 50.3 ps SS, 26.4 ps FF (own, flat) | the same | own-checks-30 |
| Insertion delay, top flops | clk_core at most 350 ps, clk_half at most 420 ps; the plan balances clk_half to clk_core | clk_core 326.2 to 346.6 ps, mean 336.9; ring flops 326.2 to 337.9 ps; clk_half 323.7 to 342.2 ps, 0.2 ps from the clk_core mean at FF (own, flat) | the same | own-checks-30 |
| Insertion delay, partition flops | clk_core at most 595 ps, clk_phy at most 714 ps | clk_core 364.7 to 379.8 ps, clk_phy 374.1 to 387.5 ps from the top's pin (own, flat) | the same | own-checks-30 |
| Utilization, placed | partitions 58%, top 52% | rlb_port 57.8%, rlb_top 51.5%, spares included (own, judged); 65.0% and 54.8% routed (reported) | the same | own-checks-30 |
| Outline | about 2:1, channels at most 12 um; die-area goals 3,090 to 3,280 um2 and 38,500 to 41,000 um2 | rlb_top 284.256 x 142.02 um (40,370 um2), channels 6.264 um; rlb_port 66.096 x 48.6 um (3,212.3 um2), as at RTL freeze; both goals passed (sign-off) | the same | port-signoff-20, 21; top-signoff-14, 15 |
| Layers | partitions M1-M6, top M1-M7 | routed within them (sign-off) | the same | the same |
| SLVT share | at most 28% of cells | rlb_port 0.6%, rlb_top 6.9%, design 4.6% (own, routed) | the same | own-checks-30 |
| Static IR drop | 3% per rail, 1.5% per level | rlb_port 0.54%; rlb_top 1.06% with the partitions at their own figure and the banks at 2 mW each (sign-off, estimate) | rlb_port 0.57%; rlb_top 1.12% | port-signoff-20, 21; top-signoff-14, 15 |
| DRC, LVS | no error beyond a stock block's | rlb_port 0 beyond stock (12,819 stock markers), LVS passed; rlb_top 0 beyond stock (40,695 stock markers), LVS passed with the partitions and banks as blocks (sign-off). The kit has no LVS deck, so sign-off traces the GDS metal to the cells' pins | the same | the same |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | rlb_port 100% and 100%, 28 of 30, 20 of 20 by its own bench; rlb_top 99.1% and 98.6%, 29 of 30, 19 of 20 | the same | the same |
| Power | not stated | rlb_port 5.64 mW over 4,096 clk_core cycles of line rate both ways; rlb_top 82.6 mW, of which the banks and the partitions 54.6 mW; leakage 6.6 and 113.1 uW at TT (sign-off, estimate) | rlb_port 5.97 mW; rlb_top 85.5 mW, of which the banks and the partitions 55.9 mW, each partition at its own 5.97 mW | port-signoff-20, 21; top-signoff-14, 15 |
| Cells | about 103,000 placed | 92,259 at placement, 112,585 routed (4 x 10,364 + 71,129), taps and fill aside; 70,905 synthesized (4 x 7,833 + 39,573) | the same | own-checks-30 |

## Building

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (by default
`/opt/orfs/flow`). Synthesis and every layout stage run at the 1.125 GHz
grade. The constraints take the grade from `RLB_GRADE` (1062 or 1125)
through `constraints/grade.sdc`, which derives every number that follows
from a period; each sign-off configuration sets it for its modes.

| Command | What it does |
|---|---|
| `make test` | the landing checks: testbench and mutants on both levels at 1.0625 GHz, the lock, design and bench groups of both 1.125 GHz configurations, the top bench with the boundary checker, the counters' saturation proof and its bad cases, all in three chains side by side; beside them both levels through global placement at 889 ps, equivalence of the placed partition, early constraint checks at both grades, floorplan, ring column and scan targets (649 s from a fresh clone with an empty environment at 1cd137d, on an otherwise idle machine) |
| `make bench` | `signoff run --only lock,design,bench` of all four configurations |
| `make model` | the protocol models (needs the Debian package `rumur`), outside CI |
| `make place-port`, `make place-top` | each level through global placement |
| `make route-port gds-port views-port` | the partition through its clock tree, routing and threshold-swap stage to GDS, LEF and a Liberty view per corner |
| `make route-top gds-top views-top` | the top through its clock tree, routing and threshold-swap stage to GDS, LEF and a Liberty view per corner |
| `make signoff` | both levels from the checkout to GDS and views, the whole `signoff run` of the four configurations (`rlb_port`, `rlb_port_1125`, `rlb_top`, `rlb_top_1125`), each level's two grades side by side, and the own checks at both grades (`SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars, `SIGNOFF_JOBS` gives each run its cores, 4 by default) |
| `make saturation-proof`, `make saturation-proof-bad` | the formal proof of the event counters (RTX_REQUESTS saturates and clears, the others wrap), and its bad cases, which must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlist and SPEF of both levels, the SDC per level, mode and grade, the partition's budget table and the crossing listing at both grades, and each level's spare map, in `build/handoff/` |
| `make handoff-readback`, `make handoff-bad` | the hand-off read back in a timing session per grade, mode and corner, and its bad cases, which must fail |
| `make own-checks` | scan shift through every chain, known outputs after reset, flat timing across the hierarchy at SS and FF in both modes with every endpoint listed, every crossing register pair against its skew target and insertion and skew per clock and level, each at 889 ps and again at 941 ps, SLVT share and utilization, the spare groups of each level on its placed and final layouts (contents, ties, reach of every cell within 20 um, area and share) with the spare map, ring flops in their columns, each level's cells by class and stage, and the top bench with the boundary checker |
| `make own-checks-bad` | each own check on its bad inputs in `tests/cases/`, each of which must fail |

`build/` holds every result and is never committed. Stages rerun only when the
content of their inputs changes.

Earlier releases are rebuilt from their own commits with `git checkout`
and `make signoff`: releases 2.1 and 2.2 at de57a36, 2.0 at 4358e80, 1.1
at cd504cc and 1.0 at a03f3e3. The metal-only stage of release 2.2 and
its patches in `eco/` and the `_metal` sign-off configurations stay in
the tree outside the build and CI, since release 2.3 has their changes in
its sources; they run at de57a36 (`make metal-top`, `make
own-checks-metal`, `make handoff-metal`).

## Release 2.3

Release 2.3 repairs four faults found at the block's and the partition's
pins, lays both levels out again from the repaired sources with release
2.1's flow, floorplan, constraints and spares (repairs-route-1), and folds
release 2.2's register changes into `rtl/`, `tb/` and the reference model
as its patches gave them, so ID reads 0x524C4202, GAP_TIMEOUT loads 0x0200
at power-up and RTX_REQUESTS stops at 0xFFFF. Every mask of both levels
changes. The plan is Ashikaga-RLB plan, section Release 2.3; what changes
at the pins is in Ashikaga-RLB interfaces, sections Ports in reset and
Transmit beats out of rule, and in the plan's section Reset sequencer.

| Fault | Cause | Repair | Test that fails before it |
|---|---|---|---|
| After a `presetn` pulse whose synchronized reset acts on the edge at which an access completes, the APB port starts the access again from its pin registers, and the next access completes with that transfer's response (a read returns 0 without `apb_pslverr`, a write is not in force) | `apb_regs`: the reset cleared `completed`, which masks the access phase left in the pin registers | `completed` has no reset | run apb_reset, 144 `presetn` pulses around a write or read of NODE and the access to GAP_TIMEOUT after it |
| An access already carried out completes with `apb_pslverr` after a `presetn` pulse that the `pclk` side does not see, and the response registers change without an acknowledge, against their crossing waiver | `config_core`: the response was loaded with an error in every cycle of the synchronized `presetn` | the response changes only with the acknowledge toggle; a request that arrives while the core side ignores requests still gets the error response | run apb_reset, the same pulses |
| An `rst_n` low during the reset sequencer's exit holds the restarted dividers out of phase, and `phyN_clk` and `fab_clk` carry phases of one `clk_core` cycle | `reset_sequencer`: the exit went to entry on a low `rst_n` without waiting for phase 3 | entry from the exit waits for phase 3 by the sequencer's own count | every top-level run judges the forwarded clocks' phases; run pulses ends with 52 `rst_n` trains |
| A flit that loses beats to a full transmit queue leaves under a good CRC, filled with another flit's beats | `tx_queue`: a lost beat left no trace and the rest of its flit was queued | the rest of the flit is dropped at the queue input up to its `tx_last` | the partition bench's run transmit, flits that meet a full queue at every lane phase |

Verdicts (whole runs in the working checkout, with `--record`, then the
release run from a fresh clone):

| Run | Configuration, layout | Verdict |
|---|---|---|
| port-signoff-20, 21 | `rlb_port`, `rlb_port_1125`, 2.3 partition | SIGNOFF PASS, 27 checks each |
| top-signoff-14, 15 | `rlb_top`, `rlb_top_1125`, 2.3 top | SIGNOFF PASS, 29 checks each |
| own-checks-30 | `make own-checks` | every check passed at both grades |
| hand-off | `make handoff`, `make handoff-readback`, `make handoff-bad` | exit status 0; the read-back passed in all twelve scenes of both grades and on the views |
| port-signoff-22, 23; top-signoff-16, 17; own-checks-31 | `make signoff SIGNOFF_ARGS=--release` at 6884ac7 from a fresh clone | all four SIGNOFF PASS with the release bars (record 17 of 17 and 28 of 28), every own check passed |

Figures beside release 2.1's (sign-off unless marked; 2.3 from
signoff-2.3, repairs-route-1 and own-checks-30, 2.1 from signoff-2.1,
spares-route-1 and own-checks-26):

| Figure | Release 2.1 | Release 2.3 |
|---|---|---|
| Partition setup at 941 / 889 ps, hold | +11.1 / +11.1 ps, +8.8 ps | +9.1 / +8.7 ps, +7.6 ps |
| Top setup at 941 / 889 ps, hold at FF | +73.8 / +23.4 ps, +6.7 ps | +107.4 / +57.0 ps, +6.3 ps |
| Flat setup at SS at 889 / 941 ps, hold at FF (own) | +0.5 / +50.9 ps, +6.3 ps | +23.7 / +74.1 ps, +6.3 ps |
| Partition power, 941 / 889 ps | 5.534 / 5.858 mW | 5.639 / 5.969 mW |
| Top power, 941 / 889 ps | 81.81 / 84.67 mW | 82.56 / 85.46 mW |
| Leakage at TT, partition / top | 6.15 / 119.5 uW | 6.6 / 113.1 uW |
| Static drop, partition / top, 941 ps | 0.57% / 0.92% | 0.54% / 1.06% |
| Placed utilization, partition / top | 57.8% / 51.5% | 57.8% / 51.5% |
| SLVT share, routed: partition, top, design | 0.6%, 7.7%, 5.1% | 0.6%, 6.9%, 4.6% |
| Cells routed, partition / top | 10,315 / 70,462 | 10,364 / 71,129 |
| Coverage at the top, lines and branches | 98.7%, 98.3% | 99.1%, 98.6% |

The bench's probe run now takes RTX_REQUESTS to all ones, reads 0xFFFF
exactly while requests go on and after, and checks the clear by a core
reset. It took the top's twelve runs from 4.6 to 7.9 s on the RTL
(measured beside other jobs), against the bench's 40 s, and the probe run
on the final netlist to 98.5 to 99.9 s a start, within sign-off's gatesim
time-out (signoff-2.3).

Open in release 2.3:

- The new bench checks have known weaknesses, listed in `signoff/pending`:
  the repeated APB transfer is caught only with the request toggle at 1
  (`bench-apb-phantom-toggle`); flits that met a full transmit queue are
  judged loosely (`bench-tx-full-loose`); the forwarded-clock check takes
  any long low phase as a stop (`bench-clock-stop`).
- ID reads 0x524C4202 as in release 2.2, since its register changes are
  folded in as they stood, so software cannot tell release 2.3 from 2.2 by
  ID.
- The boundary breakdown of our flat timing leaves the partitions' clock,
  reset, test mode and scan enable inputs out (a search through the reset
  and test inputs did not end in shift at SS); their paths are judged in
  the figure of all paths of each scene.

Release 2.3 is commit 6884ac7. In a fresh clone of it, with `build/` a
link to an empty folder and an empty environment and HOME, on this machine
(15 cores, 47 GB), `make signoff SIGNOFF_ARGS=--release` ended with exit
status 0 in 4,742 s (1 h 19 min), peak resident memory about 8.1 GiB: the
build from empty about 560 s, both final DEFs byte for byte as recorded;
all four configurations **SIGNOFF PASS with the release bars**
(`rlb_port`, `rlb_port_1125` 28 checks, record 17 of 17; `rlb_top`,
`rlb_top_1125` 30 checks, record 28 of 28); and the own checks at both
grades, every check passed. Later commits add records, documents and the
hand-off read-back's fix, which is outside make signoff.

The records are [runs/repairs-bench.rst](runs/repairs-bench.rst),
[runs/repairs-route-1.rst](runs/repairs-route-1.rst),
[runs/signoff-2.3.rst](runs/signoff-2.3.rst) and
[runs/release-2.3.rst](runs/release-2.3.rst).

## Releases 2.1 and 2.2

Release 2.1 is the tape-out base: release 2.0's RTL and flow with groups of
spare cells in both levels, closed again at 889 ps in the outline of RTL
freeze (spares-route-1). Release 2.2 is a metal-only revision of 2.1's top:
three register changes built from the top's spares and wiring alone, with
the partition's 2.1 layout unchanged (metal-1). Neither changed `rtl/` or
`tb/`: release 2.2's RTL and bench changes are the patches in `eco/`,
which `make metal-sources` applied to a copy at de57a36. The plan is
Ashikaga-RLB plan, section Releases 2.1 and 2.2; the register changes are
in Ashikaga-RLB interfaces, section Registers; the review is rows 28 to 33
of the design review.

Verdicts (whole runs in the working checkout, with `--record`; the release
run from a fresh clone is below):

| Run | Configuration, layout | Verdict |
|---|---|---|
| port-signoff-16, 17 | `rlb_port`, `rlb_port_1125`, 2.1 partition | SIGNOFF PASS, 27 checks each |
| top-signoff-10, 11 | `rlb_top`, `rlb_top_1125`, 2.1 top | SIGNOFF PASS, 29 checks each |
| port-metal-signoff-1, 2 | `rlb_port_metal`, `rlb_port_metal_1125`, 2.1 partition on the patched sources | SIGNOFF PASS, 27 checks each |
| top-metal-signoff-1, 2 | `rlb_top_metal`, `rlb_top_metal_1125`, revised top | SIGNOFF PASS, 30 checks each (frozen 10 of 10, goals, levels naming port-metal-signoff-1 and 2) |
| own-checks-26 | `make own-checks`, 2.1 | every check passed at both grades |
| own-checks-27 | `make own-checks-metal`, revised top | every check passed at both grades |
| port-signoff-18, 19; top-signoff-12, 13; port-metal-signoff-3, 4; top-metal-signoff-3, 4; own-checks-28, 29 | `make signoff SIGNOFF_ARGS=--release` at de57a36 from a fresh clone | all eight SIGNOFF PASS with the release bars, every own check passed |

Figures of each release beside release 2.0's (sign-off unless marked; 2.0
from signoff-2.0 and own-checks-24, 2.1 from signoff-2.1, spares-route-1
and own-checks-26, 2.2 from signoff-2.2, metal-1 and own-checks-27):

| Figure | Release 2.0 | Release 2.1 | Release 2.2 (revised top) |
|---|---|---|---|
| Partition setup, hold (both grades) | +10.7 ps, +6.9 ps | +11.1 ps, +8.8 ps | the 2.1 partition: +11.1 ps, +8.8 ps on the patched sources |
| Top setup at 941 ps, at 889 ps | +89.8 ps, +39.4 ps | +73.8 ps, +23.4 ps | +74.2 ps, +23.8 ps |
| Top hold at FF, both modes | +3.9 ps | +6.7 ps | +6.7 ps |
| Flat setup at SS, hold at FF (own) | +73.7 / +23.3 ps, +3.8 ps | +0.5 ps at 889 ps and +50.9 ps at 941 ps (func, a scan input into a partition's chain), +6.3 ps | the same: +0.5 / +50.9 ps, +6.3 ps |
| Partition power, 941 / 889 ps | 5.52 / 5.85 mW | 5.534 / 5.858 mW | the same |
| Top power, 941 / 889 ps | 82.08 / 84.96 mW | 81.81 / 84.67 mW | 81.81 / 84.67 mW |
| Leakage at TT, partition / top | 6.2 / 96.9 uW | 6.15 / 119.5 uW | 6.15 / 119.5 uW |
| Static drop, partition / top, 941 ps | 0.65% / 1.00% | 0.57% / 0.92% | 0.57% / 0.92% |
| Placed utilization, partition / top | 57.7% / 50.8% | 57.8% / 51.5%, spares included | the 2.1 layouts |
| Routed utilization | 64.4% / 54.6% | 64.6% / 54.9% | the same |
| SLVT share, routed: partition, top, design | 0.7%, 5.3%, 3.6% | 0.6%, 7.7%, 5.1% | the same |
| Hold cells, repair cells (final): partition; top | 1,840, 360; 3,479, 23,247 | 1,861, 367; 2,796, 23,099 | the same |
| Spares: groups, cells, area, share | none | partition 7, 49, 4.18 um2 (limit 7); top 134, 1,608, 187.56 um2, 1.98% placed and 1.81% final (0.5 to 2%) | 13 of the top's spares taken |
| Farthest standard cell from a group (limit 20 um) | n/a | partition 19.0 um placed, 19.1 final; top 16.0 and 16.1 um | top 16.1 um |
| Frozen figures of the revision | n/a | n/a | cells added, removed, moved, resized 0; nets rerouted 45 (goal at most 60); base layers, pins, pin order, outline, ports, clock tree, V7, M8, V8, M9 unchanged |

The top's setup at SS is 16 ps less than in release 2.0 and its hold 2.8 ps
more; its SLVT cells rose from 5.3% to 7.7% and its leakage at TT from 96.9
to 119.5 uW, of which the SLVT cells 101.8 uW and the spares 0.5 uW
(signoff-2.1). Release 2.2's partition figures are the 2.1 partition's,
signed off again on the patched sources, since the package that holds the
two changed constants is also the partition's first file.

What release 2.2 changes, as software sees it (Ashikaga-RLB interfaces,
section Registers): ID reads 0x524C4202 (2.1: 0x524C4201), its low byte the
layout revision; GAP_TIMEOUT loads 0x0200 at power-up (2.1: 0x0400); and
RTX_REQUESTS stops at 0xFFFF until a core-family reset clears it (2.1: it
wraps). The masks that change are M1 to M7 and V1 to V6; the base layers,
V7, M8, V8 and M9 stay (Ashikaga-RLB integration notes, section Metal-only
revision of the top).

Releases 2.1 and 2.2 are commit de57a36. In a fresh clone of it, with
`build/` a link to an empty folder and an empty environment and HOME, on
this machine (15 cores, 47 GB), `make signoff SIGNOFF_ARGS=--release`
ended with exit status 0 in 7,740 s (2 h 9 min), peak resident memory
about 10.8 GiB: the build from empty 623 s, with both final DEFs and the
revised top's byte for byte as recorded; all eight configurations
**SIGNOFF PASS with the release bars**, each level's two grades side by
side (`rlb_port`, `rlb_port_1125` and both `_metal` partition runs 28
checks, record 17 of 17; `rlb_top`, `rlb_top_1125` 30 checks, record 28 of
28; `rlb_top_metal`, `rlb_top_metal_1125` 31 checks, frozen 10 of 10,
goals 12 of 12, record 28 of 28); and the own checks of both releases at
both grades, every check passed (runs/release-2.2.rst). Later commits add
records and documents only.

Open in these releases, and where each stands in release 2.3:

- The bench reached RTX_REQUESTS 4,096, not 0xFFFF; the stop at 0xFFFF and
  the clear rested on the formal proof (`make saturation-proof`). Release
  2.3's bench takes the storm to all ones.
- The flat timing at 889 ps had +0.5 ps of setup at SS on a scan input of
  the top into a partition's chain in func (`scan_in[10]` to
  `u_port0/reset_n`'s SI), against the +23.4 ps of the top's sign-off.
  Release 2.3's layout has +23.7 ps there.
- The bench patch was not part of the locked bench, so only the `_metal`
  configurations ran it, and the patched copy's boundary checker was not
  run. Release 2.3 has the changes in `tb/` and runs the boundary checker
  on them.
- The boundary breakdown of the flat timing, as in release 2.3.

The records are [runs/spares-route-1.rst](runs/spares-route-1.rst),
[runs/signoff-2.1.rst](runs/signoff-2.1.rst),
[runs/metal-1.rst](runs/metal-1.rst) and
[runs/signoff-2.2.rst](runs/signoff-2.2.rst) and
[runs/own-checks-26.rst](runs/own-checks-26.rst) and
[runs/release-2.2.rst](runs/release-2.2.rst).

## Release 2.0

Version 2.0 is commit 4358e80. In a fresh clone of it, with `build/` a
link to an empty folder and an empty environment and HOME, on this machine
(15 cores, 47 GB), `make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`
ended with exit status 0 in 7,094 s (1 h 58 min), peak resident memory
about 9.0 GiB: the build from empty to both levels' GDS and views 598 s,
with both final DEFs byte for byte as the recorded layouts; `rlb_port`
378 s and `rlb_port_1125` 349 s, SIGNOFF PASS, 28 checks, record 17 of
17; `rlb_top` 2,518 s and `rlb_top_1125` 2,506 s, SIGNOFF PASS, 30
checks, record 28 of 28, goals 7 of 7; the own checks at both grades
745 s, every check passed (runs/release-2.0.rst). The top's whole
sign-off is bound by its slow-corner timing sessions. Later commits add
records and documents only.

What changed since 1.1:

- The 1.125 GHz grade: `clk_core` at 889 ps, `clk_half` at 1,778 ps and
  `clk_phy` at 3,556 ps. `constraints/grade.sdc` derives every number that
  follows from a period for the grade that `RLB_GRADE` names, and the
  configurations `rlb_port_1125` and `rlb_top_1125` judge the layouts
  against the grade's locked limits. Synthesis and every layout stage run
  at 889 ps.
- The receive mask of release 1.1 is part of `rtl/`, `tb/` and the
  reference model, exactly as its patches gave it, and its ECO stage,
  patches and configuration have left the build.
- No RTL change for the grade. The measurement of release 1.1 at 889 ps
  (grade-1125-measure) found only `clk_core` paths in func at SS short: the
  core reset's repeater chain (top -16.6 ps) and one scan input through the
  top (flat -2.0 ps). Synthesis and repair at the grade's period closed
  them.
- Thresholds and sizing: the tree stage's setup repair of the top resized
  19,278 cells, 5,363 of them to another threshold, and the routed
  database's swap stage of each level swaps thresholds for the last misses
  (3 clock delay buffers at the top, none in the partition). SLVT cells are
  0.7% of the partition and 5.3% of the top, routed; leakage at TT rose
  from 5.7 to 6.2 uW in the partition and from 92.9 to 96.9 uW at the top
  (runs/cells-by-class.rst, runs/signoff-2.0.rst).
- Clock: the ring flops are locked in their columns from the tree stage on;
  the `clk_half` registers are balanced to the `clk_core` ones in shift
  too, by two buffers ahead of the clock select's bypass input, which was
  what kept the scan inputs through the top from closing in both modes;
  the top's hold repair in shift aims 10 ps tighter on its own inputs.
- The outline of RTL freeze is kept by the plan, where it was derived from
  the synthesized area.
- The partition's port budgets are derived again at 889 ps and handed over
  for both grades; the hand-off gives the SDC per level, mode and grade.

The first start of that make, at cf24df7, found that the top's levels
check took the partition's report from the latest run under
`build/signoff`, so the top at 941 ps counted each partition at its 889 ps
power (83.37 mW against 82.08 mW recorded, within the record's tolerance).
Each top configuration now names the partition's run of its own grade
(`port_run`), and top-signoff-7 recorded the top at 889 ps again with the
partitions at 5.85 mW: 85.0 mW instead of the 83.7 mW of top-signoff-5.

Verdicts (whole runs; the recording runs in the working checkout, the release runs in the fresh clone):

| Run | Command | Verdict |
|---|---|---|
| port-signoff-12 | `signoff run signoff/rlb_port_1125.toml -j 4 --record` | SIGNOFF PASS, 27 checks |
| port-signoff-13 | `signoff run signoff/rlb_port.toml -j 4 --record` | SIGNOFF PASS, 27 checks |
| top-signoff-5 | `signoff run signoff/rlb_top_1125.toml -j 8 --record` | SIGNOFF PASS, 29 checks; its power (83.7 mW) counted the partitions at their 941 ps figure, and top-signoff-7 replaced it |
| top-signoff-6 | `signoff run signoff/rlb_top.toml -j 8 --record` | SIGNOFF PASS, 29 checks |
| top-signoff-7 | `signoff run signoff/rlb_top_1125.toml -j 8 --record`, the partitions counted at their own grade's power | SIGNOFF PASS, 29 checks |
| own-checks-24 | `make own-checks` | every check passed at both grades |
| port-signoff-14, 15 | `make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` at 4358e80: `rlb_port`, `rlb_port_1125` | SIGNOFF PASS, 28 checks, record 17 of 17 each |
| top-signoff-8, 9 | the same make: `rlb_top`, `rlb_top_1125` | SIGNOFF PASS, 30 checks, record 28 of 28 each |
| own-checks-25 | the same make: the own checks at both grades | every check passed |

The records are [runs/signoff-2.0.rst](runs/signoff-2.0.rst),
[runs/grade-1125-closure.rst](runs/grade-1125-closure.rst),
[runs/grade-1125-measure.rst](runs/grade-1125-measure.rst), [runs/release-2.0.rst](runs/release-2.0.rst) and
[runs/own-checks-24.rst](runs/own-checks-24.rst).

## Release 1.1

Version 1.1 is commit cd504cc. It added a receive mask for a lane out of
service (`CONTROL.rx_mask`) as a functional ECO on the released top of 1.0,
with the changes to the RTL, the bench and the reference model as patches.
From a fresh clone, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS
for the partition (port-signoff-9) and the ECO top (top-eco-signoff-3), and
every own check passed (own-checks-21). The record is
[runs/release-1.1.rst](runs/release-1.1.rst). Release 2.0 folds the mask
into the sources.

## Release 1.0

Version 1.0 is commit a03f3e3, with the layouts of the closure round. Its
release runs ended SIGNOFF PASS (port-signoff-7, top-signoff-4). The record
is [runs/release-1.0.rst](runs/release-1.0.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rlb_pkg.sv` holds the sizes (`NUM_PEERS` = 32) |
| `models/` | the bank macro's simulation model |
| `model/` | the reference model used by the testbench, and the protocol models in `model/murphi/` |
| `tb/` | the top-level testbench, the partition's testbench, the scan shift and known-output benches in `tb/gate/` |
| `constraints/` | the grade file, one SDC per level and mode (`func`, `shift`), and the shift variant that the top's layout stages read for hold repair |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, threshold swaps, view and picture scripts |
| `scripts/` | the landing script, the hand-off scripts and the project's own checks |
| `signoff/` | the four sign-off configurations with the shared part of each level, the locked limits of both grades, open items, and release 2.2's `_metal` configurations, outside the build |
| `eco/` | release 2.2's patches, now in the sources and outside the build |
| `formal/` | the counters' saturation proof |
| `designs/` | the design files of the partition and of both levels at 1.125 GHz |
| `doc/` | the plan, interfaces, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail |
| `tools/` | everything specific to the tools in use |

## Open items

Those that a check judges are also rows of `signoff/pending`, with their
reasons.

- The testbench's known weaknesses (`signoff/pending`): no top-level run
  reaches a partition's receive skid overflow, which the partition's own
  bench drives, so the gate that keeps a masked port's overflow out of
  RX_OVERFLOW and probe is judged only by the top's `equiv` and `rtl`
  proofs (`bench-skid-overflow`); the spray's choice among free ports by
  unequal `tx_level` is judged only by the boundary checker outside
  sign-off's bench (`bench-spray-choice`); in runs `window` and
  `two_sources` part of the arrivals are judged against a range of expected
  numbers rather than one by one (`bench-loose-runs`); no run can show a
  core reset reaching the `pclk` side ahead of the acknowledge of an access
  already carried out (`bench-apb-reset-order`); and the three weaknesses
  of release 2.3's new checks (section Release 2.3).
- Surviving mutants, each with its reason. At the top (top-signoff-14, 15): 21,
  `u_port1.reset_n` stuck at 1 in the logic of `stat_rx_frame_error`,
  changes no output of the top, since the reset sequencer starts every
  reset at a lane phase at which the partition's gearbox holds no framing
  error; 93, `u_port3.u_rx_skid.dropping` stuck at 0, is the skid overflow
  that the top cannot reach, and the partition bench's run `skid` catches
  it. In the partition (port-signoff-20, 21): 8, slot 6 of the receive skid
  on the inverted clock, takes its entry half a cycle early and is never
  read in that cycle, so only timing would see it; 25, the receive
  gearbox's `word_cut` inverted, now traced. The mutated netlist inverts
  the register for every reader, so between loads the stored bit flips on
  every `clk_core` edge; with the lane phase counting 1, 2, 3, 0 the bit is
  true again on beat 7, the only beat that reads it. A miter of the
  original and mutated gearbox, proved unbounded with SBY (abc pdr)
  in a working folder (not committed), passes when `div_rst_n` falls only
  inside a domain reset, as the plan's reset sequencer drives it, and fails
  with a divider reset alone; the step from the gearbox to the partition's
  pins rests on reading `rx_check`. A divider reset alone one `clk_core`
  cycle at the edge that takes word 1 of a flit, with beat 7's CRC over the
  seven beats that then leave, gives `rx_crc_bad` 0 from the design and 1
  from the mutant five edges later (seen in the simulator on the RTL and on
  sign-off's mutated netlist). The interface specification now states that
  `div_rst_n` falls only inside a domain reset (section Partition ports),
  so no input within it tells the mutant from the design.
- The CONTROL write that meets a header check or a loss in the same cycle
  (design review, row 21) cannot be placed exactly from the pins, since the
  write's cycle sits behind the APB synchronizer; the bench sweeps writes
  against flits within 2 to 3 cycles instead. The bench's lanes add no
  delay, so the drain case does not use the full 94-cycle budget of the
  drain time.
- The top's layout stages read the shift constraints with the minimum
  delay of the ring inputs and the top's own scan inputs 10 ps tighter
  (`constraints/rlb_top.shift_repair.sdc`), since sign-off's timer leaves
  the registers behind the open clock gates out of the mean that the port
  budgets count from, where the router's own mean takes them. Sign-off
  reads the shift constraints as they are.
- The design has 112,585 routed cells (92,259 at placement) against the
  planned 103,000 placed, at `NUM_PEERS` = 32: the partition came out under
  half its estimate and the top's repair buffers grow with routing
  (`runs/cells-by-class.rst`).
- In shift, the handed-off SDC leaves the registers behind clock gates held
  open by `scan_en` without a clock in OpenSTA, which the hand-off read-back
  counts apart (7,016 at each corner, `runs/handoff.rst`); sign-off times
  them, and the flat timing sets SE to 0 at those gates to time them. The
  integration notes give the step a chip flow on the same timer needs.
