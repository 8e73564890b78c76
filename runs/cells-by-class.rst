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
  the roots and ahead of the top's clock select's bypass input
  (``clk_half_bypass_delay*``), the divider's scan buffer, the partition's
  ``clk_phy_out`` driver and, at the top, the five clock buffers that the
  RTL places.
- Hold cells are the cells that hold repair inserts, with the kit's delay
  cells wherever a repair left one.
- Repair cells are the buffers and the odd gate that placement's timing
  repair and the later slew, load, length and setup repairs insert.
- Ties, taps and fill are known by their masters. Taps stay out of the cell
  counts, as in the table of targets, and fill is counted apart, as are the
  banks and partitions at the top.
- Spares are the cells of the spare groups of release 2.1, known by their
  names (``spare_<group>_<function>``) whatever their master, so that a
  spare tie cell is no tie and a spare flop no scan flop. They count among
  the cells. The release 2.0 layouts below hold none.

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

The release 2.0 layouts (grade-route-6 top, grade-route-4 partition) are
the final layouts of both levels closed at 889 ps, in
``build/flow-rlb_port`` and ``build/flow-rlb_top``, with the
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
     - a5d263016dd1
     - c65c9fb7fbf6
   * - clock tree (``cts.def``)
     - 089522320023
     - 58effcb7c227
   * - global route (``global.def``)
     - 8e8126de9427
     - 7d1d23fe53e6
   * - routing (``routed.def``)
     - f1450f3e31a4
     - 88d0880fe11b
   * - final (``final.def``)
     - f1450f3e31a4
     - bbb1923b9d5a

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

.. list-table:: rlb_port, release 2.0 layouts (grade-route-6 top, grade-route-4 partition), cells by class and stage, release 1.1 in parentheses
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
     - 4,384 (4,380)
     - 4,380 (4,380)
     - 4,380 (4,379)
     - 4,380 (4,379)
     - 4,380 (4,379)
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
     - 203 (237)
     - 203 (237)
     - 203 (237)
     - 203 (237)
   * - hold cells
     - 0 (0)
     - 0 (0)
     - 1,613 (1,693)
     - 1,840 (1,903)
     - 1,840 (1,903)
     - 1,840 (1,903)
   * - repair cells
     - 0 (0)
     - 373 (320)
     - 358 (306)
     - 360 (307)
     - 360 (307)
     - 360 (307)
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
     - 8,214 (8,157)
     - 10,013 (10,075)
     - 10,242 (10,285)
     - 10,242 (10,285)
     - 10,242 (10,285)
   * - cells and taps
     - 7,856 (7,854)
     - 8,744 (8,687)
     - 10,543 (10,605)
     - 10,772 (10,815)
     - 10,772 (10,815)
     - 10,772 (10,815)
   * - cell area, taps aside (um2)
     - 1,475.9 (1,475.9)
     - 1,767.2 (1,762.6)
     - 1,957.2 (1,969.4)
     - 1,975.5 (1,984.9)
     - 1,975.5 (1,984.9)
     - 1,975.5 (1,984.9)
   * - fill, apart
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 38,945 (38,630)
     - 38,945 (38,630)

The partition has 10,242 cells in release 2.0 against 10,285, with 1,840
hold cells against 1,903, 360 repair cells against 307 and 203 clock tree
cells against 237. Its cell area is 1,975.5 um2 against 1,984.9, and its
placed utilization 57.7% against 57.6%, under the 58% target (``make
vt-utilization`` on the same layouts).

Top
---

