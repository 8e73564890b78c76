signoff-2.2: release 2.2 signed off at both grades
==================================================

The whole sign-off of release 2.2's four configurations with ``--record``,
in the working checkout, each run at 4 cores, the two grades of a level
side by side: the partition's 2.1 layout (final.def sha256 cf1029ee7870)
on the patched sources, and the revised top of metal-1 against the patched
synthesis, with the frozen table's start at release 2.1's final top
(final.def sha256 e8c9a6b889e5).

.. list-table::
   :header-rows: 1

   * - Figure
     - rlb_port_metal (port-metal-signoff-1)
     - rlb_port_metal_1125 (port-metal-signoff-2)
     - rlb_top_metal, 941 ps (top-metal-signoff-1)
     - rlb_top_metal_1125 (top-metal-signoff-2)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, worst (ps)
     - +11.1 (shift SS)
     - +11.1
     - +74.2 (func SS); TT +200.2, FF +269.3; shift SS +254.6
     - +23.8 (func SS); TT +149.8, FF +218.9; shift SS +202.6
   * - Hold, worst (ps)
     - +8.8 FF
     - +8.8 FF
     - +6.7 FF, both modes
     - +6.7 FF, both modes
   * - Power at the workload (mW)
     - 5.534
     - 5.858
     - 81.81, of which banks and partitions 54.19
     - 84.67, of which banks and partitions 55.48
   * - Leakage at TT (uW)
     - 6.15
     - 6.15
     - 119.5
     - 119.5
   * - Static drop
     - 0.57%
     - 0.61%
     - 0.92% (6.4 mV)
     - 0.97% (6.8 mV)
   * - Frozen
     - n/a
     - n/a
     - 10 of 10: base layers, pins, pin order, outline, ports, clock tree
       and V7, M8, V8, M9 unchanged
     - 10 of 10
   * - Goals on the frozen figures
     - n/a
     - n/a
     - cells added, removed, moved, resized 0 (at most 0); nets rerouted
       45 (at most 60)
     - the same
   * - Levels
     - n/a
     - n/a
     - PASS, naming port-metal-signoff-1's report
     - PASS, naming port-metal-signoff-2's report
   * - Coverage, mutants
     - 100% and 100%; 28 of 30, 20 of 20
     - the same
     - 98.7% and 98.3%; 29 of 30, 19 of 20
     - the same
   * - DRC beyond a stock block, LVS
     - 0, passed
     - 0, passed
     - 0 (40,244 stock markers), passed
     - 0, passed

Against release 2.1's top (signoff-2.1): setup +0.4 ps at both grades,
hold, drop and power unchanged to the figures shown. The partition's runs
on the patched sources gave every figure of its runs on the released ones.
The equivalence and RTL proofs of the revised top ran against the patched
synthesis and the patched RTL.

The first pair of revised top runs failed the frozen check alone: its
table listed the signal layers M1 to M7 and V1 to V6 as its ``layers``,
which are the layers that the check holds, so each of them failed on the
45 rerouted nets. The table now holds V7, M8, V8 and M9 and names the
changing layers in its reason; a run of the frozen and goal checks alone
(``--only frozen,goals``) passed frozen 10 of 10 before the pair above.

The request storm of the bench patch
------------------------------------

The probe run of the patched bench ends with a request storm of all 32
sources. On the RTL it raised 4,096 requests in 8,663 ``clk_core`` cycles
(one every 2.115 cycles), and the probe run grew from 20 to 32 us of
simulated time. What it cost, as the sign-off runs measured it:

.. list-table::
   :header-rows: 1

   * - Probe run
     - Release 2.1's bench (top-signoff-10)
     - Patched bench (top-metal-signoff-1)
   * - RTL, wall time
     - 0.17 s
     - 0.29 s
   * - All twelve runs on the RTL together (budget 40 s)
     - 3.50 s
     - 4.15 s
   * - Synthesized netlist, per run
     - 0.83 to 0.93 s
     - 1.22 to 1.47 s
   * - Final netlist, per run (four draws)
     - 11.3 to 12.3 s
     - 17.3 to 20.3 s

All ones takes 65,535 requests, about 138,600 ``clk_core`` cycles at the
measured rate, or some 130 us more of simulated time. At the measured
speeds that adds about 1.2 s to the RTL runs, within the 40 s budget, and
about 75 s to each run on the final netlist. The bench patch stops at
4,096; the stop at 0xFFFF and the clear rest on ``make saturation-proof``.
That the RTL budget would also hold the whole storm was found after these
runs, and is listed as open (README, section Releases 2.1 and 2.2).

Excerpt of top-metal-signoff-2::

  PASS  frozen       10 of 10 items passed, 206 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        12 of 12 items passed, 0 s
  SIGNOFF PASS rlb_top_metal_1125: 30 passed; not applicable: antenna,
  rebuilt, faults, record
