release-2.0: the release run of release 2.0
===========================================

Release 2.0 is commit 4358e80. In a fresh clone of it, with ``build/`` a
link to an empty folder and an empty environment and HOME, on this machine
(15 cores, 47 GB, no other run beside it)::

  make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

built both levels from the checkout to GDS and views, ran the whole
sign-off of the four configurations with the release bars, each at 8
cores, one at a time, and then the own checks at both grades. It ended
with exit status 0 after 7,094 s (1 h 58 min 14 s), peak resident memory 9,479,496 KB as ``/usr/bin/time -v`` gives it (about 9.0 GiB).

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Wall time
   * - Build from empty to GDS and views of both levels
     - both final DEFs byte for byte as the recorded layouts (sha256
       f1450f3e31a4 and bbb1923b9d5a)
     - 598 s
   * - ``rlb_port`` (port-signoff-14)
     - SIGNOFF PASS, 28 checks, record 17 of 17; setup +10.7 ps, hold
       +6.9 ps, 5.52 mW, drop 0.65%
     - 378 s
   * - ``rlb_port_1125`` (port-signoff-15)
     - SIGNOFF PASS, 28 checks, record 17 of 17; setup +10.7 ps, hold
       +6.9 ps, 5.85 mW, drop 0.69%
     - 349 s
   * - ``rlb_top`` (top-signoff-8)
     - SIGNOFF PASS, 30 checks, record 28 of 28, goals 7 of 7, levels
       (rlb_port's run); setup +89.8 ps, hold +3.9 ps, 82.08 mW with each
       partition at 5.524 mW, drop 1.00%
     - 2,518 s
   * - ``rlb_top_1125`` (top-signoff-9)
     - SIGNOFF PASS, 30 checks, record 28 of 28, goals 7 of 7, levels
       (rlb_port_1125's run); setup +39.4 ps, hold +3.9 ps, 84.96 mW with
       each partition at 5.847 mW, drop 1.06%
     - 2,506 s
   * - Own checks at both grades
     - every check passed (own-checks-25): scan shift through the top's 24
       chains (26,660 flops) and the partition's 4 (3,421), 0 faults;
       known outputs 8 cycles after reset at the top; flat timing at 889 ps
       setup +23.3 ps SS and hold +3.8 ps FF, at 941 ps setup +73.7 ps SS
       and hold +3.8 ps FF, both modes, every endpoint listed; crossing
       pairs and clock figures within their targets; SLVT share 0.7%, 5.3%
       and 3.6% routed; placed utilization 57.7% and 50.8%; cells by class
       and stage as in own-checks-24
     - 745 s

The check counts are one more than in the recording runs, since the record
check is applicable with the release bars. Mutants and coverage are as
recorded: at the top 29 of 30 and 19 of 20, 98.7% of lines and 98.3% of
branches; in the partition 28 of 30 and 20 of 20 by its own bench.

The layouts are those of the picture runs/images/grade-route-6.png, whose
final DEFs this build gave again byte for byte.

Excerpt of top-signoff-9::

  PASS  power        4 of 4 items passed
        note: each rlb_port counts with the 5.847 mW of its own run
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS rlb_top_1125: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

Earlier release runs
--------------------

A first run of the same make at commit cf24df7, in a fresh clone built
from an empty folder (584 s, both final DEFs byte for byte), gave
``rlb_port`` and ``rlb_port_1125`` SIGNOFF PASS (28 checks, record 17 of
17, 363 and 356 s) and ``rlb_top`` SIGNOFF PASS (30 checks, record 28 of
28, 2,431 s), but the top's power read 83.37 mW against the 82.08 mW
recorded, within the record's tolerance. Its levels check had taken the
partition's report from the latest run under ``build/signoff``, which was
``rlb_port_1125``'s, so the top at 941 ps counted each partition at
5.847 mW. The run was stopped during ``rlb_top_1125``. Commit 8f4bce3
names each top configuration's partition run, and top-signoff-7 recorded
the top at 889 ps again (runs/signoff-2.0.rst).

Before that, the release bars ran one configuration at a time in a fresh
clone, as follows.

Release 2.0's layouts (the partition of grade-route-4, the top of
grade-route-6) were built in a fresh clone at commit bb1085a, with
``build/`` a link to an empty folder and an empty environment and HOME::

  make route-port gds-port views-port route-top gds-top views-top \
    build/views/fakeregfile_128x64_power.lib

That build took 568 s beside other runs and gave both final DEFs byte for
byte as the working checkout's (sha256 f1450f3e31a4 and bbb1923b9d5a). Once
the four recording runs had been committed (runs/signoff-2.0.rst), the
clone was brought to commit 72a86e3 by a fast-forward pull, which changes
no input of the build, and each configuration's whole sign-off ran there
with the release bars, one at a time, in the same empty environment::

  signoff run signoff/CONFIGURATION.toml -j 8 --release

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Wall time
   * - rlb_port
     - SIGNOFF PASS, 28 checks, record 17 of 17
     - 316 s
   * - rlb_port_1125
     - SIGNOFF PASS, 28 checks, record 17 of 17
     - 325 s
   * - rlb_top_1125
     - SIGNOFF PASS, 30 checks, record 28 of 28
     - 2029 s
   * - rlb_top
     - not run, for lack of time
     - n/a

These runs were not the release run that the plan asks for, the whole
make from an empty build folder at the release commit; the build ran at
bb1085a and the own checks in the working checkout (own-checks-24). The
``rlb_top_1125`` run among them compared with the record of top-signoff-5,
whose power counted the partitions at their 941 ps figure. The make signoff
run at 4358e80 above is the release run.
