cells-by-class: cells of each level by class and stage
========================================================

We count every instance of each level at each stage of the flow by class,
with ``scripts/cell_classes.py`` (``make cell-classes``), to see where the
cells come from that the layouts add to the synthesized netlists. The
classes are taken from the instance names that synthesis and each flow step
give, and from the cell's master where the name says nothing more. An
instance that no class takes stops the count.

- Logic, scan flops, other sequential cells and clock gates carry the names
  that synthesis gave. Synthesis maps every flop to a plain flop, and the
  floorplan swaps each for its scan twin under the same name, so the
  synthesis column holds them as other sequential cells.
- Port buffers are the buffers that the tree stage puts on bare ports
  (``port_buffer``) and the pads on the partitions' inputs at the top
  (``partition_input_pad``).
- The clock tree holds the tree builder's buffers, the delay buffers ahead of
  the roots, the divider's scan buffer, the partition's ``clk_phy_out``
  driver and, at the top, the five clock buffers that the RTL places.
- Hold cells are the cells that hold repair inserts, with the kit's delay
  cells wherever a repair left one.
- Repair cells are the buffers and the odd gate that placement's timing
  repair and the later slew, load, length and setup repairs insert.
- Ties, taps and fill are known by their masters. Taps stay out of the cell
  counts, as in the table of targets, and fill is counted apart, as are the
  banks and partitions at the top.

The tables below are the layouts signed off before this round: the
partition of port-signoff-3 (``build/flow-rlb_port`` as of that run) and
the top of top-route-17, signed off in top-signoff-2, with the synthesized
netlists they were built from. The global route column is the stage between
the tree and detailed routing, which repairs again on the global routes.
Routing has no cell step of its own, and the top's ECO stage swaps cells
without adding any.

Partition
---------

.. list-table:: rlb_port, port-signoff-3, cells by class and stage (before)
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - synthesis
     - placement
     - clock tree
     - global route
     - routing
     - ECO
   * - logic
     - 4,409
     - 4,397
     - 4,395
     - 4,395
     - 4,395
     - no ECO stage
   * - scan flops
     - 0
     - 3,421
     - 3,421
     - 3,421
     - 3,421
     - no ECO stage
   * - other sequential
     - 3,421
     - 0
     - 0
     - 0
     - 0
     - no ECO stage
   * - clock gates
     - 36
     - 36
     - 36
     - 36
     - 36
     - no ECO stage
   * - port buffers
     - 0
     - 0
     - 2
     - 2
     - 2
     - no ECO stage
   * - clock tree
     - 0
     - 0
     - 187
     - 187
     - 187
     - no ECO stage
   * - hold cells
     - 0
     - 0
     - 3,057
     - 3,325
     - 3,325
     - no ECO stage
   * - repair cells
     - 0
     - 312
     - 313
     - 313
     - 313
     - no ECO stage
   * - ties
     - 4
     - 0
     - 0
     - 0
     - 0
     - no ECO stage
   * - taps
     - 0
     - 530
     - 530
     - 530
     - 530
     - no ECO stage
   * - cells, taps aside
     - 7,870
     - 8,166
     - 11,411
     - 11,679
     - 11,679
     - no ECO stage
   * - cells and taps
     - 7,870
     - 8,696
     - 11,941
     - 12,209
     - 12,209
     - no ECO stage
   * - cell area, taps aside (um2)
     - 1,475.9
     - 1,760.1
     - 2,060.6
     - 2,081.4
     - 2,081.4
     - no ECO stage
   * - fill, apart
     - 0
     - 0
     - 0
     - 0
     - 35,232
     - no ECO stage

The partition grows from 7,870 synthesized cells to 11,679 routed, by
3,809. Hold cells make 3,325 of them (3,057 at the tree stage and 268 on
global routes), repair cells 313, the clock tree 187 and port buffers 2,
while the layout drops 14 synthesized logic cells and the 4 ties. Hold
cells are 28.5% of the routed cells and 13.0% of their area (269.5 of
2,081.4 um2).

We traced the load of each hold cell through any hold cells behind it in
the global route layout. Of the 3,285 whose load we found, 1,182 pad the
PHY input registers (``u_rx_gearbox.pin_data``, about 4.6 a bit), 668 the
top-facing input registers (``u_tx_queue.pin_*``, ``node``, ``session``),
200 the outputs, 518 the transfers from ``clk_core`` to ``clk_phy``
(``u_tx_gearbox.phy_tx_data``, ``u_rx_gearbox.word``) and 638 the scan
inputs of flops. The ports thus take 62% of the partition's padding.

The figure of 3,808 hold cells that was quoted beside 11,679 cells came
from an earlier routed partition of 12,225 cells (Ashikaga-RLB plan, Routed
partition). The signed-off partition of port-signoff-3 carries 3,325.

Top
---

