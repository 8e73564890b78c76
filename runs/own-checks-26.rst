own-checks-26 and 27: the own checks of releases 2.1 and 2.2
============================================================

own-checks-26 is ``make own-checks`` on the layouts of spares-route-1 (the
partition's final.def sha256 cf1029ee7870, the top's e8c9a6b889e5) at
commit 409d731. own-checks-27 is ``make own-checks-metal`` on the revised
top of metal-1 (final.def sha256 b704413db8ae) with the same partition, at
commit de57a36. The flat timing, the crossing pairs and the clock figures
ran at 889 ps and again at 941 ps. Every check passed in both.

Three earlier starts on these layouts stopped, each on a fault of our own
checks rather than of the layouts, and each was mended before the runs
above: the flat timing's clock figures stopped on the 134 spare flops,
which no clock reaches (they are now counted and left out where their clock
pin is on their own tie net), and its endpoint judgement on the same
flops, which are now listed with their reason; the shift session at SS
timed out after 40 minutes in the search for paths across the partitions'
boundary, which now searches through the outputs and the data and scan
inputs and leaves the clock, reset, test mode and scan enable inputs to the
figure of all paths; and the revised top's sessions stopped on the outputs
of its three old gates, which the revision leaves unloaded and lists.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0 (own-checks-24)
     - Release 2.1 (own-checks-26)
     - Release 2.2 (own-checks-27)
   * - Scan shift
     - 24 chains, 26,660 flops; partition 4 chains, 3,421 flops
     - the same chains and flops, 0 faults; the 134 spare flops of the
       top's 26,794 scan flops left out by name
     - the same, on the revised top's final database
   * - Known outputs after reset
     - 8 cycles at the top, 0 in the partition
     - 8 and 0
     - 8 and 0, on the patched synthesis of both levels
   * - Flat timing at 889 ps, func
     - setup +23.3 ps SS, hold +3.8 ps FF
     - setup +0.5 ps SS, hold +6.3 ps FF
     - setup +0.5 ps SS, hold +6.3 ps FF
   * - Flat timing at 889 ps, shift
     - setup +192.0 ps SS, hold +3.8 ps FF
     - setup +194.8 ps SS, hold +6.3 ps FF
     - setup +194.7 ps SS, hold +6.3 ps FF
   * - Flat timing at 941 ps, func and shift
     - setup +73.7 and +244.0 ps SS, hold +3.8 ps FF
     - setup +50.9 and +246.8 ps SS, hold +6.3 ps FF
     - setup +50.9 and +246.7 ps SS, hold +6.3 ps FF
   * - Endpoints timed, func and shift
     - 56,865 and 56,859, none unclocked
     - 56,865 and 56,859; 134 unclocked register clock pins, all spare
       flops, listed
     - the same
   * - Crossing pairs, SS and FF (targets 80, 80, 100 ps)
     - clk_core and clk_half 15.2 and 13.3 ps, clk_core and clk_phy 21.3
       and 3.1 ps, hierarchy 34.1 and 18.8 ps
     - 21.4 and 17.4 ps, 15.2 and 4.5 ps, 38.4 and 23.6 ps
     - the same
   * - Top clk_core and ring flops, SS (ceiling 350 ps)
     - 328.3 to 346.4 ps; ring 329.4 to 338.0 ps
     - 327.2 to 347.1 ps; ring 329.3 to 339.4 ps
     - the same
   * - Top clk_half, SS (ceiling 420 ps)
     - 327.8 to 348.3 ps; 0.1 ps from the clk_core mean at FF
     - 330.4 to 348.8 ps; 2.0 ps from the clk_core mean at FF
     - the same
   * - Partition clk_core and clk_phy from the top's pin, SS (ceilings 595
       and 714 ps)
     - 353.3 to 368.0 and 369.2 to 383.3 ps
     - 355.6 to 370.5 and 367.4 to 379.4 ps
     - the same
   * - Utilization, placed (targets 58% and 52%)
     - 57.7% and 50.8%
     - 57.8% and 51.5%, spares included
     - the 2.1 placed layouts
   * - SLVT share, routed (limit 28%)
     - 0.7%, 5.3%, design 3.6%
     - 0.6%, 7.7%, design 5.1%
     - the same
   * - Spare groups, placed and final
     - none
     - partition 7 groups, 4.18 um2, every cell within 19.1 um; top 134
       groups, 1.98% and 1.81%, within 16.1 um
     - the revised top with its 13 taken spares, within 16.1 um
   * - Ring flops in their columns
     - all 768
     - all 768
     - all 768
   * - Cells by class
     - every instance classed
     - every instance classed, spares a class of their own
     - every instance classed, the revision a stage of its own
   * - Boundary checker
     - every run passed
     - every run passed
     - not run (it runs the released RTL)

The worst flat setup path at 889 ps is a scan input of the top into a
partition's scan chain in func: ``scan_in[10]`` to the SI pin of
``u_port0/reset_n`` at +0.5 ps, then ``scan_in[11]`` at +7.7 ps; release
2.0's layout had 23.3 ps there. The top's own sign-off, which times the
partitions by their views, reads +23.4 ps (top-signoff-11). The margin is
thin but met; a next layout of the top should give these scan inputs
their margin back. The crossing pairs and clock figures are the same at
both grades and in both releases' tops, since the revision moved no cell.

Excerpt of ``build/own-timing-1125/flat_timing.txt`` (own-checks-26)::

  func_slow   setup  all                   0.5   0.0
  func_slow   setup  boundary              0.5
  func_slow   setup  inside partitions   113.5
  func_fast   hold   all                   6.3   0.0
  shift_slow  setup  all                 194.8   0.0
  flat: PASS
