release-2.2: the release run of releases 2.1 and 2.2
====================================================

One run of ``make signoff`` covers both releases: it builds release 2.1's
two levels from the checkout, makes release 2.2's metal-only revision of
the top on them, runs the whole sign-off of all eight configurations with
the release bars and then the own checks of both releases. It ran at commit
de57a36, in a fresh clone with ``build/`` a link to an empty folder, an
empty environment and HOME and the locked copy beside the clone, on this
machine (15 cores, 47 GB), with no other run beside it but a hand-off
gather and ``make own-checks-bad`` in the working checkout during the
first hour::

  make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4

Each level's two grades ran side by side at 4 cores each, and the revision
was built beside the tops' runs. It ended with exit status 0 after 7,740 s
(2 h 8 min 59 s as ``/usr/bin/time -v`` gives it), peak resident memory
11,333,620 KB (about 10.8 GiB).

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Wall time
   * - Build from empty to GDS and views of both levels
     - both final DEFs byte for byte as the recorded layouts (sha256
       cf1029ee7870 and e8c9a6b889e5)
     - 623 s
   * - ``rlb_port``, ``rlb_port_1125`` (port-signoff-18, 19)
     - SIGNOFF PASS, 28 checks each, lock 3 of 3, record 17 of 17
     - 580 s and 568 s, side by side
   * - Metal-only revision, beside the tops' runs
     - the revised top's final DEF byte for byte as metal-1's (sha256
       b704413db8ae); wiring check PASS on 45 nets
     - ended before the tops' runs
   * - ``rlb_top``, ``rlb_top_1125`` (top-signoff-12, 13)
     - SIGNOFF PASS, 30 checks each, lock 3 of 3, record 28 of 28, goals 7
       of 7, levels naming the partition's run of each grade
     - 2,665 s and 2,631 s, side by side
   * - ``rlb_port_metal``, ``rlb_port_metal_1125`` (port-metal-signoff-3, 4)
     - SIGNOFF PASS, 28 checks each, lock 2 of 2, record 17 of 17
     - 590 s and 591 s, side by side
   * - ``rlb_top_metal``, ``rlb_top_metal_1125`` (top-metal-signoff-3, 4)
     - SIGNOFF PASS, 31 checks each, lock 2 of 2, frozen 10 of 10, goals 12
       of 12, record 28 of 28, levels naming the partition's runs on the
       patched sources
     - 2,656 s and 2,614 s, side by side
   * - Own checks of release 2.1 and of the revised top, side by side
     - every check passed at both grades (own-checks-28 and 29): scan shift
       0 faults on the 24 top and 4 partition chains, known outputs, flat
       timing at 889 ps setup +0.5 ps SS and hold +6.3 ps FF in both
       releases, crossing pairs, clock figures, endpoints, spares with the
       13 taken on the revised top
     - about 627 s

The check counts are one more than in the recording runs, since the record
check is applicable with the release bars. The lock of the ``_metal``
configurations has two items where the others have three.

Two earlier starts of this run were stopped by hand and are not release
runs: the first, at db93edc, since the revised top's own checks would
have stopped on two of its dead gates' output nets, which commit de57a36
accepts; the second, at de57a36, since the clone stood without the locked
copy beside it, so that the lock check of its partition runs was not
applicable.