.. list-table:: rlb_top, top-route-17, cells by class and stage (before)
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - synthesis
     - placement
     - clock tree
     - global route
     - routing
     - ECO
   * - logic
     - 26,755
     - 26,755
     - 26,755
     - 26,755
     - 26,755
     - 26,755
   * - scan flops
     - 0
     - 12,968
     - 12,968
     - 12,968
     - 12,968
     - 12,968
   * - other sequential
     - 12,968
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock gates
     - 84
     - 84
     - 84
     - 84
     - 84
     - 84
   * - port buffers
     - 0
     - 0
     - 1,773
     - 1,781
     - 1,781
     - 1,781
   * - clock tree
     - 5
     - 5
     - 760
     - 760
     - 760
     - 760
   * - hold cells
     - 0
     - 0
     - 5,540
     - 9,331
     - 9,331
     - 9,331
   * - repair cells
     - 0
     - 18,754
     - 19,114
     - 27,006
     - 27,006
     - 27,006
   * - ties
     - 9
     - 1
     - 1,024
     - 1,024
     - 1,024
     - 1,024
   * - taps
     - 0
     - 6,181
     - 6,181
     - 6,181
     - 6,181
     - 6,181
   * - cells, taps aside
     - 39,821
     - 58,567
     - 68,018
     - 79,709
     - 79,709
     - 79,709
   * - cells and taps
     - 39,821
     - 64,748
     - 74,199
     - 85,890
     - 85,890
     - 85,890
   * - cell area, taps aside (um2)
     - 6,553.1
     - 9,347.3
     - 10,598.0
     - 11,116.5
     - 11,116.5
     - 11,116.5
   * - fill, apart
     - 0
     - 0
     - 0
     - 0
     - 198,862
     - 198,862

The top grows from 39,821 synthesized cells to 79,709 routed, by 39,888.
The logic and the flops keep their count through every stage (26,755 logic
cells and 12,968 flops), so all of the growth is cells that the flow adds.

- Repair cells, 27,006 (68% of the growth). Placement's timing-driven
  repair puts in 18,754 buffers of 1,805.5 um2, against 6,553.1 um2 of
  synthesized cells. The scan swap adds another 966.7 um2 in the same
  stage. The repair on the global routes found 3,440 long wires, against
  207 at the tree stage, and adds 7,892 cells for slew and wire length
  (``load_slew`` from 172 to 6,898, ``max_length`` from 223 to 1,577).
- Hold cells, 9,331 (23%). The tree stage inserts 5,540 and the global route
  stage 3,791.
- Port buffers, 1,781 (1,773 on bare ports and 8 partition input pads).
- Ties, 1,015 net. The tree stage's repair gives the banks' tied pins
  1,023 tie cells, each named after the bank it feeds, and placement
  removes 8 of the 9 that synthesis made.
- Clock tree, 755 over the RTL's own 5, of which 653 are leaf buffers.

Of the hold cells whose first load we traced in the global route layout,
2,531 pad the west ring input registers (``u_ring_west.ring_q``, about 6.6
a bit), at least 3,075 the scan inputs of flops, mostly in ``rx_assemble``
and ``tx_stage``, 825 the ``clk_half`` to ``clk_core`` transmit stage
(``u_tx_stage.tx_data`` and ``tx_seq``), 536 the fabric input registers
(``u_spray.input_data``), 133 the bank pins and 130 the partitions' receive
outputs at the top (``u_rx_assemble.in_data``). At least 1,405 sit ahead
of repair buffers, whose loads we did not follow. The ring inputs, the scan
paths and the transmit stage's crossing thus hold more than two thirds of
the top's padding.

The cell area outside the banks and partitions grows from 6,553.1 um2 to
11,116.5 um2, and the placed design holds 9,347.3 um2 of it, which is why
the top is at 58.0% placed against the specification's 52% and at 65.3%
routed (``make vt-utilization`` on the same layouts).

After
-----

The closure round's layouts, counted the same way (``make cell-classes``):
the partition of port-route-13, signed off in port-signoff-4, and the top of
top-route-18. Both were built again from an empty build folder by ``make
signoff`` at commit b677e4a, with the same figures, and the tables below are
from that build.

.. list-table:: rlb_port, port-route-13, cells by class and stage (after)
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - synthesis
     - placement
     - clock tree
     - global route
     - routing
     - ECO
   * - logic
     - 4,393
     - 4,380
     - 4,380
     - 4,379
     - 4,379
     - no ECO stage
   * - scan flops
     - 0
     - 3,421
     - 3,421
     - 3,421
     - 3,421
     - no ECO stage
   * - other sequential
     - 3,421
     - 0
     - 0
     - 0
     - 0
     - no ECO stage
   * - clock gates
     - 36
     - 36
     - 36
     - 36
     - 36
     - no ECO stage
   * - port buffers
     - 0
     - 0
     - 2
     - 2
     - 2
     - no ECO stage
   * - clock tree
     - 0
     - 0
     - 237
     - 237
     - 237
     - no ECO stage
   * - hold cells
     - 0
     - 0
     - 1,693
     - 1,903
     - 1,903
     - no ECO stage
   * - repair cells
     - 0
     - 320
     - 306
     - 307
     - 307
     - no ECO stage
   * - ties
     - 4
     - 0
     - 0
     - 0
     - 0
     - no ECO stage
   * - taps
     - 0
     - 530
     - 530
     - 530
     - 530
     - no ECO stage
   * - cells, taps aside
     - 7,854
     - 8,157
     - 10,075
     - 10,285
     - 10,285
     - no ECO stage
   * - cells and taps
     - 7,854
     - 8,687
     - 10,605
     - 10,815
     - 10,815
     - no ECO stage
   * - cell area, taps aside (um2)
     - 1,475.9
     - 1,762.6
     - 1,969.4
     - 1,984.9
     - 1,984.9
     - no ECO stage
   * - fill, apart
     - 0
     - 0
     - 0
     - 0
     - 38,630
     - no ECO stage

