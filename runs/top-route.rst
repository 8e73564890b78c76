top-route: the top from placement to a routed GDS
=================================================

The top's clock tree, repair, global and detailed routing, fill and GDS merge
ran for the first time on the placed top with the routed partition's views.

Run 1 used the stock tree with the banks' and partitions' clock pins taken off
it. The banks landed at 2.2 to 2.7 ns, since each group's clock gate drove
eight banks across 260 um unbuffered, and the clk_half registers at 865 ps,
since the divider sat at a leaf. We kept the banks and partition pins on the
register tree, built it from SLVT buffers and put the divider beside the clock
select on the clk_core pin's net (run 2: clk_core 340 to 380 ps, clk_half 382
to 398 ps).

Runs 3 to 7 stopped on tool messages and on one real fault. After the
constraints were read again for the second scene, the func port budgets took
their reference from a register that is on clk_core only in shift, so every
func port counted from 0 ps instead of the 340 ps mean::

  hold repair saw -423 ps at u_spray.input_data[27]/SI (scan_in[4])
  setup failed by 357 ps at u_ring_west.ring_q[*]/D

The flow now removes every clock of every mode before it reads each mode's
constraints. Hold cells fell from 6,769 to 5,181.

At global route (runs 8 to 10) the ring inputs crossed the die through ten
buffers (-58 ps), and two slew buffers behind the divider put clk_half 120 ps
from clk_core. Placement regions now hold the ring stages to their edge
columns, the divider's nets stay unbuffered, and delay buffers ahead of both
roots bring the registers to the plan's insertion. The first detailed route
left 3,283 violations at the unmirrored banks' pins, where M3 and M5 tracks
crossed their edge pins; moving those banks 16 nm west cleared them.

