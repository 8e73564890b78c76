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

Each stage's column counts the DEF that the stage writes. The global route
stage sits between the tree and detailed routing and repairs again on the
global routes.
Routing has no cell step of its own. The final stage swaps thresholds on
the routed database of each level (``flow/port_eco.tcl``,
``flow/top_eco.tcl``). A swap keeps the cell's footprint and pins, so the
final stage adds no cell and moves no count between classes. The class
check names this column ECO.

Layouts
-------

The release 2.0 layouts (grade-route-2) are those of both levels closed at
889 ps, in ``build/flow-rlb_port`` and ``build/flow-rlb_top``, with the
netlists that synthesis wrote at the 1.125 GHz grade. Their counts are
those of ``make cell-classes`` on them, whose log names each input by its
sha256:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Stage
     - rlb_port
     - rlb_top
   * - synthesis (``build/flow-synth/LEVEL/synth.v``)
     - a1395a2223f9
     - cd0772035692
   * - placement (``placed.def``)
     - d5f4a5c70dc9
     - b1d51e279999
   * - clock tree (``cts.def``)
     - 0a08997179a1
     - 1ccfa95481ea
   * - global route (``global.def``)
     - 8edb2a01594a
     - 88afd639ee28
   * - routing (``routed.def``)
     - 193372756b2e
     - bff9652059d3
   * - final (``final.def``)
     - 193372756b2e
     - 3ceb745b6fe3

The partition's swap stage found nothing to swap, so its final DEF is its
routed one, byte for byte.

Release 1.1's figures stand in parentheses beside each. They are the class
counts of own-checks-21 on the layouts of release 1.1's release build of
cd504cc (release-1.1). Its partition is port-route-13, whose routed layout
is its final one (sha256 c3c6a35694ef), since it had no swap stage. Its top
is the released top of top-route-18 up to routing, with the receive mask
ECO of top-eco-1 as its final stage (sha256 e49f4a312513). The released
top's own swap stage, before the ECO, changed the thresholds of three clock
delay buffers and no count. The top's synthesis figure in parentheses is
the ECO's synthesis of the patched RTL (39,815 cells), which is the RTL that
release 2.0 synthesizes, while the 1.1 top's placement came from the 1.0
synthesis of 39,821 cells. In the ECO's final layout its 98 cells count as
90 logic cells and 8 scan flops.

Partition
---------

.. list-table:: rlb_port, release 2.0 layouts (grade-route-2), cells by class and stage, release 1.1 in parentheses
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - synthesis
     - placement
     - clock tree
     - global route
     - routing
     - final
   * - logic
     - 4,395 (4,393)
     - 4,383 (4,380)
     - 4,382 (4,380)
     - 4,382 (4,379)
     - 4,382 (4,379)
     - 4,382 (4,379)
   * - scan flops
     - 0 (0)
     - 3,421 (3,421)
     - 3,421 (3,421)
     - 3,421 (3,421)
     - 3,421 (3,421)
     - 3,421 (3,421)
   * - other sequential
     - 3,421 (3,421)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - clock gates
     - 36 (36)
     - 36 (36)
     - 36 (36)
     - 36 (36)
     - 36 (36)
     - 36 (36)
   * - port buffers
     - 0 (0)
     - 0 (0)
     - 2 (2)
     - 2 (2)
     - 2 (2)
     - 2 (2)
   * - clock tree
     - 0 (0)
     - 0 (0)
     - 256 (237)
     - 256 (237)
     - 256 (237)
     - 256 (237)
   * - hold cells
     - 0 (0)
     - 0 (0)
     - 1,593 (1,693)
     - 1,822 (1,903)
     - 1,822 (1,903)
     - 1,822 (1,903)
   * - repair cells
     - 0 (0)
     - 382 (320)
     - 386 (306)
     - 387 (307)
     - 387 (307)
     - 387 (307)
   * - ties
     - 4 (4)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - taps
     - 0 (0)
     - 530 (530)
     - 530 (530)
     - 530 (530)
     - 530 (530)
     - 530 (530)
   * - cells, taps aside
     - 7,856 (7,854)
     - 8,222 (8,157)
     - 10,076 (10,075)
     - 10,306 (10,285)
     - 10,306 (10,285)
     - 10,306 (10,285)
   * - cells and taps
     - 7,856 (7,854)
     - 8,752 (8,687)
     - 10,606 (10,605)
     - 10,836 (10,815)
     - 10,836 (10,815)
     - 10,836 (10,815)
   * - cell area, taps aside (um2)
     - 1,475.9 (1,475.9)
     - 1,767.8 (1,762.6)
     - 1,971.0 (1,969.4)
     - 1,989.5 (1,984.9)
     - 1,989.5 (1,984.9)
     - 1,989.5 (1,984.9)
   * - fill, apart
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 38,134 (38,630)
     - 38,134 (38,630)