The partition now grows from 7,854 synthesized cells to 10,285 routed, by
2,431 where it grew by 3,809. The synthesized count fell by 16 with the
transmit stage's change for short flits. Hold cells fell from 3,325 to 1,903
(160.4 um2 where they took 269.5), and the cell area from 2,081.4 to
1,984.9 um2. The clock tree has 50 more cells, the four delay buffers that
balance ``clk_core`` to ``clk_phy`` among them. Traced as before, of the
1,877 hold cells whose load we found, 778 pad the PHY input registers (from
1,182), 374 the top-facing input registers (from 668), 282 the scan inputs
(from 638), 433 the transfers from ``clk_core`` to ``clk_phy`` (from 518) and
10 the outputs (from 200). Each class fell at its cause:

- PHY inputs: the budget now counts from the ``clk_phy`` port, where the
  specification states it, in place of the partition's register mean, so
  the hold window no longer takes the partition's own ``clk_phy`` insertion.
- Top-facing inputs and outputs: the budgets come from the top's measured
  arrivals (inputs -15 ps, outputs -20 ps, from -45 and -70 ps), which the
  flat timing of both levels confirms.
- Crossings: ``clk_core`` is balanced to ``clk_phy`` at the partition's
  registers (equal means within 8 ps), so a transfer between them needs
  padding only for the spread of the two trees and their OCV.
- Scan inputs: each stripe is stitched clock by clock, so a chain passes once
  between the flops of ``clk_core`` and those of a divided clock.

.. list-table:: rlb_top, top-route-18, cells by class and stage (after)
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - synthesis
     - placement
     - clock tree
     - global route
     - routing
     - ECO
   * - logic
     - 26,755
     - 26,755
     - 26,755
     - 26,755
     - 26,755
     - 26,755
   * - scan flops
     - 0
     - 12,968
     - 12,968
     - 12,968
     - 12,968
     - 12,968
   * - other sequential
     - 12,968
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock gates
     - 84
     - 84
     - 84
     - 84
     - 84
     - 84
   * - port buffers
     - 0
     - 0
     - 1,855
     - 1,866
     - 1,866
     - 1,866
   * - clock tree
     - 5
     - 5
     - 655
     - 655
     - 655
     - 655
   * - hold cells
     - 0
     - 0
     - 2,740
     - 2,760
     - 2,760
     - 2,760
   * - repair cells
     - 0
     - 18,200
     - 20,638
     - 24,332
     - 24,332
     - 24,332
   * - ties
     - 9
     - 1
     - 1,024
     - 1,024
     - 1,024
     - 1,024
   * - taps
     - 0
     - 7,191
     - 7,191
     - 7,191
     - 7,191
     - 7,191
   * - cells, taps aside
     - 39,821
     - 58,013
     - 66,719
     - 70,444
     - 70,444
     - 70,444
   * - cells and taps
     - 39,821
     - 65,204
     - 73,910
     - 77,635
     - 77,635
     - 77,635
   * - cell area, taps aside (um2)
     - 6,553.1
     - 9,320.9
     - 10,084.2
     - 10,320.7
     - 10,320.7
     - 10,320.7
   * - fill, apart
     - 0
     - 0
     - 0
     - 0
     - 339,051
     - 339,051

The top now grows from 39,821 synthesized cells to 70,444 routed, by 30,623
where it grew by 39,888. Hold cells fell from 9,331 to 2,760 and repair
cells from 27,006 to 24,332; port buffers rose from 1,781 to 1,866, and the
tree has 655 cells where it had 760, since the partitions' clock pins hang
on a trunk of their own in place of the register tree. The causes:

- ``clk_half`` is balanced to its ``clk_core`` partners at the crossing
  registers at FF, where the hold padding was put in (means of 203.4 and
  203.2 ps at the crossing registers of the final layout, from the flow's
  extracted clock report), in place of arriving about 40 ps later.
- The global route stage no longer repairs hold. Its routes price the clock
  wires higher than extraction, and the 3,621 hold cells that it put in on
  the trial layout were not needed once extracted (hold +8.0 ps at FF
  without them, +6.8 ps with them).
- Hold repair may put the kit's delay cells beside the ports, whose budgets
  leave setup to spare, in place of strings of buffers.
- The scan stripes are stitched clock by clock, as in the partition.

Repair cells are still the largest class, 18,200 of them from placement's
timing repair, as in the first layouts. The top's placed utilization is
51.0% and its routed one 54.6%, against 58.0% and 65.3% before (``make
vt-utilization`` on the same layouts).
