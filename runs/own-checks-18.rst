own-checks-18: the project's own checks on the closure round's layouts
======================================================================

``make own-checks`` ran on the layouts of the closure round: the top of
top-route-18 (after its ECO stage, final.def sha256 b6efa46e56a6, placed.def
322c7a88bd6e) and the partition of port-route-13 (final.def c3c6a35694ef,
placed.def 605de86ea1e6), both built from an empty build folder by ``make
signoff`` at commit b677e4a, with the partition's and top's placed netlists
for scan shift and the synthesized ones for the known outputs. Every check
passed (make exit 0). The flat sessions took about 8 minutes, four side by
side at two threads each, beside a whole sign-off run of the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Flat timing, both levels' netlists and extractions together
     - PASS
     - worst setup +48.4 ps func SS, +256.1 ps shift SS; worst hold +1.6 ps
       func FF (at the top's boundary paths +13.9, inside the partitions
       +8.4), +7.9 ps shift FF
   * - Crossing register pairs (flat, SS and FF)
     - PASS
     - clk_core and clk_half 35,528 pairs, largest 24.9 ps SS, 21.2 ps FF
       (80); clk_core and clk_phy 2,088 pairs, largest 5.7 ps SS, 10.5 ps
       FF (80); top and partition 696 pairs, largest 60.0 ps SS, 33.6 ps
       FF (100)
   * - Insertion and skew per clock and level (flat)
     - PASS
     - see the table below; the top's clk_half mean lies 0.9 ps from the
       clk_core mean at FF (within 10)
   * - Utilization, placed, with the routed figure beside it; SLVT share
     - PASS
     - rlb_port 57.6% placed (58%), 64.7% routed; rlb_top 51.0% placed
       (52%), 54.6% routed; SLVT 0.3% and 5.2% of each level's routed
       cells, 3.4% of the design (28%)
   * - Cells by class and stage, both levels
     - PASS
     - every instance in a class (runs/cells-by-class.rst)
   * - Scan shift through every chain, both levels
     - PASS
     - 24 chains at the top (eight of its own, sixteen through the
       partitions), four in the partition, lengths and polarity as traced
   * - Known control outputs after reset
     - PASS
     - top 8 clk_core cycles, partition 0 (limit 32)
   * - Top bench with the boundary checker (make bench-boundary)
     - PASS
     - every run of the top bench with the checker bound into each
       partition; no short flit at the partitions' ``tx_`` ports

.. list-table:: clock arrivals from the top's clk_core pin, flat
   :header-rows: 1

   * - Registers
     - SS least, mean, largest (ps)
     - FF least, mean, largest (ps)
     - Ceiling
   * - Top clk_core (6,577)
     - 316.0, 330.6, 346.3
     - 194.6, 202.8, 212.7
     - 350
   * - Ring flops (768)
     - 318.9, 323.7, 326.2
     - 196.8, 201.1, 203.7
     - 350
   * - Top clk_half (6,293)
     - 326.2, 336.2, 344.4
     - 195.1, 203.7, 212.0
     - 420
   * - Partition clk_core (2,904 in each)
     - 365.1 to 377.1 over the four
     - 225.0 to 230.4 in u_port0
     - 595
   * - Partition clk_phy (516 in each)
     - 366.2 to 377.8 over the four
     - 218.6 to 222.7 in u_port0
     - 714

The worst flat hold, +1.6 ps at FF, equals the top's own flow report, whose
worst path is a scan input between two receive buffer slices of the top
(``g_lane[2]`` to ``g_lane[0]``, ``slice_q[48]``), inside the top and away
from the partitions. Inside the partitions the worst flat hold is +8.4 ps, as the
partition reads alone, where the first sign-off's layouts read +1.9 ps
flat against +4.4 ps alone: the partition's budgets now come from the top's
measured arrivals.

Against own-checks-17, the check of clock figures passes where it failed on
the withdrawn 350 ps floor for clk_half, and the utilization check passes on
the placed figures where it failed at 67.9% and 65.3% routed. The rows
``clock-half-insertion`` and ``vt-utilization`` are closed with this run.