The partition has 10,306 cells in release 2.0 against 10,285, with 1,822
hold cells against 1,903, 387 repair cells against 307 and 256 clock tree
cells against 237. Its cell area is 1,989.5 um2 against 1,984.9, and its
placed utilization 57.9% against 57.6%, under the 58% target (``make
vt-utilization`` on the same layouts).

Top
---

.. list-table:: rlb_top, release 2.0 layouts (grade-route-2), cells by class and stage, release 1.1 in parentheses
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - synthesis
     - placement
     - clock tree
     - global route
     - routing
     - final
   * - logic
     - 26,504 (26,741)
     - 26,504 (26,755)
     - 26,504 (26,755)
     - 26,504 (26,755)
     - 26,504 (26,755)
     - 26,504 (26,845)
   * - scan flops
     - 0 (0)
     - 12,976 (12,968)
     - 12,976 (12,968)
     - 12,976 (12,968)
     - 12,976 (12,968)
     - 12,976 (12,976)
   * - other sequential
     - 12,976 (12,976)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - clock gates
     - 84 (84)
     - 84 (84)
     - 84 (84)
     - 84 (84)
     - 84 (84)
     - 84 (84)
   * - port buffers
     - 0 (0)
     - 0 (0)
     - 1,816 (1,855)
     - 1,844 (1,866)
     - 1,844 (1,866)
     - 1,844 (1,866)
   * - clock tree
     - 5 (5)
     - 5 (5)
     - 655 (655)
     - 655 (655)
     - 655 (655)
     - 655 (655)
   * - hold cells
     - 0 (0)
     - 0 (0)
     - 2,916 (2,740)
     - 3,146 (2,760)
     - 3,146 (2,760)
     - 3,146 (2,760)
   * - repair cells
     - 0 (0)
     - 17,647 (18,200)
     - 18,012 (20,638)
     - 23,562 (24,332)
     - 23,562 (24,332)
     - 23,562 (24,332)
   * - ties
     - 9 (9)
     - 1 (1)
     - 1,024 (1,024)
     - 1,024 (1,024)
     - 1,024 (1,024)
     - 1,024 (1,024)
   * - taps
     - 0 (0)
     - 7,191 (7,191)
     - 7,191 (7,191)
     - 7,191 (7,191)
     - 7,191 (7,191)
     - 7,191 (7,191)
   * - cells, taps aside
     - 39,578 (39,815)
     - 57,217 (58,013)
     - 63,987 (66,719)
     - 69,795 (70,444)
     - 69,795 (70,444)
     - 69,795 (70,542)
   * - cells and taps
     - 39,578 (39,815)
     - 64,408 (65,204)
     - 71,178 (73,910)
     - 76,986 (77,635)
     - 76,986 (77,635)
     - 76,986 (77,733)
   * - cell area, taps aside (um2)
     - 6,544.8 (6,552.1)
     - 9,221.0 (9,320.9)
     - 10,295.8 (10,084.2)
     - 10,423.6 (10,320.7)
     - 10,423.6 (10,320.7)
     - 10,423.6 (10,332.8)
   * - fill, apart
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 337,010 (339,051)
     - 337,010 (338,639)

