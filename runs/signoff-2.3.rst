signoff-2.3: release 2.3's layouts signed off at both grades
============================================================

The whole sign-off of each level under its two configurations, on the
final layouts of repairs-route-1: the partition (final.def sha256
b4f4d76bd5de) and the top (final.def sha256 8db9999c2141), by ``make
signoff SIGNOFF_ARGS=--record`` in the working checkout started at commit
a0b98b5 (the repaired sources, their tests and release 2.2's register
changes folded in), while later commits changed documents and
``signoff/pending`` only, each run at 4 cores, the two grades of a level side by side,
followed by our own checks at both grades (own-checks-30). No check is
open, and the record check is not applicable in a recording run. make
exited with status 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlb_port, 941 ps (port-signoff-20)
     - rlb_port_1125 (port-signoff-21)
     - rlb_top, 941 ps (top-signoff-14)
     - rlb_top_1125 (top-signoff-15)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, worst (ps)
     - +9.1 (func SS); shift SS +10.6
     - +8.7 (func SS); shift SS +10.6
     - +107.4 (func SS); TT +214.0, FF +271.9; shift SS +291.3
     - +57.0 (func SS); TT +163.6, FF +221.5; shift SS +239.3
   * - Hold, worst (ps)
     - +7.6 FF func, +9.3 FF shift
     - +7.6, +9.3
     - +6.3 FF, both modes; TT +15.6, SS +25.3
     - +6.3 FF, both modes
   * - Power at the workload (mW)
     - 5.639
     - 5.969
     - 82.56, of which banks and partitions 54.60
     - 85.46, of which banks and partitions 55.92
   * - Leakage at TT (uW)
     - 6.6
     - 6.6
     - 113.1
     - 113.1
   * - Static drop
     - 0.54% (3.8 mV)
     - 0.57% (4.0 mV)
     - 1.06% (7.4 mV)
     - 1.12% (7.8 mV)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.1%, 98.6%
     - 99.1%, 98.6%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC beyond a stock block, LVS
     - 0 (12,819 stock markers), passed
     - 0, passed
     - 0 (40,695 stock markers), passed
     - 0, passed
   * - Cell area (um2), wire length (um)
     - 1,992.6, 47,760
     - 1,992.6, 47,760
     - 10,383.5, 674,768
     - 10,383.5, 674,768
   * - Wall time
     - 607 s
     - 586 s
     - 2,728 s
     - 2,686 s

Release 2.1 (signoff-2.1) gave: partition setup +11.1 ps, hold +8.8 ps,
5.534 and 5.858 mW, leakage 6.15 uW, drop 0.57% and 0.61%, 1,980.8 um2;
top setup +73.8 ps at 941 ps and +23.4 ps at 889 ps, hold +6.7 ps, 81.81
and 84.67 mW, leakage 119.5 uW, drop 0.92% and 0.97%, 10,392.7 um2. The
partition lost 2.0 ps of setup and 1.2 ps of hold and gained 11.8 um2, the
top gained 33.6 ps of setup at SS and lost 0.4 ps of hold. The top's
leakage fell with its SLVT share (7.7% to 6.9%, repairs-route-1), and its
drop rose by 0.14 points, still under the 1.5% that the plan gives a level.

The crossing check judged the response registers of ``config_core`` again,
as qualified crossings whose source changes only together with the
acknowledge toggle, which the repaired RTL now does (65 crossings). The
benches of both levels carry the new tests: on the RTL the top's twelve
runs took 4.8 s and the partition's three 0.13 s, against 40 s. On the
final netlist the probe run, whose storm now takes RTX_REQUESTS to all
ones, took 98.5 to 99.9 s a start (17 to 20 s in release 2.2), and the
gatesim check of the top took 2,115 s of the run, within its time-out.

