signoff-2.1: release 2.1's layouts signed off at both grades
============================================================

The whole sign-off of each level under its two configurations, on the
final layouts of spares-route-1: the partition (final.def sha256
cf1029ee7870) and the top (final.def sha256 e8c9a6b889e5), with
``--record``, in the working checkout at commit 8f68726 or later commits
that change no input of the build, each run at 4 cores, the two grades of
a level side by side. No check is open, and the record check is not
applicable in a recording run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlb_port, 941 ps (port-signoff-16)
     - rlb_port_1125 (port-signoff-17)
     - rlb_top, 941 ps (top-signoff-10)
     - rlb_top_1125 (top-signoff-11)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, worst (ps)
     - +11.1 (shift SS); func SS +12.5
     - +11.1 (shift SS); func SS +12.1
     - +73.8 (func SS); TT +201.3, FF +268.4; shift SS +254.6
     - +23.4 (func SS); TT +150.9, FF +218.0; shift SS +202.6
   * - Hold, worst (ps)
     - +8.8 FF func, +9.4 FF shift
     - +8.8, +9.4
     - +6.7 FF, both modes; TT +14.5, SS +22.5
     - +6.7 FF, both modes; TT +14.5, SS +22.5
   * - Power at the workload (mW)
     - 5.534
     - 5.858
     - 81.81, of which banks and partitions 54.19
     - 84.67, of which banks and partitions 55.48
   * - Leakage at TT (uW)
     - 6.15
     - 6.15
     - 119.5, of which SLVT cells 101.8 and spares 0.5
     - 119.5
   * - Static drop
     - 0.57%
     - 0.61%
     - 0.92% (6.4 mV)
     - 0.97% (6.8 mV)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 98.7%, 98.3%
     - 98.7%, 98.3%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC beyond a stock block, LVS
     - 0 (12,795 stock markers), passed
     - 0, passed
     - 0 (40,240 stock markers), passed
     - 0, passed
   * - Cell area (um2), wire length (um)
     - 1,980.8, 48,094
     - 1,980.8, 48,094
     - 10,392.7, 680,356
     - 10,392.7, 680,356
   * - Wall time
     - about 9 min
     - about 9 min
     - about 44 min
     - about 44 min

Release 2.0 (signoff-2.0) gave: partition setup +10.7 ps, hold +6.9 ps,
5.52 and 5.85 mW, leakage 6.2 uW, drop 0.65% and 0.69%, 1,975.5 um2; top
setup +89.8 ps at 941 ps and +39.4 ps at 889 ps, hold +3.9 ps, 82.08 and
84.96 mW, leakage 96.9 uW, drop 1.00% and 1.06%, 10,329.4 um2. The top's
setup margin at SS is 16 ps less, and its hold margin 2.8 ps more; its
leakage rose by 22.6 uW with its SLVT cells (5.3% to 7.7% of the cells,
spares-route-1), while its power at the workload fell by 0.27 and 0.29 mW.
Sign-off reads power at TT; leakage at SS is some seven times higher.

The first pair of top runs on an earlier build of these layouts failed:
power, ir and levels, since the partition's runs had not yet been made on
that machine, and electrical, since a timing repair had taken
``fab_rx_ready``'s port buffer out. The layout now holds such buffers as
port buffers (spares-route-1), and the pair above judged it.

The partition's runs on this machine's rebuild gave every figure that the
first recording of them had written (commit 5357ab8), so the rows of
``runs/signoff.csv`` did not change.

Excerpt of top-signoff-11::

  PASS  slack        36 of 36 items passed, 803 s
  PASS  power        4 of 4 items passed, 1383 s
          note: each rlb_port counts with the 5.858 mW of its own run
  PASS  ir           2 of 2 items passed, 1550 s
  PASS  drc          3 of 3 items passed, 2443 s
  PASS  mutants      2 of 2 items passed, 2651 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rlb_top_1125: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Excerpt of port-signoff-17::

  PASS  slack        30 of 30 items passed, 201 s
  PASS  power        4 of 4 items passed, 447 s
  PASS  bench        7 of 7 items passed, 448 s
  PASS  ir           2 of 2 items passed, 479 s
  SIGNOFF PASS rlb_port_1125: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record