The top has 69,795 cells in release 2.0 against 70,542 in release 1.1's
final top, with 3,146 hold cells against 2,760, 23,562 repair cells against
24,332 and 1,844 port buffers against 1,866. The clock tree keeps its 655
cells. The cell area is 10,423.6 um2 against 10,332.8, 90.8 um2 more,
although 747 cells fewer: flops 30.5, hold cells 22.2, logic 20.2 and
repair cells 16.6 um2 more. The placed utilization is 50.5% against 51.0%
and the routed one 54.9% against 54.6% (``make vt-utilization``).

Threshold mix
-------------

We counted the cells of the row "cells, taps aside" above by the threshold
suffix of their master (``_ASAP7_75t_SL``, ``_L`` and ``_R``). These are the
logic, scan flops, clock gates, port buffers, clock tree, hold cells,
repair cells and ties. Taps, fill, banks and partitions are left out. Each
instance takes its class from the rules of ``scripts/cell_classes.py``, read
on the same DEFs, so the totals equal those of the class check, and the
final SLVT counts equal those of ``make vt-utilization`` (71 and 6,784 in
release 2.0, 30 and 3,644 in release 1.1). The share is against the
specification's limit of 28% of cells. Release 1.1's partition has no swap
stage, so its final row repeats its routed one, and its top's final row is
the receive mask ECO.

.. list-table:: rlb_port, threshold mix by stage, release 2.0 (grade-route-2), release 1.1 in parentheses
   :header-rows: 1
   :stub-columns: 1

   * - Stage
     - SLVT
     - LVT
     - RVT
     - cells
     - SLVT share
   * - placement
     - 26 (16)
     - 909 (670)
     - 7,287 (7,471)
     - 8,222 (8,157)
     - 0.3% (0.2%)
   * - clock tree
     - 64 (34)
     - 1,162 (930)
     - 8,850 (9,111)
     - 10,076 (10,075)
     - 0.6% (0.3%)
   * - global route
     - 71 (30)
     - 1,096 (930)
     - 9,139 (9,325)
     - 10,306 (10,285)
     - 0.7% (0.3%)
   * - routing
     - 71 (30)
     - 1,096 (930)
     - 9,139 (9,325)
     - 10,306 (10,285)
     - 0.7% (0.3%)
   * - final
     - 71 (30)
     - 1,096 (930)
     - 9,139 (9,325)
     - 10,306 (10,285)
     - 0.7% (0.3%)

.. list-table:: rlb_top, threshold mix by stage, release 2.0 (grade-route-2), release 1.1 in parentheses
   :header-rows: 1
   :stub-columns: 1

   * - Stage
     - SLVT
     - LVT
     - RVT
     - cells
     - SLVT share
   * - placement
     - 2,634 (946)
     - 4,869 (2,424)
     - 49,714 (54,643)
     - 57,217 (58,013)
     - 4.6% (1.6%)
   * - clock tree
     - 5,987 (2,453)
     - 6,259 (3,808)
     - 51,741 (60,458)
     - 63,987 (66,719)
     - 9.4% (3.7%)
   * - global route
     - 6,789 (3,645)
     - 7,572 (4,808)
     - 55,434 (61,991)
     - 69,795 (70,444)
     - 9.7% (5.2%)
   * - routing
     - 6,789 (3,645)
     - 7,572 (4,808)
     - 55,434 (61,991)
     - 69,795 (70,444)
     - 9.7% (5.2%)
   * - final
     - 6,784 (3,644)
     - 7,574 (4,807)
     - 55,437 (62,091)
     - 69,795 (70,542)
     - 9.7% (5.2%)

Over the design, the top and four partitions, the final SLVT share is 6.4%
(7,068 of 111,019 cells) against 3.4% (3,764 of 111,682), from ``make
vt-utilization``. The SLVT cells of the final layouts sit in these classes.
Hold cells and port buffers are RVT at both levels in both releases, and
the top's ties are LVT.