.. list-table:: rlb_top, release 2.0 layouts (grade-route-6 top, grade-route-4 partition), cells by class and stage, release 1.1 in parentheses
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
     - 26,503 (26,755)
     - 26,499 (26,755)
     - 26,499 (26,755)
     - 26,499 (26,845)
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
     - 1,767 (1,855)
     - 1,794 (1,866)
     - 1,794 (1,866)
     - 1,794 (1,866)
   * - clock tree
     - 5 (5)
     - 5 (5)
     - 654 (655)
     - 654 (655)
     - 654 (655)
     - 654 (655)
   * - hold cells
     - 0 (0)
     - 0 (0)
     - 3,418 (2,740)
     - 3,479 (2,760)
     - 3,479 (2,760)
     - 3,479 (2,760)
   * - repair cells
     - 0 (0)
     - 17,995 (18,200)
     - 20,050 (20,638)
     - 23,247 (24,332)
     - 23,247 (24,332)
     - 23,247 (24,332)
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
     - 57,565 (58,013)
     - 66,476 (66,719)
     - 69,757 (70,444)
     - 69,757 (70,444)
     - 69,757 (70,542)
   * - cells and taps
     - 39,578 (39,815)
     - 64,756 (65,204)
     - 73,667 (73,910)
     - 76,948 (77,635)
     - 76,948 (77,635)
     - 76,948 (77,733)
   * - cell area, taps aside (um2)
     - 6,544.8 (6,552.1)
     - 9,281.3 (9,320.9)
     - 10,116.1 (10,084.2)
     - 10,329.4 (10,320.7)
     - 10,329.4 (10,320.7)
     - 10,329.4 (10,332.8)
   * - fill, apart
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 338,361 (339,051)
     - 338,361 (338,639)

The top has 69,757 cells in release 2.0 against 70,542 in release 1.1's
final top, with 3,479 hold cells against 2,760, 23,247 repair cells against
24,332 and 1,794 port buffers against 1,866. The clock tree has 654 cells
against 655, the two delay buffers ahead of the clock select's bypass input
among them. The cell area is 10,329.4 um2 against 10,332.8, 3.4 um2 less
with 785 cells fewer: hold cells 43.4, flops 15.7 and logic 9.3 um2 more,
repair cells 65.1 and port buffers 5.2 um2 less. The placed utilization is
50.8% against 51.0% and the routed one 54.6% against 54.6% (``make
vt-utilization``).

Threshold mix
-------------

We counted the cells of the row "cells, taps aside" above by the threshold
suffix of their master (``_ASAP7_75t_SL``, ``_L`` and ``_R``). These are the
logic, scan flops, clock gates, port buffers, clock tree, hold cells,
repair cells and ties. Taps, fill, banks and partitions are left out. Each
instance takes its class from the rules of ``scripts/cell_classes.py``, read
on the same DEFs, so the totals equal those of the class check, and the
final SLVT counts equal those of ``make vt-utilization`` (68 and 3,723 in
release 2.0, 30 and 3,644 in release 1.1). The share is against the
specification's limit of 28% of cells. Release 1.1's partition has no swap
stage, so its final row repeats its routed one, and its top's final row is
the receive mask ECO.

.. list-table:: rlb_port, threshold mix by stage, release 2.0 (grade-route-6 top, grade-route-4 partition), release 1.1 in parentheses
   :header-rows: 1
   :stub-columns: 1

   * - Stage
     - SLVT
     - LVT
     - RVT
     - cells
     - SLVT share
   * - placement
     - 24 (16)
     - 891 (670)
     - 7,299 (7,471)
     - 8,214 (8,157)
     - 0.3% (0.2%)
   * - clock tree
     - 65 (34)
     - 1,097 (930)
     - 8,851 (9,111)
     - 10,013 (10,075)
     - 0.6% (0.3%)
   * - global route
     - 68 (30)
     - 1,094 (930)
     - 9,080 (9,325)
     - 10,242 (10,285)
     - 0.7% (0.3%)
   * - routing
     - 68 (30)
     - 1,094 (930)
     - 9,080 (9,325)
     - 10,242 (10,285)
     - 0.7% (0.3%)
   * - final
     - 68 (30)
     - 1,094 (930)
     - 9,080 (9,325)
     - 10,242 (10,285)
     - 0.7% (0.3%)

