top-signoff: whole sign-off of the top
======================================

top-signoff-1
-------------

``signoff run signoff/rlb_top.toml -j 4 --record`` on a copy of the final
layout of top-route-16, with the partition of port-signoff-3 as a hardened
block (its whole run passed on the same GDS and RTL). The run was stopped
after 47 minutes, once the drop analysis had failed, to take the grid fix
through the stages; the groups it had finished::

  PASS  lvs          7 of 7 items passed, 486 s
  PASS  equiv        6 of 6 items passed, 511 s
  PASS  crossings    6 of 6 items passed, 1079 s
  PASS  slack        36 of 36 items passed, 1395 s
  PASS  power        4 of 4 items passed, 1763 s
  PASS  coverage     3 of 3 items passed, 2126 s
  PASS  bench        16 of 16 items passed, 2343 s
  FAIL  ir           1 of 2 items passed, 2491 s
          fail drop/VDD: 1.9671 % (at most 1.5), 13.8 mV at _40600_ (271.377, 135.27)
  PASS  routing      6 of 6 items passed, 2842 s

Grid, placement, size, structure, design, rtl, parasitics, electrical,
corners and macros passed as well. Gatesim, mutants, drc, sdc, constrained,
exceptions, clocks and levels did not finish. The grid fix is in
top-route-17.

Before this run the crossings group, run alone on the routed top, had found
the APB handshake unlisted (the request and acknowledge toggles, the core
reset into pclk, and the request and response words) and the four
``clk_phy_out`` pins of the partitions taken as asynchronous, since the
partition views then had no arc from clk_core. The configuration now lists
the handshake as synchronizers and qualified words, and the views carry the
arc.

top-signoff-2
-------------

``signoff run signoff/rlb_top.toml -j 4 --record`` in full on a copy of the
final layout of top-route-17, with the four partitions as hardened blocks
(their whole run, port-signoff-3, passed on the same GDS and RTL) and the
sixteen banks as black boxes at 2 mW each (4 cores, 100 minutes). Every check
passed. The run added the top's figures to ``runs/signoff.csv``.

::

  PASS  lvs          7 of 7 items passed, 502 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
          note: traced to their pins, and not checked inside: rlb_port
  PASS  crossings    6 of 6 items passed, 749 s
  PASS  slack        36 of 36 items passed, 1814 s
  PASS  coverage     3 of 3 items passed, 1964 s
  PASS  power        4 of 4 items passed, 2083 s
          note: each rlb_port counts with the 5.076 mW of its own run
  PASS  ir           2 of 2 items passed, 2618 s
  PASS  gatesim      24 of 24 items passed, 3476 s
  PASS  drc          3 of 3 items passed, 4551 s
  PASS  mutants      2 of 2 items passed, 4915 s
  PASS  exceptions   3 of 3 items passed, 5992 s
  PASS  clocks       19 of 19 items passed, 5992 s
  PASS  constrained  19 of 19 items passed, 5993 s
  PASS  sdc          23 of 23 items passed, 6005 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS and shift SS
     - +52.8 ps, +225.8 ps
   * - Hold slack, func FF and shift FF
     - +4.8 ps, +7.3 ps
   * - Mean register arrival, clk_core and clk_half, func SS
     - 316.2 ps, 351.4 ps
   * - Static drop, VDD and VSS
     - 1.32% (9.25 mV) at most
   * - Power at the workload
     - 83.4 mW, of which banks and partitions 52.4 mW
   * - Lines and branches covered
     - 98.7%, 98.3%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
   * - DRC markers beyond a stock block's
     - 0 (43,168 in rules that stock blocks break too)
   * - Die, core
     - 272.16 x 136.08 um (37,035.5 um2), 36,595.8 um2
   * - Wire, router violations
     - 738 mm, 0

The clock figures here are sign-off's own means over the top's registers and
differ by a few ps from the flow's and the flat check's, which count other
register sets.

top-signoff-3
-------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit
b677e4a ran this whole sign-off of the top of top-route-18 after the
partition's (port-signoff-5), with the four partitions as hardened blocks
and the sixteen banks as black boxes at 2 mW each (4 cores, 59 minutes).
Every check passed, the die-area goal among them. The run rewrote the top's
rows of ``runs/signoff.csv``.

::

  PASS  lvs          7 of 7 items passed, 316 s
  PASS  equiv        6 of 6 items passed, 422 s
  PASS  crossings    6 of 6 items passed, 556 s
  PASS  bench        16 of 16 items passed, 581 s
  PASS  coverage     3 of 3 items passed, 766 s
  PASS  slack        36 of 36 items passed, 875 s
  PASS  power        4 of 4 items passed, 957 s
          note: each rlb_port counts with the 4.992 mW of its own run
  PASS  ir           2 of 2 items passed, 1173 s
  PASS  gatesim      24 of 24 items passed, 2126 s
  PASS  drc          3 of 3 items passed, 2601 s
          note: 40889 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2931 s
          note: survivor 21 (all): rtl/rlb_port.sv:197: u_port1.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_port1.stat_rx_frame_error
          note: survivor 94 (control): rtl/rx_skid.sv:59: u_port3.u_rx_skid.dropping stuck at 0 in '~dropping', in the logic of u_port3.u_rx_skid.take
  PASS  exceptions   3 of 3 items passed, 3528 s
  PASS  clocks       19 of 19 items passed, 3528 s
  PASS  constrained  19 of 19 items passed, 3529 s
  PASS  sdc          23 of 23 items passed, 3534 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - top-signoff-3
   * - Setup slack, func SS and shift SS
     - +52.8 ps, +225.8 ps
     - +87.0 ps, +263.8 ps
   * - Hold slack, func FF and shift FF
     - +4.8 ps, +7.3 ps
     - +0.4 ps, +0.4 ps
   * - Mean register arrival, clk_core and clk_half, func SS
     - 316.2 ps, 351.4 ps
     - 333.6 ps, 336.7 ps
   * - Mean register arrival, clk_core and clk_half, func FF
     - not kept
     - 205.0 ps, 204.3 ps
   * - Static drop, worst rail
     - 1.32% (9.25 mV)
     - 0.98% (6.86 mV)
   * - Power at the workload
     - 83.4 mW
     - 80.2 mW, of which banks and partitions 52.0 mW
   * - Lines and branches covered
     - 98.7%, 98.3%
     - 98.7%, 98.3%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - DRC markers beyond a stock block's
     - 0 (43,168 in rules that stock blocks break too)
     - 0 (40,889 in such rules, on 87 of the die's 435 windows)
   * - Die, core, cell area
     - 272.16 x 136.08 um (37,035.5 um2), 36,595.8 um2, 11,116.5 um2
     - 284.256 x 142.02 um (40,370.0 um2, goal 38,500 to 41,000),
       39,910.8 um2, 10,320.7 um2
   * - Wire, router violations
     - 738 mm, 0
     - 670 mm, 0

The worst hold, +0.4 ps at FF in both modes, is the path that the flow
reads at +1.6 ps, a receive buffer register straight into the scan input of
another (``runs/closure.rst``). The mutant group's survivors are not
those of top-signoff-2; the RTL of the two runs differs in the transmit
stage.
