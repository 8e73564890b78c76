closure: both levels on the locked outline and the corrected clock aims
=======================================================================

The first sign-off (port-signoff-3, top-signoff-2) passed on layouts that
missed the plan in three ways: the top was at 58.0% placed against the
specification's 52%, the top's ``clk_half`` registers arrived about 40 ps
after their ``clk_core`` partners, which the hold repair padded at FF, and
the partition carried 3,325 hold cells, 62% of them at its ports. This
record follows each fault to its cause, the trials that decided the fix,
and the final layouts of the round: the partition of port-route-13 and the
top of top-route-18. Both were built again from an empty build folder by
``make signoff`` at commit b677e4a, stage by stage with the same figures as
their first build. Figures are the flow's own extracted timing at SS unless
a row says otherwise.

Outline
-------

The locked die-area goals are 3,090 to 3,280 um2 for ``rlb_port`` and 38,500
to 41,000 um2 for ``rlb_top``. The partition's outline stays at 66.096 x
48.6 um (3,212 um2), since it places at 57.6%, within a point of its 58%
target. The top's die is derived from its synthesized cells grown by the
placement growth measured on the last placed top (21.4%, 24% allowed), at
52%, around the four partitions: 284.256 x 142.02 um (40,370 um2, 2:1),
channels of 6.264 um and a band of 90.18 um (Ashikaga-RLB plan, Floorplan).

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Closure round
   * - ``rlb_top`` die
     - 272.16 x 136.08 um, 37,035.5 um2
     - 284.256 x 142.02 um, 40,370 um2
   * - ``rlb_port`` placed utilization (target 58%)
     - 57.5%
     - 57.6%
   * - ``rlb_top`` placed utilization (target 52%)
     - 58.0%
     - 51.0%
   * - ``rlb_port`` and ``rlb_top`` routed utilization, reported
     - 67.9%, 65.3%
     - 64.7%, 54.6%

Placed and routed utilization are from ``make vt-utilization`` on each
round's layouts: placed on the placement stage's DEF, the top's area being
the die less the partition footprints with taps and banks counted.

Clock aims at the top
---------------------

The plan now aims the top's ``clk_core`` tree just under its 350 ps ceiling,
with every register under it, and balances ``clk_half`` to its
``clk_core`` partners at the crossing registers at FF, where the hold
padding goes in; the 350 ps floor on ``clk_half`` is withdrawn.

Trial 1, delay buffers ahead of one tree. The tree stage aimed the
``clk_core`` mean at 335 ps by delay buffers ahead of the root, with the
partitions' clock pins on the same tree. The tree builder balanced the
pins against the partitions' own 259 ps of insertion, and the top's
registers came out at a mean of 371 ps on estimates, over their ceiling.

Trial 2, a trunk of its own for the partitions. The register tree is built
with the partitions' ``clk_core`` pins disconnected, and a second tree from
a buffer on the ``clk_core`` pin's net reaches the four pins; the delay
buffers go ahead of the register tree's root alone. On estimates the top's
registers sat at 317.5 to 344.3 ps, ``clk_half`` within 0.7 ps of
``clk_core`` at FF, and the partitions' registers 78 to 84 ps after the
top's at SS, within the 100 ps that the hierarchy allows.

Trial 3, trim on extraction. Extraction reads the tree a few ps lower than
the tree stage's estimate. The ECO stage tries every threshold combination
of the delay buffers on the extracted layout and keeps the one that puts the
latest ``clk_core`` register nearest under 347 ps, then the ``clk_half``
delay buffers' combination whose mean at the crossing registers is nearest
the ``clk_core`` one at FF. On the routed trial the latest ``clk_core``
register moved from 332.4 to 343.9 ps, ``clk_half`` 4.5 ps from
``clk_core`` at FF.

The final top keeps trials 2 and 3:

.. list-table::
   :header-rows: 1

   * - Clock arrival from the ``clk_core`` pin, top-route-18
     - Least
     - Mean
     - Largest
   * - ``clk_core`` registers, SS
     - 315.9 ps
     - 330.5 ps
     - 346.2 ps
   * - ``clk_half`` registers, SS
     - 324.4 ps
     - 335.2 ps
     - 343.5 ps
   * - ``clk_core`` and ``clk_half`` crossing registers, FF
     - 194.9 and 191.0 ps
     - 203.2 and 203.4 ps
     - 211.9 and 211.7 ps
   * - Ring flops, SS
     - 318.8 ps
     - 323.6 ps
     - 326.1 ps
   * - Ring flops, FF
     - 196.7 ps
     - 201.1 ps
     - 203.7 ps
   * - Partition registers (pin plus the partition's 259.0 ps), SS
     - 384.3 ps
     - 
     - 390.1 ps

The partitions' registers lag the top's registers at their ports by 68.4 to
74.2 ps at SS and 32.4 to 38.4 ps at FF. The largest ``clk_core`` and
``clk_half`` crossing pair differs by 27.6 ps at SS. The flat figures of
both levels' netlists together are in the own-checks record of this round.

Hold padding at its cause
-------------------------

At the top, hold cells fell from 9,331 to 2,760, and in the partition from
3,325 to 1,903 (runs/cells-by-class.rst gives each class at each stage and
the cause of each fall). The trials that decided it:

- Partition, tree stage on one placement: balancing ``clk_core`` to
  ``clk_phy`` (four delay buffers, 8 ps tolerance), the PHY budgets counted
  from the ``clk_phy`` port, and the top-facing hold budgets from the top's
  measured arrivals (-15 ps in, -20 ps out, from -45 and -70 ps) took the
  tree stage's hold cells from 3,057 to 2,063 and the area from 2,076 to
  1,997 um2. Stitching each scan stripe clock by clock then took them to
  1,636 and the area to 1,964 um2.
- Top, global route: its routes price the clock wires higher than
  extraction. On the trial layout the stage's hold repair put in 3,621 hold
  cells; routed and extracted, hold at FF was +6.8 ps with them and +8.0 ps
  without. The stage no longer repairs hold.
- Top, tree stage on the new outline's placement: with ``clk_half``
  balanced to ``clk_core`` at FF and delay cells allowed beside the ports,
  the stage put in 3,082 hold cells where the old aims and outline put
  5,506.

.. list-table:: before and after, per level
   :header-rows: 1

   * - Figure
     - ``rlb_port`` before (port-signoff-3)
     - ``rlb_port`` after (port-route-13)
     - ``rlb_top`` before (top-route-17)
     - ``rlb_top`` after (top-route-18)
   * - Hold cells, routed
     - 3,325
     - 1,903
     - 9,331
     - 2,760
   * - Cells routed, taps aside
     - 11,679
     - 10,285
     - 79,709
     - 70,444
   * - Utilization, placed and routed
     - 57.5%, 67.9%
     - 57.6%, 64.7%
     - 58.0%, 65.3%
     - 51.0%, 54.6%
   * - Worst hold at FF, func and shift (flow)
     - +4.4 ps, +4.4 ps (sign-off)
     - +8.4 ps, +8.4 ps
     - +2.6 ps, +7.5 ps
     - +1.6 ps, +1.6 ps
   * - Worst setup at SS, func (flow)
     - +4.4 ps (sign-off)
     - +12.1 ps
     - +32.4 ps
     - +45.9 ps
   * - Worst hold at FF, both modes (sign-off)
     - +4.4 ps
     - +8.4 ps (port-signoff-5)
     - +4.8 ps (top-signoff-2)
     - +0.4 ps (top-signoff-3)
   * - Power at the top's workload (sign-off)
     - 5.08 mW
     - 4.99 mW (port-signoff-5)
     - 83.4 mW
     - 80.2 mW (top-signoff-3)

The partition's slack before is that of its sign-off run. The top's worst
hold in sign-off, +0.4 ps at FF in both modes, is the path that the flow
reads at +1.6 ps: a register of one receive buffer slice straight into the
scan input of another (``g_lane[2]`` to ``g_lane[0]``, ``slice_q[48]``),
which sign-off reads 1.2 ps tighter. The ECO stage seeks 2 ps of hold at FF
by slower thresholds and found this path, but it holds no cell to swap:
the launching register is already RVT and the wire has no buffer. It is the
thinnest margin of the round.

A trial that did not stand
--------------------------

The hand-off read-back found the five forwarded clock ports (``fab_clk``,
``phy0_clk`` to ``phy3_clk``) unconstrained in shift, since the shift SDC
defines a clock on each but no arrival bound. A bound as data of
``clk_core``, as func has, was tried in the shift SDC. In shift each port
carries ``clk_core`` itself through its clock select, so its falling edge
reaches the port half a period after its rising one, and the ECO stage
stopped on it::

  setup misses by 4732.8 ps in shift_fast after the swaps
  hold misses by 7.8 ps in shift_fast after the swaps

The bound was taken back, and the read-back lists the five ports in shift
with that reason.

Found and left as it is
-----------------------

213 of the 384 east ring flops sit partly west of the east ring column in
the final layout, their left edges up to 3.19 um outside it. The placed
layout has none outside; the tree stage's legalisation moves them, since
the placement regions are not kept past placement. Their arrivals are those
above, and the ring ports' budgets are met in sign-off.
