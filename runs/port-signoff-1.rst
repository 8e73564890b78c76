port-signoff-1: first whole sign-off of the partition
=====================================================

``signoff run signoff/rlb_port.toml`` ran in full on the routed partition of
run port-route-11 (4 cores, 23 minutes). It passed 24 checks, found 7 not
applicable, and failed three.

::

  FAIL  ir           0 of 2 items passed, 944 s
          fail drop/VDD: 1.6107 % (at most 1.5), 11.3 mV at clkbuf_leaf_15_clk_core (53.676, 46.71)
          fail drop/VSS: 1.6324 % (at most 1.5), 11.4 mV at clkbuf_leaf_15_clk_core (53.676, 46.98)
  FAIL  mutants      1 of 2 items passed
          fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rlb_port: run once with --record, and commit it
  PASS  drc          3 of 3 items passed, 1313 s
  PASS  lvs          7 of 7 items passed, 114 s
  PASS  slack        30 of 30 items passed, 723 s
  PASS  coverage     3 of 3 items passed, 952 s
  PASS  gatesim      22 of 22 items passed, 1067 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS, TT, FF
     - +4.3, +44.2, +63.2 ps
   * - Hold slack, func SS, TT, FF
     - +30.5, +17.0, +6.2 ps
   * - Setup and hold slack, shift SS
     - +8.3, +30.5 ps
   * - Placed cells, cell area, utilization
     - 11,855, 2,101.0 um2, 68.7%
   * - Power at the workload (TT)
     - 5.18 mW, 0.90 mW of it in the clock
   * - Static drop
     - 1.63% (11.4 mV), at most 1.5%
   * - Lines and branches covered
     - 99.0% and 100%
   * - Mutants caught, all and control
     - 20 of 30, 15 of 20
   * - DRC markers beyond a stock block's, router violations
     - 0, 0

The drop is worst along the north edge of the core. The M6 straps, which are
also the supply pins, started half a pitch from the south edge, so the last
one lay a whole pitch (10.8 um) below the north edge, and the M5 straps between
them were the narrowest allowed. Port-route-12 centres the M6 straps on the
core with one strap more, and widens the M5 straps to 0.216 um. Sign-off's
power, ir, slack and routing groups on port-route-12::

  PASS  slack        30 of 30 items passed, 157 s
  PASS  routing      6 of 6 items passed, 296 s
  PASS  power        4 of 4 items passed, 379 s
  PASS  ir           2 of 2 items passed, 429 s
          note: static, with ideal supplies: VDD over its 5 pin shapes on M6; VSS over its 5 pin shapes on M6
  figures: power_mw=5.1798 setup_slack_ns=0.003319 hold_slack_ns=0.004477

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-11
     - port-route-12
   * - Static drop, worst rail
     - 1.63%
     - 0.55%
   * - Setup, hold slack (sign-off)
     - +4.3, +6.2 ps
     - +3.3, +4.5 ps

Most surviving mutants sit in logic that the top never exercises at line rate:
the receive skid's overflow path (the top keeps ``rx_ready`` high) and the
transmit side's handling of a malformed beat stream. A partition-level bench
that drives these ports directly is the answer, and the run record is
written once the partition stops changing.