.. list-table::
   :header-rows: 1

   * - Figure (run 11, flow's extracted timing)
     - Value
   * - Setup WNS, TNS, func SS
     - -41.6, -116.8 ps
   * - Worst hold, func FF and shift FF
     - -6.6 ps (the four ``phyN_clk`` ports), +4.0 ps
   * - Overflow, router violations
     - 0, 0
   * - Cell area
     - 27,875 um2, 77% of the rows
   * - clk_core registers, ring included (SS)
     - mean 335.0 ps, 327.3 to 350.1
   * - clk_half registers (SS)
     - mean 359.9 ps, 348.9 to 371.8
   * - Crossing pairs of clk_core and clk_half, largest gap
     - 43.9 ps SS, 23.1 ps FF
   * - Partition registers against the top registers they exchange data with
     - 33.9 ps SS, 11.1 ps FF
   * - fab_clk at its port
     - 419.8 ps

Sign-off's slack, clocks, electrical, sdc, constrained, exceptions, placement,
macros, routing and grid groups then ran on run 11. Grid, macros and routing
passed::

  slack: setup func SS -57.6 ps at scan_in[7] to u_apb_regs.paddr_q[0]/SI,
         four ring_in to u_ring_west endpoints at -26 to -5 ps; every hold item passed
  electrical: port_buffers, 1,036 ports (phyN_rx_* meet the partition pins directly)
  placement: the check stopped on the ring placement regions

The scan input belongs to the pclk chain and was timed on clk_core under the
one-period bound of the pclk crossings; the functional constraints now time
chain 7's ports on pclk. The flow now buffers every switching port, pads hold
near data ports with buffers only (the ring inputs carried 400 ps of delay
cells at SS for a 30 ps hold need at FF), and takes the ring regions out once
placement is legal. These changes have not been run through the stages yet,
and the clocks, sdc, constrained and exceptions groups did not finish.

.. image:: images/top-route-11.png
   :width: 600

Open after run 11:

- The outputs to the partitions leave 6.6 ps after clock-to-output at FF, against
  the 25 ps the partitions' input budget assumes. The route stage now stops on it.
- The routed partition's views carry no arc from clk_core to ``clk_phy_out``,
  so the top sees no latency through the partition on ``clk_phyN``, and the
  714 ps window of ``phyN_clk`` is not really checked (about 300 ps by hand).

Runs 12 to 16
-------------

Run 12 took the fixes of run 11 through the stages, with the old partition
views. It routed with 0 violations and setup +29.6 ps at SS (flow's extracted
timing), but the port buffers, inserted one by one through the resizer, took
17 minutes of the tree stage for 1,780 ports, and the routed stage stopped on
the partition-input budget. The check had measured 6.6 ps after
clock-to-output against 25 ps, which is the partition's -45 ps hold budget
translated with the full 100 ps of hierarchy skew. It now measures the budget
as the partition's SDC states it, from the partition's own mean register
arrival, in func (-45 ps) and in shift (0 ps). On run 12 every functional
input met it (least +4.7 ps at FF) and sixteen did not in shift::

  func_fast   +4.7 ps   budget -45   u_port0/scan_in[2]
  shift_fast  -17.0 ps  budget 0     u_port0/scan_in[2]

All sixteen are scan_in[8] to scan_in[23], which pass through the top to the
partitions' scan inputs. The top's port budget counts from its own mean
arrival, which in shift lies some 15 ps ahead of the partitions' registers,
and the hold checks of the partition's view do not carry the partition's
budget, so hold repair never saw them. The tree stage now pads each input
that misses its budget by 8 ps with a buffer, round by round.

Run 13 used the new partition views, which carry the clk_core to
``clk_phy_out`` arc: ``phyN_clk`` now reads 191 to 198 ps at FF in shift,
where it read 1.4 to 2.0 ps, and no timer message is let pass for the views
any more. The port buffers are made in the database and placed at their pins
(1,771 in seconds). The tree stage padded ten scan inputs in one round, but
after extraction the least shift figure was -22.3 ps at u_port2/scan_in[0]:
the placement estimate had read these margins some 30 ps high. Run 14 pads
them again on global routes (38 buffers in three rounds on sixteen nets),
and every input met its budget after extraction. The pads cost their delay
in func at SS, where the same scan inputs carry the 470 ps port budget, and
one path missed setup::

  scan_in[22] to u_port3/scan_in[2], func SS: 470 ps input delay, four pad
  buffers (120 ps), partition setup 87 ps; slack -3.0 ps

Run 15 is the ECO stage on the routed database of run 14. Cells on each path
within 10 ps of setup at SS take the next faster threshold of the same
footprint and pins, one at a time, and a swap is kept only while every
partition input keeps its budget and the path keeps its hold. Four swaps on
three pad buffers took the worst setup to +11.9 ps; placement and wires are
unchanged, and the stage extracts again and ends on no setup or hold miss in
any scene.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extracted timing)
     - run 11
     - run 12
     - run 13
     - run 15 (run 14 and ECO)
   * - Setup WNS, func SS
     - -41.6 ps
     - +29.6 ps
     - +44.5 ps
     - +11.9 ps
   * - Worst hold, func FF and shift FF
     - -6.6, +4.0 ps
     - -6.7, +8.3 ps
     - +7.9, +7.9 ps
     - +7.3, +7.3 ps
   * - Partition inputs against their budgets, func FF and shift FF
     - not measured
     - +49.7, -17.0 ps
     - +46.3, -22.3 ps
     - +69.2, +13.1 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - clk_core registers, mean and range (SS)
     - 335.0, 327.3 to 350.1 ps
     - 324.2, 316.8 to 341.8 ps
     - not kept
     - 336.3, 322.4 to 353.5 ps
   * - clk_half registers, mean and range (SS)
     - 359.9, 348.9 to 371.8 ps
     - 355.2, 345.9 to 360.5 ps
     - not kept
     - 348.0, 339.7 to 360.6 ps
   * - Crossing pairs of clk_core and clk_half, largest gap (SS)
     - 43.9 ps
     - 43.7 ps
     - not kept
     - 38.0 ps
   * - Partition against top registers, largest gap (SS)
     - 33.9 ps
     - 25.7 ps
     - not kept
     - 34.4 ps
   * - fab_clk and phy0_clk at their ports (SS)
     - 419.8, 1.8 ps
     - 418.7, 1.8 ps
     - not kept
     - 406.8, 301.0 ps
   * - Cell area, share of the rows (flow)
     - 27,875 um2, 77%
     - not kept
     - not kept
     - 28,394 um2, 78%