The surviving mutants are those of release 2.1: at the top 21
(``u_port1.reset_n`` stuck at 1 in the logic of ``stat_rx_frame_error``)
and 93 (``u_port3.u_rx_skid.dropping`` stuck at 0, which the partition
bench's run skid catches); in the partition 8 and 25. The README gives the
reason for each.

Excerpt of top-signoff-15::

  PASS  crossings    6 of 6 items passed, 403 s
  PASS  slack        36 of 36 items passed, 661 s
  PASS  bench        16 of 16 items passed, 781 s
  PASS  power        4 of 4 items passed, 988 s
          note: each rlb_port counts with the 5.969 mW of its own run
  PASS  ir           2 of 2 items passed, 1192 s
  PASS  gatesim      24 of 24 items passed, 2079 s
  PASS  drc          3 of 3 items passed, 2523 s
  PASS  mutants      2 of 2 items passed, 2677 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rlb_top_1125: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Excerpt of port-signoff-21::

  PASS  slack        30 of 30 items passed, 79 s
  PASS  crossings    2 of 2 items passed, 115 s
  PASS  bench        7 of 7 items passed, 322 s
  PASS  gatesim      6 of 6 items passed, 335 s
  PASS  power        4 of 4 items passed, 432 s
  PASS  ir           2 of 2 items passed, 455 s
  SIGNOFF PASS rlb_port_1125: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record

Own checks (own-checks-30)
--------------------------

``make own-checks`` in the same make, at both grades, every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - the partition's 4 chains (3,423 flops), and at the top its own 8
       chains with the partitions' 16 through it (26,668 flops, the 134
       spare flops left out by name), every chain shifted
   * - Known outputs after reset
     - the last control output known 7 cycles after reset (limit 32)
   * - Flat timing, 889 ps
     - setup +23.7 ps SS (func, ``scan_in[11]`` to a chain of
       ``u_port0``), hold +6.3 ps FF, both modes; every endpoint
       constrained or listed
   * - Flat timing, 941 ps
     - setup +74.1 ps SS, hold +6.3 ps FF
   * - Crossing pairs, 889 ps
     - ``clk_core`` and ``clk_half`` 21.6 ps SS, 16.3 ps FF;
       ``clk_core`` and ``clk_phy`` 14.4 ps SS, 8.6 ps FF; hierarchy
       50.3 ps SS, 26.4 ps FF (limits 80, 80, 100)
   * - Clock figures, SS
     - top ``clk_core`` 326.2 to 346.6 ps (ring flops 326.2 to 337.9),
       ``clk_half`` 323.7 to 342.2 ps, 0.2 ps from the ``clk_core`` mean
       at FF; partition ``clk_core`` 364.7 to 379.8 ps, ``clk_phy`` 374.1
       to 387.5 ps from the top's pin
   * - Utilization, SLVT, spares, ring columns, cells by class
     - as in repairs-route-1
   * - Boundary checker
     - all twelve top runs, 0 mismatches, 26,830 spray choices judged by
       ``tx_level``

Hand-off
--------

``make handoff`` gathered both levels' views at both grades, the SDC per
level, mode and grade, the partition's budgets, the crossing listing and
both spare maps, exit status 0. The first ``make handoff-readback`` on it
failed in each shift scene: ``scan_out[5]`` was unconstrained and not
listed, since chain 5 of the new placement ends on a register behind a
clock gate held open by ``scan_en``, which the read-back's timer leaves
without a clock and counted apart only for register endpoints. The
read-back now counts an output port whose every startpoint is such a
register with them (commit 91103ca), and passed in all twelve scenes
and on the views:

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - Setup worst, SS (ps)
     - Hold worst, FF (ps)
     - Unconstrained, of them behind gates held open
   * - 1062, func
     - +102.1
     - +6.3
     - 0
   * - 1062, shift
     - +281.7
     - +8.6
     - 7,021, 7,016 (5 forwarded clock ports listed)
   * - 1125, func
     - +51.7
     - +6.3
     - 0
   * - 1125, shift
     - +229.7
     - +8.6
     - 7,021, 7,016

``make handoff-bad`` exited with status 0, every bad case failing on its
own fault, the forwarded clock port without its clock among them.