.. list-table:: rlb_top, threshold mix by stage, release 2.0 (grade-route-6 top, grade-route-4 partition), release 1.1 in parentheses
   :header-rows: 1
   :stub-columns: 1

   * - Stage
     - SLVT
     - LVT
     - RVT
     - cells
     - SLVT share
   * - placement
     - 2,925 (946)
     - 3,542 (2,424)
     - 51,098 (54,643)
     - 57,565 (58,013)
     - 5.1% (1.6%)
   * - clock tree
     - 3,923 (2,453)
     - 6,033 (3,808)
     - 56,520 (60,458)
     - 66,476 (66,719)
     - 5.9% (3.7%)
   * - global route
     - 3,726 (3,645)
     - 6,178 (4,808)
     - 59,853 (61,991)
     - 69,757 (70,444)
     - 5.3% (5.2%)
   * - routing
     - 3,726 (3,645)
     - 6,178 (4,808)
     - 59,853 (61,991)
     - 69,757 (70,444)
     - 5.3% (5.2%)
   * - final
     - 3,723 (3,644)
     - 6,179 (4,807)
     - 59,855 (62,091)
     - 69,757 (70,542)
     - 5.3% (5.2%)

Over the design, the top and four partitions, the final SLVT share is 3.6%
(3,995 of 110,725 cells) against 3.4% (3,764 of 111,682), from ``make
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
     - 21
     - 7
     - 2,027
     - 1,642
   * - repair cells
     - 17
     - 2
     - 886
     - 1,272
   * - scan flops
     - 6
     - 5
     - 124
     - 20
   * - clock gates
     - 23
     - 15
     - 41
     - 64
   * - clock tree
     - 1
     - 1
     - 645
     - 646
   * - total
     - 68
     - 30
     - 3,723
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
     - 158
     - 18
     - 80
     - 16
   * - rlb_port, clock tree
     - 27
     - 41
     - 12
     - 1
   * - rlb_port, global route
     - 3
     - 1
     - 0
     - 0
   * - rlb_port, final
     - 0
     - 0
     - no stage
     - no stage
   * - rlb_top, placement
     - 3,568
     - 334
     - 1,631
     - 578
   * - rlb_top, clock tree
     - 3,517
     - 1,652
     - 921
     - 106
   * - rlb_top, global route
     - 1,208
     - 2,186
     - 1,154
     - 291
   * - rlb_top, final
     - 0
     - 3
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
     - 11 buffers in, 30 out, 337 cells resized (101 up, 109 down, 127
       threshold); by its estimate ``clk_phy_out`` stays 0.9 ps short
     - 20 buffers in, 34 out, none resized
   * - rlb_port, clock tree
     - hold repair, two passes
     - 1,129 and 484 hold buffers, 1 cell resized
     - 1,269 and 424 hold buffers, none resized
   * - rlb_port, global route
     - design repair
     - 1 cell resized
     - nothing
   * - rlb_port, global route
     - setup repair
     - 2 buffers in, 90 cells resized (85 up, 1 down, 4 threshold), and 3
       hold buffers with 2 cells resized in its hold check
     - 1 buffer in, 1 out, none resized, and 9 hold buffers with 4 cells
       resized in its hold check
   * - rlb_port, global route
     - hold repair
     - 224 hold buffers, 9 cells resized
     - 201 hold buffers, 10 cells resized
   * - rlb_port, final
     - threshold swaps (``eco_swaps.rpt``)
     - 0 swaps, no setup end under 10 ps at SS and no hold end under 2 ps
       at FF
     - no such stage
   * - rlb_top, clock tree
     - design repair before the tree
     - 230 buffers on 135 nets, 17 cells resized, 135 long wires
     - 295 buffers on 161 nets, 29 cells resized, 163 long wires
   * - rlb_top, clock tree
     - design repair after the tree
     - 34 buffers, 13 cells resized
     - 28 buffers, 12 cells resized
   * - rlb_top, clock tree
     - setup repair
     - 2,842 buffers in, 1,051 out, 19,278 cells resized (8,452 up, 5,463
       down, 5,363 threshold), and 65 hold buffers in its hold check
     - 3,354 buffers in, 1,236 out, none resized, and 46 hold buffers in
       its hold check
   * - rlb_top, clock tree
     - hold repair
     - 3,351 hold buffers, 3 cells resized
     - 2,691 hold buffers, 28 cells resized
   * - rlb_top, clock tree
     - partition input pads
     - 6
     - 50
   * - rlb_top, global route
     - design repair
     - 3,219 buffers on 3,144 nets, 3,123 cells resized, 1,241 long wires
     - 3,694 buffers on 3,647 nets, 3,590 cells resized, 1,561 long wires
   * - rlb_top, global route
     - setup repair
     - 73 buffers in, 104 out, 2,841 cells resized (812 up, 701 down, 1,328
       threshold), and 9 hold buffers in its hold check
     - nothing
   * - rlb_top, global route
     - partition input pads
     - 27 (19, 4 and 4 in three rounds)
     - 11
   * - rlb_top, final
     - threshold swaps (``eco_swaps.rpt``)
     - 3 ``clk_core`` delay buffers to slower thresholds (1 SLVT to LVT, 2
       SLVT to RVT), no setup end under 10 ps at SS and no hold end under 2
       ps at FF
     - in the released top's stage, 3 clock delay buffers to slower
       thresholds (1 SLVT to LVT, 2 LVT to RVT)