.. list-table:: SLVT cells by class in the final layouts
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - rlb_port 2.0
     - rlb_port 1.1
     - rlb_top 2.0
     - rlb_top 1.1
   * - logic
     - 29
     - 7
     - 3,514
     - 1,642
   * - repair cells
     - 18
     - 2
     - 2,250
     - 1,272
   * - scan flops
     - 7
     - 5
     - 313
     - 20
   * - clock gates
     - 16
     - 15
     - 64
     - 64
   * - clock tree
     - 1
     - 1
     - 643
     - 646
   * - total
     - 71
     - 30
     - 6,784
     - 3,644

We also compared each stage's DEF with its input by instance name and
counted the cells whose master changed threshold alone, with the same cell
and size. Faster means RVT to LVT or SLVT, or LVT to SLVT. The placement
row compares the placed DEF with the synthesized netlist (for release 1.1's
top, the 1.0 synthesis it was placed from). Routing changes no cell.

.. list-table:: Cells changed to another threshold alone, by stage
   :header-rows: 1
   :stub-columns: 1

   * - Level, stage
     - 2.0 faster
     - 2.0 slower
     - 1.1 faster
     - 1.1 slower
   * - rlb_port, placement
     - 154
     - 22
     - 80
     - 16
   * - rlb_port, clock tree
     - 29
     - 37
     - 12
     - 1
   * - rlb_port, global route
     - 4
     - 60
     - 0
     - 0
   * - rlb_port, final
     - 0
     - 0
     - no stage
     - no stage
   * - rlb_top, placement
     - 3,333
     - 277
     - 1,631
     - 578
   * - rlb_top, clock tree
     - 4,865
     - 1,260
     - 921
     - 106
   * - rlb_top, global route
     - 1,008
     - 1,150
     - 1,154
     - 291
   * - rlb_top, final
     - 0
     - 6
     - 0
     - 3

Release 1.1's top row for the final stage is the released top's swap stage.
The receive mask ECO after it changed the threshold of no cell.

Repair steps
------------

The table gives the repairs' own figures from the stage logs of release 2.0
(``build/flow-rlb_port/cts.log`` and ``global.log``, the same in
``build/flow-rlb_top``, and ``final.log`` with ``eco_swaps.rpt`` for the
final stage) and from the same logs of release 1.1's release build. The
2.0 logs split the cells that setup repair resized into a larger size, a
smaller size and another threshold alone. Release 1.1's logs print no such split, and
every setup repair table of theirs ends with no resized cell. The hold
check that setup repair makes on its own changes is listed with it.