Runs 13 to 16 ran on the outline that the plan gave for the netlist with the
APB side's reset change: die 272.16 x 136.08 um (37,035 um2), where run 11
had 267.8 x 133.9 um. In run 15 the largest clk_core arrival at SS, 353.5 ps,
lay 3.5 ps over the plan's 350 ps, which the plan reads as a ceiling on every
flop. The tree stage's delay buffers now aim the mean at 330 ps, 20 ps under
it, and run 16 took the top from its floorplan again with that aim.

.. list-table::
   :header-rows: 1

   * - Figure, run 16 (flow's extracted timing)
     - Value
   * - Setup WNS, func SS; ECO swaps
     - +14.9 ps; none needed
   * - Worst hold, func FF and shift FF
     - +7.2, +7.2 ps
   * - Partition inputs against their budgets, func FF and shift FF
     - +70.4, +14.7 ps
   * - clk_core registers, mean and range (SS)
     - 317.7, 305.2 to 335.1 ps
   * - clk_half registers, mean and range (SS)
     - 349.0, 341.1 to 361.5 ps
   * - Crossing pairs of clk_core and clk_half, largest gap (SS)
     - 56.1 ps
   * - Partition against top registers, largest gap (SS)
     - 31.5 ps
   * - fab_clk and phy0_clk at their ports (SS)
     - 408.0, 280.6 ps
   * - Router violations
     - 0

Run 17
------

The whole sign-off of run 16 (top-signoff-1) failed the drop analysis:
VDD dropped 1.97% against the level's 1.5% share, worst at the north-east
corner of the die::

  FAIL  ir  1 of 2 items passed
        fail drop/VDD: 1.9671 % (at most 1.5), 13.8 mV at _40600_ (271.377, 135.27)

The corner lay 6.5 um from the last M5 and M7 straps and 10.5 um from the
last M6 strap, the same fault that the partition's first grid had along its
north edge. The top's strap pairs of every layer are now centred on its core,
with one more M5 and M6 pair, and its M5 straps are 0.216 um wide. The new
placement put a repair buffer between the divider and the clock select,
which the tree stage now takes out before it moves them. After routing, three
SI pins of clk_half registers missed hold at FF by up to 1.0 ps, which the
global route's estimate had read 5 ps better; the ECO stage now also swaps
cells on hold misses to a slower threshold, and took them to +2.6 ps by
swapping two launching registers and one buffer from LVT to RVT.

.. list-table::
   :header-rows: 1

   * - Figure, run 17 (flow's extracted timing)
     - Value
   * - Setup WNS, func SS
     - +32.4 ps
   * - Worst hold, func FF and shift FF
     - +2.6, +7.5 ps
   * - Partition inputs against their budgets, func FF and shift FF
     - +54.0, +1.3 ps
   * - clk_core registers, mean and range (SS)
     - 310.6, 301.4 to 332.9 ps
   * - clk_half registers, mean and range (SS)
     - 349.1, 337.7 to 356.6 ps
   * - Crossing pairs of clk_core and clk_half, largest gap (SS)
     - 55.1 ps
   * - Partition against top registers, largest gap (SS)
     - 20.3 ps
   * - fab_clk and phy0_clk at their ports (SS)
     - 410.0, 267.0 ps
   * - Cell area, share of the rows (flow)
     - 28,640 um2, 78%
   * - Router violations
     - 0

.. image:: images/top-route-17.png
   :width: 600
