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
