release-2.3: make signoff with the release bars from a fresh clone
==================================================================

Release 2.3 at commit 6884ac7, cloned fresh into an empty folder with the
locked copy beside it, ``build/`` a link to an empty folder, and an empty
environment and HOME::

  env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=$(mktemp -d) \
    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4

on this machine (15 cores, 47 GB). make ended with exit status 0 after
4,742 s (1 h 19 min), peak resident memory about 8.1 GiB.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Build of both levels from empty to GDS and views
     - about 560 s
     - final DEFs b4f4d76bd5de (``rlb_port``) and 8db9999c2141
       (``rlb_top``), byte for byte those of repairs-route-1
   * - ``rlb_port``, ``rlb_port_1125`` side by side (port-signoff-22, 23)
     - 679 s, 690 s
     - SIGNOFF PASS, 28 checks each, record 17 of 17
   * - ``rlb_top``, ``rlb_top_1125`` side by side (top-signoff-16, 17)
     - 2,878 s, 2,900 s
     - SIGNOFF PASS, 30 checks each, record 28 of 28, goals 7 of 7,
       levels naming the partition's run of the same grade
   * - Own checks at both grades (own-checks-31)
     - about 590 s
     - every check passed

Every figure equals that of signoff-2.3: partition setup +9.1 and +8.7 ps,
hold +7.6 ps, 5.639 and 5.969 mW; top setup +107.4 and +57.0 ps, hold
+6.3 ps, 82.56 and 85.46 mW, drop 1.06% and 1.12%, coverage 99.1% and
98.6%, mutants 29 of 30 and 19 of 20; flat setup +23.7 ps at 889 ps and
+74.1 ps at 941 ps.

Excerpt of top-signoff-17::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 769 s
  PASS  slack        36 of 36 items passed, 877 s
  PASS  power        4 of 4 items passed, 1159 s
  PASS  ir           2 of 2 items passed, 1270 s
  PASS  gatesim      24 of 24 items passed, 2131 s
  PASS  drc          3 of 3 items passed, 2683 s
  PASS  mutants      2 of 2 items passed, 2892 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS rlb_top_1125: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

Not part of make signoff, and run in the working checkout on the same
layouts: ``make handoff``, ``make handoff-readback`` and ``make
handoff-bad`` (signoff-2.3), and ``make own-checks-bad``, exit status 0.
The ``_metal`` configurations of release 2.2 are outside the build and
were not run. Later commits add records, documents and the read-back fix
of signoff-2.3, which is outside make signoff.
