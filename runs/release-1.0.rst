release-1.0: both levels from an empty build folder, and the release runs
==========================================================================

Version 1.0 is commit a03f3e3: the RTL (frozen at 74f562f), constraints,
flow and sign-off configuration as released, with the layouts of the
closure round, the partition of port-route-13 and the top of top-route-18.
Later commits add records and documents only.

make signoff from an empty build folder
---------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a checkout whose ``build/``
was an empty folder, at commit b677e4a, on 15 cores with every run pinned to
4 threads.

- The first start built synthesis (06:12), the partition to GDS and its
  views (06:13), the top's placement (06:14) and the top's tree, routes and
  ECO stage, which stopped at 06:34 on a shift bound for the forwarded
  clock ports that had been committed meanwhile (runs/closure.rst, "A trial
  that did not stand"). The bound was taken back.
- The second start, at 06:36, reran the top from its tree stage, since its
  inputs' content had changed, then made both levels' GDS and views, ran
  the partition's whole sign-off, the top's whole sign-off and the own
  checks. It took 1 h 23 min 10 s of wall time (peak resident memory
  8.4 GB), and make ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Run
   * - Partition's whole sign-off (14 minutes)
     - SIGNOFF PASS, 27 checks
     - port-signoff-5
   * - Top's whole sign-off (59 minutes)
     - SIGNOFF PASS, 29 checks
     - top-signoff-3
   * - Own checks (about 8 minutes)
     - every check passed
     - own-checks-18

From an empty folder, without the stop, the same steps would take about
100 minutes, an estimate from the stage times above: about 3 for synthesis, the partition and the top's placement,
about 15 for the top's tree, routes and ECO stage, then the two sign-offs
and the own checks.

The partition's bench
---------------------

Its sign-off's notes showed that at a release the partition's mutant bar
counts the design's own bench alone, which was the top's, and that it
caught 23 of 30 there (26 needed). The partition's own bench became its
sign-off's bench (commit 7593d4b, design review row L5), and its whole
sign-off was recorded again on the same layout (port-signoff-6, SIGNOFF
PASS, 4.77 mW in the bench's window of line rate both ways).

Release runs
------------

At commit a03f3e3, ``signoff run signoff/rlb_port.toml -j 4 --release`` and
then ``signoff run signoff/rlb_top.toml -j 4 --release``, which compare
their figures with ``runs/signoff.csv``.

port-signoff-7, the partition (11 minutes)::

  PASS  coverage     3 of 3 items passed, 311 s
  PASS  bench        7 of 7 items passed, 394 s
  PASS  power        4 of 4 items passed, 464 s
          note: activity is counted from 1244 to 1631 ns of the run's 17414.7
  PASS  gatesim      6 of 6 items passed, 464 s
  PASS  ir           2 of 2 items passed, 508 s
  PASS  drc          3 of 3 items passed, 661 s
  PASS  mutants      2 of 2 items passed, 682 s
          note: survivor 8 (all): rtl/rlb_clock_gate.sv:9: u_rx_skid.g_slot[0].u_slot_gate.CLK inverted at pin CLK of u_rx_skid.g_slot[6].u_slot_gate.u_icg
          note: survivor 25 (all): rtl/rx_gearbox.sv:65: u_rx_gearbox.word_cut inverted
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rlb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

top-signoff-4, the top (62 minutes), with the partitions' report of
port-signoff-7::

  PASS  lvs          7 of 7 items passed, 308 s
  PASS  slack        36 of 36 items passed, 833 s
  PASS  power        4 of 4 items passed, 985 s
          note: each rlb_port counts with the 4.765 mW of its own run
  PASS  bench        16 of 16 items passed, 1270 s
  PASS  coverage     3 of 3 items passed, 1424 s
  PASS  ir           2 of 2 items passed, 1604 s
  PASS  gatesim      24 of 24 items passed, 2345 s
  PASS  drc          3 of 3 items passed, 3033 s
          note: 40889 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 3286 s
  PASS  sdc          23 of 23 items passed, 3727 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS rlb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-7
     - top-signoff-4
   * - Setup slack, worst mode and corner
     - +12.2 ps (shift SS)
     - +87.0 ps (func SS)
   * - Hold slack, worst mode and corner
     - +8.4 ps (FF)
     - +0.4 ps (FF, both modes)
   * - Power at the workload
     - 4.77 mW (own bench, both ways)
     - 79.3 mW (banks 32 mW, partitions 4 x 4.77 mW)
   * - Static drop, worst rail
     - 0.46%
     - 0.98%
   * - Lines and branches covered
     - 100%, 100%
     - 98.7%, 98.3%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - DRC beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - Die
     - 3,212.3 um2 (goal 3,090 to 3,280)
     - 40,370.0 um2 (goal 38,500 to 41,000)

Against the README
------------------

Every figure of the README's targets table that names a sign-off run was
read again here. The release runs give the same slack, drop, coverage,
mutants, DRC and die figures as the runs that the table names
(port-signoff-5 and -6, top-signoff-3). Power differs: the top reads
79.3 mW in the release run against 80.2 mW in top-signoff-3, since it now
counts each partition at 4.77 mW, its own bench's figure, in place of
4.99 mW at the top's workload; the record check passed within its bounds.
The README gives both.

Other steps tried as a new user would
-------------------------------------

- ``make test`` (the landing script, as CI runs it) in a fresh clone with
  an empty environment, an empty HOME and an empty build folder, beside a
  whole sign-off run: 9 passed, 0 failed, 930 s. Two faults found this way
  are fixed (design review row L6).
- ``make handoff handoff-readback handoff-bad`` after ``make signoff``: all
  passed (runs/handoff.rst).