.. list-table:: Repair steps by level and stage
   :header-rows: 1
   :widths: 14 18 34 34

   * - Stage
     - Step
     - Release 2.0
     - Release 1.1
   * - rlb_port, clock tree
     - design repair, before and after the tree
     - nothing
     - 1 cell resized
   * - rlb_port, clock tree
     - setup repair
     - 42 buffers in, 39 out, 53 cells resized (5 up, 13 down, 35 threshold)
     - 20 buffers in, 34 out, none resized
   * - rlb_port, clock tree
     - hold repair, two passes
     - 1,120 and 473 hold buffers, 8 cells resized
     - 1,269 and 424 hold buffers, none resized
   * - rlb_port, global route
     - design repair
     - nothing
     - nothing
   * - rlb_port, global route
     - setup repair
     - 1 buffer in, 101 cells resized (92 up, 6 down, 3 threshold), and 8
       hold buffers with 10 cells resized in its hold check
     - 1 buffer in, 1 out, none resized, and 9 hold buffers with 4 cells
       resized in its hold check
   * - rlb_port, global route
     - hold repair
     - 221 hold buffers, 74 cells resized
     - 201 hold buffers, 10 cells resized
   * - rlb_port, final
     - threshold swaps (``eco_swaps.rpt``)
     - 0 swaps, no setup end under 10 ps at SS and no hold end under 2 ps
       at FF
     - no such stage
   * - rlb_top, clock tree
     - design repair before the tree
     - 332 buffers on 173 nets, 27 cells resized, 177 long wires
     - 295 buffers on 161 nets, 29 cells resized, 163 long wires
   * - rlb_top, clock tree
     - design repair after the tree
     - 35 buffers, 14 cells resized
     - 28 buffers, 12 cells resized
   * - rlb_top, clock tree
     - setup repair
     - no buffer in or out, 18,899 cells resized (8,718 up, 3,805 down,
       6,376 threshold), and 74 hold buffers with 1 cell resized in its
       hold check
     - 3,354 buffers in, 1,236 out, none resized, and 46 hold buffers in
       its hold check
   * - rlb_top, clock tree
     - hold repair
     - 2,840 hold buffers, 33 cells resized
     - 2,691 hold buffers, 28 cells resized
   * - rlb_top, clock tree
     - partition input pads
     - 24
     - 50
   * - rlb_top, global route
     - design repair
     - 5,544 buffers on 4,294 nets, 4,317 cells resized, 2,568 long wires
     - 3,694 buffers on 3,647 nets, 3,590 cells resized, 1,561 long wires
   * - rlb_top, global route
     - setup repair
     - no buffer in or out, 2,168 cells resized (224 up, 623 down, 1,321
       threshold), and 15 hold buffers in its hold check
     - nothing
   * - rlb_top, global route
     - partition input pads
     - 28
     - 11
   * - rlb_top, final
     - threshold swaps (``eco_swaps.rpt``)
     - 6 clock delay buffers to slower thresholds (3 SLVT to LVT, 2 SLVT to
       RVT, 1 LVT to RVT), no setup end under 10 ps at SS and no hold end
       under 2 ps at FF
     - in the released top's stage, 3 clock delay buffers to slower
       thresholds (1 SLVT to LVT, 2 LVT to RVT)

The top's global route stage has no hold repair of its own. Its hold cells
still rise by 230 in release 2.0 and by 20 in release 1.1, of which the
logs name only the 15 of the 2.0 setup repair's hold check.

Hold cells by what they pad
---------------------------

We traced each hold cell of the global route layouts, where every hold
cell of a level is in place, through hold cells, buffers and at most one
gate to the pins that it feeds. A cell whose pins fall in different groups
counts as other.

.. list-table:: Hold cells by the pins they pad, global route layouts
   :header-rows: 1
   :stub-columns: 1

   * - Pins
     - 2.0
     - 1.1
   * - rlb_port, PHY input registers (``u_rx_gearbox.pin_*``)
     - 919
     - 778
   * - rlb_port, top-facing input registers (``u_tx_queue.pin_*``,
       ``node``, ``session``)
     - 389
     - 366
   * - rlb_port, ``clk_core`` to ``clk_phy`` transfers
       (``u_tx_gearbox.phy_tx_data``, ``u_rx_gearbox.word``)
     - 316
     - 434
   * - rlb_port, scan inputs of flops
     - 174
     - 300
   * - rlb_port, output ports
     - 8
     - 13
   * - rlb_port, other
     - 16
     - 12
   * - rlb_top, bank pins
     - 969
     - 688
   * - rlb_top, scan inputs of flops
     - 812
     - 895
   * - rlb_top, west ring input registers (``u_ring_west.ring_q``)
     - 789
     - 768
   * - rlb_top, ``clk_half`` to ``clk_core`` transmit stage
       (``u_tx_stage.tx_data``, ``tx_seq``)
     - 353
     - 349
   * - rlb_top, output ports
     - 158
     - 1
   * - rlb_top, other
     - 65
     - 59

Of the top's 158 at output ports, 140 pad ``ring_out``, 16 ``scan_out``
and 2 ``fab_rtx_seq``. No hold cell padded ``ring_out`` at the tree stage
or in release 1.1, so all 140 came in the global route stage.


