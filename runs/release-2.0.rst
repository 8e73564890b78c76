release-2.0: the release bars on release 2.0's layouts
======================================================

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

This is not yet the release run that the plan asks for: ``make signoff
SIGNOFF_ARGS=--release`` from an empty build folder at the release commit,
which builds, runs the four sign-offs and the own checks in one make. Here
the build ran at bb1085a and the own checks ran in the working checkout
(own-checks-24, every check passed at both grades), for lack of time to run
the two together with the recording runs that the release bars compare
against.
