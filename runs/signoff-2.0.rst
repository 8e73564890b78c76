signoff-2.0: both levels signed off at both grades
==================================================

The whole sign-off of each level under its four configurations, on the
final layouts of release 2.0: the partition of grade-route-4 (final.def
sha256 f1450f3e31a4) and the top of grade-route-6 (final.def sha256
bbb1923b9d5a), with ``--record``, one run at a time, in the working
checkout at commit bb1085a or later commits that change no input of the
build. The partition's runs used 4 cores, the top's 8. The
1.0625 GHz configurations judge the same layouts against the
specification's limits, the ``_1125`` configurations against the grade's
locked limits (periods, setup uncertainties and the ``pclk`` and reset
bound of 889 ps). No check is open, and the record check is not
applicable in a recording run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlb_port, 941 ps (port-signoff-13)
     - rlb_port_1125 (port-signoff-12)
     - rlb_top, 941 ps (top-signoff-6)
     - rlb_top_1125 (top-signoff-7; top-signoff-5 before it)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, worst (ps)
     - +10.7 (shift, the ``clk_phy_out`` bound)
     - +10.7
     - +89.8 (func SS); TT +210.0, FF +270.2; shift SS +250.0
     - +39.4 (func SS); TT +159.6, FF +219.8; shift SS +198.0
   * - Hold, worst (ps)
     - +6.9 FF
     - +6.9 FF
     - +3.9 FF, both modes; TT +8.3, SS +14.1
     - +3.9 FF, both modes; TT +8.3, SS +14.1
   * - Power at the workload (mW)
     - 5.52
     - 5.85
     - 82.08, of which banks and partitions 54.15
     - 84.96, of which banks and partitions 55.44 (top-signoff-5:
       83.66, the partitions counted at 941 ps)
   * - Leakage at TT (uW)
     - 6.2
     - 6.2
     - 96.9
     - 96.9
   * - Static drop
     - 0.65%
     - 0.69%
     - 1.00% (7.0 mV)
     - 1.06% (7.4 mV)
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
     - 0, passed
     - 0, passed
     - 0 (40,143 stock markers), passed
     - 0 (40,143 stock markers), passed
   * - Bench: throughput, receive and ring latency
     - partition bench
     - partition bench
     - 1,000 and 1,000 flits per 1,000 clk_half cycles, 24 and 2 cycles
     - 1,000 and 1,000 flits per 1,000 clk_half cycles, 24 and 2 cycles
   * - Die area (um2), goal
     - 3,212.3, passed
     - 3,212.3, passed
     - 40,370.0, passed
     - 40,370.0, passed

Release 1.1 gave, at 941 ps: partition setup +12.2 ps, hold +8.4 ps, 5.59
mW, drop 0.53% (port-signoff-8); top setup +33.8 ps, hold +0.4 ps, 82.6 mW,
drop 0.98% (top-eco-signoff-2). The partition's leakage at TT was 5.7 uW
and the top's 92.9 uW at the same workload, so the threshold and sizing
changes of release 2.0 add 0.5 and 4.0 uW at TT; sign-off reads power at
TT, and leakage at SS is some seven times higher. The partition reads its
power over 4,096 ``clk_core`` cycles of line rate in both directions of its
own bench (1,541 to 5,183 ns at 889 ps), and the top counts each bank at
2 mW and each partition at its own figure.

The surviving mutants are release 1.1's: at the top 21 and 94, in the
partition 8 and 25 (README, Open items).

Excerpt of top-signoff-5::

  PASS  slack        36 of 36 items passed, 345 s
  PASS  drc          3 of 3 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1168 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rlb_top_1125: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

The partitions at the grade's own power (top-signoff-7)
-------------------------------------------------------

The levels check takes each partition's verdict, and the power it counts
each copy with, from the partition's sign-off report. With no report named,
it read the latest one under ``build/signoff``, so top-signoff-5 counted the
partitions at the 5.52 mW of their 941 ps run (port-signoff-13), and a
make signoff that ran both grades in turn counted the top at 941 ps with
the 5.85 mW of the 889 ps run: the first release run at cf24df7 gave
rlb_top SIGNOFF PASS with 83.37 mW (runs/release-2.0.rst). Since commit
8f4bce3 each top configuration names the partition's run of its own grade
(``port_run`` in ``signoff/rlb_top.toml`` and ``signoff/rlb_top_1125.toml``).
The top at 941 ps, recorded after port-signoff-13, already counted 5.52 mW
and keeps its figures (top-signoff-6).

top-signoff-7 recorded the top at 889 ps again on the same layouts, after a
build from an empty folder in the working checkout at 8f4bce3 (both final
DEFs byte for byte as above) and a run of ``rlb_port_1125`` without
recording (SIGNOFF PASS, 28 checks, record 17 of 17, 5.847 mW, 317 s)::

  signoff run signoff/rlb_top_1125.toml -j 8 --record

It gave SIGNOFF PASS, 29 checks, in 2,420 s. Every recorded figure is as in
top-signoff-5 but power, now 84.96 mW, of which the banks and the four
partitions 55.44 mW. The drop stays 1.06% (7.39 mV on VDD)::

  PASS  power        4 of 4 items passed, 711 s
        note: each rlb_port counts with the 5.847 mW of its own run
  PASS  ir           2 of 2 items passed, 873 s
  PASS  levels       1 of 1 items passed, 0 s
        (build/signoff/rlb_port_1125/report.json says PASS)
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rlb_top_1125: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Port-signoff-10 and 11 judged the partition of grade-route-1 to 3, which
came out 0.216 um narrower than the outline of RTL freeze, and passed
(setup +14.0 ps, hold +8.0 ps); port-signoff-12 and 13 replaced their
figures in the record.
