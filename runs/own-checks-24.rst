own-checks-24: the own checks on the layouts of release 2.0
============================================================

Every own check on the final layouts of grade-route-6 (the partition of
grade-route-4, final.def sha256 f1450f3e31a4; the top, final.def sha256
given in the release record), through ``make own-checks`` at commit
bb1085a. The flat timing, the crossing pairs and the clock figures ran at
889 ps and again at 941 ps (``OWN_GRADE`` 1125 and 1062). Every check
passed. Own-checks-22 and 23, on grade-route-2 and 4, stopped at the flat
timing (shift hold -12.4 ps at FF, then func setup -11.1 ps at SS), which
grade-route-3, 5 and 6 mended (runs/grade-1125-closure.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (own-checks-20)
     - Release 2.0 (own-checks-24)
   * - Scan shift
     - 24 chains, 26,660 flops
     - 24 chains, 26,660 flops at the top and in the partitions, 3,421 in
       the partition alone on 4 chains, 0 faults
   * - Known outputs after reset
     - 8 cycles at the top
     - 8 cycles at the top (``fab_tx_ready`` last), 0 in the partition
   * - Flat timing at 889 ps, func
     - setup -37.0 ps SS (grade-1125-measure)
     - setup +23.3 ps SS, hold +3.8 ps FF
   * - Flat timing at 889 ps, shift
     - setup +129.8 ps SS
     - setup +192.0 ps SS, hold +3.8 ps FF
   * - Flat timing at 941 ps, func and shift
     - setup +13.4 ps and +181.8 ps SS, hold +1.6 ps FF
     - setup +73.7 ps and +244.0 ps SS, hold +3.8 ps FF
   * - Endpoints timed, func and shift
     - 56,865 and 56,859
     - 56,865 and 56,859 at both grades, none unclocked, the five forwarded
       clock ports listed in shift
   * - Crossing pairs, SS and FF
     - clk_core and clk_half 24.9 and 21.1 ps; hierarchy 60.0 ps
     - clk_core and clk_half 15.2 and 13.3 ps, clk_core and clk_phy 21.3
       and 3.1 ps, hierarchy 34.1 and 18.8 ps (targets 80, 80, 100)
   * - Top clk_core and ring flops, SS
     - 316.0 to 346.3 ps; ring 318.9 to 326.2 ps
     - 328.3 to 346.4 ps; ring 329.4 to 338.0 ps (ceiling 350)
   * - Top clk_half, SS
     - 326.4 to 344.5 ps
     - 327.8 to 348.3 ps (ceiling 420); 0.1 ps from the clk_core mean at FF
   * - Partition clk_core and clk_phy from the top's pin, SS
     - 365.2 to 377.2 and 366.3 to 377.9 ps
     - 353.3 to 368.0 and 369.2 to 383.3 ps (ceilings 595 and 714)
   * - Utilization, placed
     - 57.6% and 51.0%
     - rlb_port 57.7%, rlb_top 50.8% (targets 58% and 52%); routed 64.4%
       and 54.6%, reported
   * - SLVT share, routed
     - rlb_port 0.3%, rlb_top 5.2%, design 3.4%
     - rlb_port 0.7%, rlb_top 5.3%, design 3.6% (limit 28%)
   * - Ring flops in their columns
     - not checked then; 24 west and 3 east flops 0.054 um outside
     - every one of the 768 inside
   * - Cells by class
     - every instance classed
     - every instance classed (runs/cells-by-class.rst)
   * - Boundary checker
     - every run passed
     - every run of the design file passed, choices by ``tx_level`` judged

The crossing pairs and clock figures are the same at both grades, since the
arrivals do not depend on the period; both runs were made. The top's figures
rest on the banks' typical-only view and are estimates.

Excerpt of ``build/own-timing-1125/flat_timing.txt``::

  func_slow   setup  all                  23.3   0.0
  func_slow   setup  boundary             23.3
  func_slow   setup  inside partitions   109.4
  func_fast   hold   all                   3.8   0.0
  shift_fast  hold   all                   3.8   0.0
  flat: PASS

``make own-checks-bad`` ran at the same commit and exited 0: every bad
case failed as required, the new ring column case among them (an east flop
3.19 um west of its column).
