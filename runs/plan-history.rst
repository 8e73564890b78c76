plan-history: figures and aims that the plan has replaced
=========================================================

The plan states the design as it is now built. The figures and aims below
were in it earlier and were replaced by measured ones or changed by a
decision. They are kept here with the runs that measured them.


Planning estimates of cell area
-------------------------------

Before the first synthesis the plan sized the levels from the planned cell
counts, with a scan flop at 0.365 um2 (``SDFHx1``) and any other cell at
0.10 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Other cells
     - Cell area
     - Utilization
     - Area needed
   * - ``rlb_port``
     - 3,300
     - 17,700
     - 2,970 um2
     - 58%
     - 5,120 um2
   * - ``rlb_top`` own logic
     - 10,500
     - 8,500
     - 4,680 um2
     - 52%
     - 9,000 um2
   * - Sixteen banks
     -
     -
     - 4,490 um2
     - 52%
     - 8,640 um2

A trial synthesis of the partition alone (slow corner, RVT and LVT cells)
then gave 8,038 cells, 3,425 of them flops, in 1,395 um2. A trial synthesis
of the whole top with the partitions as black boxes (slow corner, RVT cells)
gave 45,414 cells (12,879 flops) at 32 peers and 33,222 at 16 peers, the
banks included. The flit buffers and their write-data select (about 12,600
cells) and the reorder unit (about 14,600) were the largest parts. The first
synthesis of both levels (synth-1) replaced these estimates.


First placement against the planning estimates
----------------------------------------------

The first placement run (place-1) took the partition from the synthesis of
its committed RTL (7,884 cells, 3,425 flops, 1,478 um2) and the top from a
synthesis in which a stand-in took the place of the reorder unit (35,415
cells, 13,035 flops), so the top's figures were estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planning estimate
     - place-1
   * - Partition die
     - 68.0 x 78.3 um
     - 65.0 x 49.7 um
   * - Partition utilization, placed
     - 58%
     - 57.2%
   * - Top die
     - 279.9 x 139.9 um
     - 267.8 x 133.9 um
   * - Top utilization, die less partitions, planned and placed
     - 51%
     - 50.9% and 56.8%
   * - Channel between partitions
     - 2.2 um
     - 2.23 um
   * - Band height
     - 58.3 um
     - 81.0 um
   * - Ring column
     - 4.32 um
     - 3.46 um
   * - Slice column pitch
     - about 34 um
     - 32.5 um

The partition came out far smaller than planned, so the partitions were
shorter and the band taller than the track count needs. The top's first
global route found its busiest cut at x = 128.16 um, through a bank of beat
3, with 1,944 wires against 3,239 free tracks (60%) and no overflow. That
count includes the band's local nets. The track count of that run was 1,056
wires and 51.84 um, before three unused status outputs left the partition.

Placement repair added about 18% to the top's cell area, mostly buffers on
long wires and scan ports, while the outline was sized from the synthesized
area. The later top placements on the complete RTL reached 57.6% (top-place)
and 57.8% and 58.0% (top-route-16 and top-route-17), on an outline of
272.16 x 136.08 um (37,035 um2) with 2.23 um channels. The plan now sizes
the top from its placed cells.


Routed partition, port-route-9
------------------------------

The plan carried the figures of the partition's routed run port-route-9
while its budgets were open. Its die was 66.1 x 48.6 um, as now.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-9
   * - Placed cells, hold cells included
     - 12,225 (3,808 hold cells)
   * - Cell area
     - 2,118.7 um2
   * - Utilization, routed
     - 68.8%
   * - Wire length
     - 52.2 mm
   * - Worst setup slack, ``func``, SS, TT and FF
     - +5.8, +44.0 and +62.6 ps
   * - Worst hold slack, ``func`` at FF
     - -17.9 ps (89 endpoints)
   * - Global route overflow and router violations
     - 0 and 0
   * - Sign-off groups passed
     - placement, grid, routing, electrical, clocks, constraints, sdc,
       exceptions
   * - Sign-off group failed
     - slack