The tree stage's hold cells are those that the logs name at both levels:
the partition's 1,613 are its two passes, and the top's 3,418 are the hold
repair's 3,351 and the setup repair's 65, with two of placement's repair
buffers that the stage resized into the kit's delay cells. The top's global
route stage has no hold repair of its own. Its hold cells still rise by 61
in release 2.0 and by 20 in release 1.1. The logs name 9 of the 2.0 ones,
those of the setup repair's hold check. The other 52 are numbered straight
after the design repair's 3,219 buffers and before the setup repair's own
cells; the design repair's log says that a mode which had met before it
misses after it and is repaired, and counts no cell for that.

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
     - 941
     - 778
   * - rlb_port, top-facing input registers (``u_tx_queue.pin_*``,
       ``node``, ``session``)
     - 388
     - 366
   * - rlb_port, ``clk_core`` to ``clk_phy`` transfers
       (``u_tx_gearbox.phy_tx_data``, ``u_rx_gearbox.word``)
     - 321
     - 434
   * - rlb_port, scan inputs of flops
     - 168
     - 300
   * - rlb_port, output ports
     - 11
     - 13
   * - rlb_port, other
     - 11
     - 12
   * - rlb_top, scan inputs of flops
     - 1,194
     - 895
   * - rlb_top, bank pins
     - 1,047
     - 688
   * - rlb_top, west ring input registers (``u_ring_west.ring_q``)
     - 778
     - 768
   * - rlb_top, ``clk_half`` to ``clk_core`` transmit stage
       (``u_tx_stage.tx_data``, ``tx_seq``)
     - 253
     - 349
   * - rlb_top, fabric input registers (``u_spray.input_data``)
     - 124
     - 3
   * - rlb_top, partition receive outputs (``u_rx_assemble.in_data``)
     - 27
     - 3
   * - rlb_top, output ports
     - 16
     - 1
   * - rlb_top, other
     - 40
     - 53

Of the top's 16 at output ports, 15 pad ``ring_out`` and 1 ``fab_rtx_seq``,
and all 16 are in place from the tree stage; the partition's 11 pad
``scan_out`` (9), ``stat_rx_frame_error`` and ``rx_valid``. The 61 hold
cells of the top's global route stage pad scan inputs (32), bank pins (10),
west ring inputs (10) and the transmit stage (9).


Causes
------

Release 2.0 synthesizes the RTL of release 1.1's final top, with the
receive mask folded in, and the partition's RTL is unchanged. The hold
constraints that sign-off reads are the same at both grades, since only the
numbers that follow from the period moved. The layout stages of the top
read the shift constraints with the minimum input delay of the ring inputs
and of the top's own scan chains 0 to 6 tightened by 10 ps
(``constraints/rlb_top.shift_repair.sdc``), which release 1.1's did not.
The differences therefore come from synthesis and layout at 889 ps, and at
the top from that hold aim.