Causes
------

Release 2.0 synthesizes the RTL of release 1.1's final top, with the
receive mask folded in, and the partition's RTL is unchanged. The hold
constraints are the same at both grades, since only the numbers that follow
from the period moved. The differences therefore come from synthesis and
layout at 889 ps.

- Synthesis at 889 ps maps the top to 39,578 cells against 39,815 at 941
  ps, with the same 12,976 flops and 237 logic cells fewer, of other
  complex gates (the cell lists ``build/flow-synth/rlb_top/cells.txt`` and
  the ECO synthesis's show 361 fewer OAI21 and 343 fewer AO21, 443 more
  AO32 and 351 more AND2, among others). Its area is 6,544.8
  um2 against 6,552.1, and it holds 787 SLVT cells against 737. The
  partition's synthesis gives 2 cells more at the same area.
- Placement's repair leaves 17,647 repair cells at the top against 18,200,
  and placement changes 3,333 cells to a faster threshold alone against
  1,631, so the placed SLVT share is 4.6% against 1.6%.
- At the top's tree stage, setup repair sized in place of buffering. It
  resized 18,899 cells, 6,376 of them to another threshold alone, and
  moved no buffer, where release 1.1's took 1,236 buffers out and put 3,354
  in. By its log it sized mostly cells on paths that already met. Between
  the DEFs the stage changed 4,865 cells to a faster threshold alone (4,330
  logic, 459 repair cells and 76 flops) against 921. After it the repair
  cells stand at 18,012 against 20,638, the cell area at 10,295.8 um2
  against 10,084.2, and the SLVT share at 9.4% against 3.7%.
- On global routes the top's design repair found 2,568 long wires against
  1,561 and put in 5,544 buffers against 3,694, so the repair cells end 770
  fewer than in release 1.1 (23,562 against 24,332). Its setup repair
  resized 2,168 cells, 1,321 of them to another threshold alone, where
  release 1.1's changed none. The top's final SLVT share is 9.7% against
  5.2%, with 1,872 more SLVT logic cells, 978 more SLVT repair cells and 293
  more SLVT flops.
- Hold cells at the top rise by 386. The tree stage's hold repair, which
  runs after setup repair, put in 2,840 hold buffers against 2,691, and the
  global route stage 230 against 20, 140 of them on ``ring_out``. By what
  they pad, the bank pins take 281 more, ``ring_out`` 140 and the west ring
  inputs 21 more, while the scan inputs take 83 fewer. The logs do not say
  which step put in the global route stage's hold cells beyond its 15.
- In the partition the tree builder put in 226 buffers on ``clk_core`` and
  24 on ``clk_phy`` against 208 and 23 (``cts.log`` of each release), so
  the clock tree has 19 cells more. Its setup repairs changed 38 cells to
  another threshold alone by their logs (35 at the tree stage, 3 on global
  routes), where release 1.1's resized none, and its SLVT share stays under
  1%. Hold cells
  fall by 81. The PHY inputs take 141 more and the top-facing inputs 23
  more, while the transfers from ``clk_core`` to ``clk_phy`` take 118 fewer
  and the scan inputs 126 fewer.
- The final stages swap little. The partition's found no setup end under
  10 ps and no hold end under 2 ps and swapped nothing. The top's set six of
  its seven clock delay buffers to slower thresholds on the extracted
  layout, which puts the latest ``clk_core`` register at 347.0 ps at SS,
  its aim under the 350 ps ceiling, and the ``clk_half`` crossing mean next
  to the ``clk_core`` one at FF (``build/flow-rlb_top/final.log`` and
  ``final_clocks.rpt``). This takes 5
  SLVT cells out. It found no setup or hold end to swap for.

The counts of the first signed-off layouts (port-signoff-3, top-route-17)
and of the closure round (port-route-13, top-route-18), with their hold
cells traced by cause, are in this record's earlier versions (commits
d680035 and 1f18e8d).