Hold padding on the 258 PHY inputs and the top-facing inputs raised the
routed utilization to 68.8%. The 89 hold misses were top-facing inputs whose
window under the budgets of then (620 ps max, -70 ps min) was 25 to 30 ps
too short, and ``clk_phy_out`` missed setup and hold in ``shift`` under the
5 ns entry that then covered every port in that mode (port-route).

The same run measured these arrivals from the partition's ``clk_core`` pin
(means). The crossing gap is the largest arrival difference between crossing
registers of ``clk_core`` and ``clk_phy``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Partition ``clk_core`` registers
     - 215.5 ps (skew 6.4 ps)
     - 124.9 ps (skew 5.8 ps)
   * - Partition ``clk_phy`` registers, loop budget included
     - 257.8 ps (skew 4.5 ps)
     - 147.7 ps (skew 4.3 ps)
   * - Crossing gap, ``func``
     - 47.2 ps
     - 25.8 ps
   * - Crossing gap, ``shift``
     -
     - 13.2 ps

``clk_phy_out`` left its pin 115.5 ps after the ``clk_core`` pin at SS
(mean), about 141 ps with the top's buffer, so the 160 ps loop budget was
pessimistic by about 20 ps. Two BUFx12 delay buffers ahead of the
``clk_core`` root set the gap, since the flow then added only as many as a
mean gap of 50 ps needed.


Partition port budgets of the first sign-off
--------------------------------------------

Until this round the partition's budgets counted from its mean register
arrival on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Then
     - Now
     - Reason for the change
   * - Top-facing ``clk_core`` inputs, minimum
     - -45 ps (-70 ps before port-route-11)
     - -15 ps
     - Derived from the top's measured arrivals at FF, in place of an
       estimate that took the full 100 ps of hierarchy skew
   * - Top-facing ``clk_core`` outputs, minimum
     - -70 ps
     - -20 ps
     - As above
   * - PHY ports
     - 1,530 ps in and 1,630 ps out against the mean ``clk_phy`` register
       arrival, minimum -100 ps in
     - The same maxima against the ``clk_phy`` port, minimum 0
     - The specification's budget is at the pin, which the top's loop
       buffer drives from the net of the partition's ``clk_phy``

The 25 ps of hold window moved to the top in port-route-11 made the top pad
the partitions' scan inputs in ``shift`` (top-route, runs 12 to 15).


Clock aims of the first sign-off
--------------------------------

.. list-table::
   :header-rows: 1

   * - Sinks
     - Aim then
     - Result
     - Aim now
   * - Top ``clk_core`` registers, ring flops included
     - 350 ps, then a mean of 330 ps on estimates (top-route-16 and 17)
     - 301.5 to 332.9 ps, mean 310.7 ps (own-checks-17)
     - Mean 335 ps on estimates, every register and ring flop at most
       350 ps
   * - Top ``clk_half`` registers
     - 350 to 420 ps
     - 340.4 to 356.7 ps, mean 349.2 ps (own-checks-17)
     - Mean equal to the ``clk_core`` partners' at FF, at most 420 ps
   * - Partition ``clk_core`` registers
     - Mean gap to ``clk_phy`` of about 50 ps, two delay buffers
     - Crossing gap 63.0 ps SS, 35.9 ps FF (port-route-11)
     - Means equal at SS within 8 ps, up to four delay buffers

The 350 ps floor on ``clk_half`` had no requirement behind it. It put
``clk_half`` about 40 ps behind ``clk_core``, so every ``clk_core`` to
``clk_half`` transfer took hold padding at FF and the reverse transfers lost
as much setup at SS (design review, row L1).


Scan chains of the first placement
----------------------------------

The plan once gave 26,595 scan flops on the placed netlists of both levels,
in partition chains of 855 to 856 flops and top chains of 1,830 to 1,831,
with 97 on the ``pclk`` chain, from a scan shift check whose run was not
recorded. On the final layouts of own-checks-17 the top's chains held 1,838
to 1,839 flops. The chains were then stitched by location alone. They are
now stitched clock by clock within each stripe.


Drop share
----------

Our own drop-share check read both levels' whole sign-off reports and judged
each level against 1.5% (own-checks-17: rlb_port 0.465%, rlb_top 1.322%).
It was removed, since sign-off holds each level to 1.5% through the locked
limits, and each level's figure now comes from its own whole sign-off run.