- Synthesis at 889 ps maps the top to 39,578 cells against 39,815 at 941
  ps, with the same 12,976 flops and 237 logic cells fewer, of other
  complex gates (the cell lists ``build/flow-synth/rlb_top/cells.txt`` and
  the ECO synthesis's show 361 fewer OAI21 and 343 fewer AO21, 443 more
  AO32 and 351 more AND2, among others). Its area is 6,544.8
  um2 against 6,552.1, and it holds 787 SLVT cells against 737. The
  partition's synthesis gives 2 cells more at the same area.
- Placement's repair leaves 17,995 repair cells at the top against 18,200,
  and placement changes 3,568 cells to a faster threshold alone against
  1,631, so the placed SLVT share is 5.1% against 1.6%.
- At the top's tree stage, setup repair resized 19,278 cells, 5,363 of them
  to another threshold alone, and took 1,051 buffers out and put 2,842 in,
  where release 1.1's resized none and took 1,236 out and put 3,354 in. By
  its log it sized mostly cells on paths that already met. Between the
  DEFs the stage changed 3,517 cells to a faster threshold alone (3,334
  logic, 95 flops and 88 repair cells) and 1,652 to a slower one, against
  921 and 106. After it the repair cells stand at 20,050 against 20,638,
  the cell area at 10,116.1 um2 against 10,084.2, and the SLVT share at
  5.9% against 3.7%.
- On global routes the top's design repair found 1,241 long wires against
  1,561 and put in 3,219 buffers against 3,694, so the repair cells end
  1,085 fewer than in release 1.1 (23,247 against 24,332). Its setup repair
  resized 2,841 cells, 1,328 of them to another threshold alone, where
  release 1.1's changed none, and between the DEFs the stage changed 2,186
  cells to a slower threshold alone and 1,208 to a faster one, so the SLVT
  share falls from 5.9% to 5.3%. The top's final SLVT share is 5.3% against
  5.2%, with 385 more SLVT logic cells and 104 more SLVT flops, and 386
  fewer SLVT repair cells and 23 fewer SLVT clock gates.
- Hold cells at the top rise by 719. The tree stage's hold repair, which
  runs after setup repair, put in 3,351 hold buffers against 2,691, the
  setup repair's hold check 65 against 46, and the global route stage 61
  against 20. By what they pad, the bank pins take 359 more, the scan
  inputs 299 more, the fabric input registers 121 more, the partition's
  receive outputs 24 more and the output ports 15 more (``ring_out``),
  while the transmit stage takes 96 fewer. We have not traced how many of
  them the shift hold aim on the top's own inputs accounts for. The logs do
  not say which step put in 52 of the global route stage's 61.
- In the partition the tree builder put in 175 buffers on ``clk_core`` and
  22 on ``clk_phy`` against 208 and 23 (``cts.log`` of each release), so
  the clock tree has 34 cells fewer. Its setup repairs changed 131 cells to
  another threshold alone by their logs (127 at the tree stage, 4 on global
  routes), where release 1.1's resized none, and its SLVT share stays under
  1%. Hold cells fall by 63. The PHY inputs take 163 more and the
  top-facing inputs 22 more, while the transfers from ``clk_core`` to
  ``clk_phy`` take 113 fewer and the scan inputs 132 fewer.
- The final stages swap little. The partition's found no setup end under
  10 ps and no hold end under 2 ps and swapped nothing. The top's set three
  of its four ``clk_core`` delay buffers to slower thresholds on the
  extracted layout, which puts the latest ``clk_core`` register at 346.3 ps
  at SS, next to its aim of 347 ps under the 350 ps ceiling, and kept the
  three ``clk_half`` delay buffers at SLVT, with the ``clk_half`` crossing
  mean at 206.4 ps next to the ``clk_core`` one at 205.9 ps at FF
  (``build/flow-rlb_top/final.log`` and ``final_clocks.rpt``). This takes 3
  SLVT cells out. It found no setup or hold end to swap for.

The counts of the first signed-off layouts (port-signoff-3, top-route-17),
of the closure round (port-route-13, top-route-18), with their hold cells
traced by cause, and of the grade-route-2 layouts are in this record's
earlier versions (commits d680035, 1f18e8d and 0de70c0).
