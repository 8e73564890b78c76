handoff: hand-off views, crossing listing and read-back
=======================================================

We gathered the hand-off of both levels from the closure round's final
layouts and read it back in timing sessions of its own. The layouts are the
top of top-route-18 (after its ECO stage, final.def sha256 b6efa46e56a6) and
the partition of port-route-13 (final.def c3c6a35694ef), both built from an
empty build folder by ``make signoff`` at commit b677e4a. The read-back and
its bad cases ran again with the script of commit 77b16cb, which lists a
forwarded clock port in shift only while the SDC defines its clock on it,
with the same figures. All three targets exited 0::

  make handoff handoff-readback handoff-bad

``make handoff`` made the top's abstract and its three timing views from the
final layout. The partition's views, both GDS and the flat timing sessions
were already up to date from ``make signoff``. The gathering step then checked
that each view, GDS and SDC was made from the layout and constraints handed
over, and that the crossing listing is newer than both levels' netlists and
SPEF. It found no fault, so the generated README has no fault section. That
README lists the sha256 of every file. The excerpts below come from
``build/handoff/rlb_port/rlb_port_budgets.tsv``,
``crossing_pairs_summary.txt``, ``crossing_pairs.tsv`` and ``readback.txt``.


What the hand-off holds
-----------------------

- Per level: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and
  the SDC of ``func`` and ``shift``. The top's GDS has the partitions merged.
  The bank's cell is empty in it, since the kit ships the bank as an abstract
  only, and the README says so.
- One SPEF per level. Each flow extracts once with the kit's one set of RC
  rules, so that SPEF serves every corner. The partition's timing views are
  made from an extraction of their own per corner with the same rules. At
  FF it is the final SPEF byte for byte. At SS and TT it differs in 59 and
  51 of 367,328 lines, resistances and ground capacitances of a few nets.
- The partition's port budgets as its SDC files and as a table generated
  from them. These SDC files are those in ``constraints/``, the ones the
  layout was built from.
- Every crossing register pair of the flat timing in func at SS and FF, with
  both arrivals, their difference and the target (38,312 pairs per corner).


Partition port budgets
----------------------

From ``rlb_port_budgets.tsv``. Times in ps. A reference of "register mean"
counts from the partition's register nearest its mean clock arrival, "clock
pin" from the clock at the partition's port.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Reference
     - Input min, max
     - Output min, max
   * - func
     - ``phy_rx_``, ``phy_tx_``
     - clk_phy
     - clock pin
     - 0, 1,530
     - 0, 1,630
   * - func
     - ``rx_``, ``tx_``, ``cfg_``, ``stat_``, resets, test and scan
     - clk_core
     - register mean
     - -15, 620
     - -20, 620
   * - func
     - ``clk_phy_out``
     - clk_core
     - clock pin
     -
     - 0, 777
   * - shift
     - every port but ``clk_phy_out``
     - clk_phy, clk_core
     - register mean
     - 0, 5,000
     - 0, 5,000
   * - shift
     - ``clk_phy_out``
     - clk_core
     - clock pin
     -
     - 0, 4,615

The source latency of clk_phy, the loop budget, is 160, 115 and 90 ps at SS,
TT and FF in func and 110, 80 and 60 ps in shift.


Crossing register pairs
-----------------------

The worst pair of each kind in mode func, from the summary, with its
arrivals from ``crossing_pairs.tsv`` in ps from the top's clk_core pin.
The difference is capture arrival less launch arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - Kind
     - Pairs
     - Launch
     - Capture
     - Difference
     - Target
   * - SS
     - clk_core and clk_half
     - 35,528
     - ``u_config_core.cfg_gap_timeout[14]`` 319.5
     - ``u_retransmit.queued[28]`` 344.4
     - +24.9
     - 80
   * - SS
     - clk_core and clk_phy
     - 2,088
     - ``u_port0/u_rx_gearbox.pin_data[71]`` 377.3
     - ``u_port0/u_rx_gearbox.word[71]`` 371.6
     - -5.7
     - 80
   * - SS
     - top and partition
     - 696
     - ``g_lane[3].u_tx_stage.tx_seq[2]`` 316.0
     - ``u_port3/u_tx_queue.pin_seq[2]`` 376.0
     - +60.0
     - 100
   * - FF
     - clk_core and clk_half
     - 35,528
     - ``g_lane[2].u_rx_assemble.g_buffer[1].g_slice[4].slice_q[51]`` 211.9
     - bank ``g_group[1].g_beat[4].u_bank`` 190.7
     - -21.2
     - 80
   * - FF
     - clk_core and clk_phy
     - 2,088
     - ``u_port2/u_tx_gearbox.g_slot[1].stored[47]`` 223.6
     - ``u_port2/u_tx_gearbox.phy_tx_data[111]`` 213.1
     - -10.5
     - 80
   * - FF
     - top and partition
     - 696
     - ``g_lane[3].u_tx_stage.tx_seq[2]`` 194.9
     - ``u_port3/u_tx_queue.pin_seq[2]`` 228.5
     - +33.6
     - 100

Every pair is within its target at both corners (``pairs: PASS``).


Read-back
---------

Each session is openroad with one thread, one mode at one corner: the
partition's abstract and that corner's timing view, the top's netlist, SPEF
and SDC, the corner's cell libraries and the banks' one view. The six
sessions ran two side by side, then the session of the top's views, in
about four and a half minutes by the files' times. Every session linked
``rlb_top`` with 416,706 cells, among them its four partitions from
``rlb_port_slow``, ``_typical`` or ``_fast`` (694 pins, as in the abstract),
its 16 banks and 346,242 physical cells without timing. None found a cell
without a timing view or a driver without parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Unconstrained endpoints
     - Behind gates held open
     - Not listed
     - Result
   * - func
     - SS
     - +86.4
     - +29.9
     - 0
     - 0
     - 0
     - PASS
   * - func
     - TT
     - +204.1
     - +14.0
     - 0
     - 0
     - 0
     - PASS
   * - func
     - FF
     - +268.4
     - +1.6
     - 0
     - 0
     - 0
     - PASS
   * - shift
     - SS
     - +256.1
     - +29.9
     - 7,021
     - 7,016
     - 0
     - PASS
   * - shift
     - TT
     - +488.2
     - +18.4
     - 7,021
     - 7,016
     - 0
     - PASS
   * - shift
     - FF
     - +615.4
     - +7.9
     - 7,021
     - 7,016
     - 0
     - PASS

The top's abstract and its three timing views linked as one cell of an
empty design with 4,023 pins in each view, as in the abstract, 8,016 timing
arc sets, and the arcs from clk_core to ``fab_clk`` and ``phy0_clk`` to
``phy3_clk`` that the session requires. It passed.

In shift every corner leaves 7,021 endpoints unconstrained. With
``scan_en`` held at 1 the SE pin of every clock gate is 1. The kit's gate
gives its output the rising edge by an arc without a condition, beside a
fall-only arc whose condition SE makes true, and OpenSTA 3.1.0 (in openroad
and in sta) then disables the first. The gate's output carries ``(clk_core
v)`` alone, and the registers behind it have no clock in these sessions.
The top's whole sign-off times them. The flat timing of own-checks reads the
same SDC in the same timer, so it is likely to leave these paths out too. We
did not check it.

The read-back counts such an endpoint apart, as behind a clock gate held
open by ``scan_en`` (not timed by this session, sign-off times them), only
in shift and only in one of two forms:

- a register's data or scan pin whose clock pin goes back through buffers
  and inverters to a gate whose SE is 1 and whose clock input carries a
  clock: 6,827 endpoints behind 80 of the top's 84 gates (the other four
  are the banks' read and write clock gates)
- a data or scan pin of a register with its own clock, whose every
  startpoint is a register of the first kind, so that its data has no
  launch: 189

The other five are the forwarded clock ports ``fab_clk`` and ``phy0_clk`` to
``phy3_clk``, which the read-back lists in shift with their reason. In shift
each carries clk_core itself through its clock select, and the shift SDC
defines a generated clock on each port with no arrival bound. A bound as
data of clk_core, as func has, was tried and failed setup by 4,732.8 ps on
the falling edge, so it was taken back (runs/closure.rst, "A trial that did
not stand"). No endpoint is left unlisted, and the read-back passes in both
modes at every corner.

We found no honest way to time the gated registers in the read-back.
Case analysis 0 on the gates' SE times them, but in another mode.
``set_disable_timing`` only takes arcs away, and the timer's variable for
arcs without a condition only disables them further. OpenSTA's present
source keeps such an arc when the conditional arc lacks its edge, which a
later openroad would bring.

The read-back runs one scene a session. On the hand-off of top-route-17,
sessions that held the three corners of a mode as scenes of one mode timed
``fab_clk`` from another arrival (194.8 ps against 322.9 ps in a session of
its own, shift at SS) and showed hold misses that no other run shows.


Bad cases
---------

``make handoff-bad`` exited 0, so each case failed as it must. Each one must
exit with an error, and the read-back cases must also give the message that
the target looks for:

- the budget table on ``tests/cases/rlb_port.budget_unparsed.sdc``, whose
  input delay comes from a procedure: ``line 9: '[top_budget rx_ready]' is
  not a number``
- the read-back in func at FF with a partition timing view that is not
  there, which must report ``missing PORT_LIB``
  (``tests/cases/missing_rlb_port_fast.lib``)
- the read-back of the top's views with ``tests/cases/rlb_top_two_pins.lib``
  at FF, which must report abstract pins not in the view: 4,021 of them, and
  no arc from clk_core to any of the five forwarded clock ports
- the read-back in shift at FF with
  ``tests/cases/rlb_top.shift_no_phy3_clock.sdc``, the shift SDC without
  clk_phy3 and phy3_clk, which must leave ``u_port3/phy_rx_data`` and the
  port ``phy3_clk`` not listed. It left 521 endpoints neither listed nor
  behind a gate held open, all of them on the fourth lane:
  ``u_port3/phy_rx_data``, ``phy_rx_valid`` and ``phy_rx_sof``,
  ``phy3_tx_data``, ``phy3_tx_valid`` and ``phy3_tx_sof``, ``scan_out[20]``
  to ``scan_out[23]``, the ends of ``u_port3``'s four chains, and
  ``phy3_clk``, which the read-back lists only while the SDC defines its
  clock on it. The 7,016 behind the gates were counted as on the hand-off's
  SDC, and the other four forwarded clock ports were listed.


Release 1.1
-----------

``make handoff`` now gathers the partition of port-route-13 with the top
of top-eco-1, the receive mask ECO, and the crossing listing from the ECO
top's flat timing (own-checks-20). ``make handoff``, ``make
handoff-readback`` and ``make handoff-bad`` exited 0 on that layout::

  mode   corner   setup worst (ps)  hold worst (ps)  unconstrained  behind gates held open  not listed
  func   slow     13.4              30.0             0              0                       0
  shift  slow     181.8             30.0             7021           7016                    0
  func   typical  202.5             14.0             0              0                       0
  shift  typical  440.6             18.5             7021           7016                    0
  func   fast     268.6             1.6              0              0                       0
  shift  fast     582.4             7.9              7021           7016                    0
  READBACK PASS

The read-back still takes the shift SDC as handed over, so the 7,016
registers behind the gates stay untimed in it, as the integration notes
say. Setup at SS in func fell from +86.4 ps in release 1.0's read-back to
+13.4 ps, on the core
reset's repeater chain, as in the flat timing of the ECO top.


Release 2.0
-----------

From release 2.0 the hand-off holds both grades. ``make handoff`` at
commit bb1085a gathered the final layouts of grade-route-6 (the partition
of grade-route-4) with their views, the SDC of each level per mode and
grade as self-contained files (``LEVEL.MODE.1062.sdc`` and
``LEVEL.MODE.1125.sdc``, the grade file's values written in), the
partition's budget table per grade (``rlb_port_budgets_1062.tsv`` and
``_1125.tsv``, which differ only in the ``clk_phy_out`` bound, 777 and 727
ps) and the crossing listing at both grades. ``make handoff``,
``make handoff-readback`` and ``make handoff-bad`` each exited 0; every bad
case failed on its own message, among them a top SDC that still needs
``RLB_GRADE`` and an unknown grade.

The read-back, one session per grade, mode and corner with the partitions
linked from their abstract and timing views (build/handoff/readback.txt)::

  grade  mode   corner   period  setup   hold   unconstrained  behind gates
  1062   func   slow       941    91.8   13.8       0             0
  1062   func   fast       941   270.3    3.8       0             0
  1062   shift  fast     10000   612.7    3.8    7021          7016
  1125   func   slow       889    41.4   13.8       0             0
  1125   func   typical    889   157.2    8.2       0             0
  1125   func   fast       889   219.9    3.8       0             0
  1125   shift  slow     10000   192.0   13.8    7021          7016
  1125   shift  fast     10000   560.7    3.8    7021          7016
  grade 1062, 6 scenes: PASS
  grade 1125, 6 scenes: PASS
  views, both grades: PASS

The crossing listing holds 35,528 ``clk_core`` and ``clk_half`` pairs,
2,088 ``clk_core`` and ``clk_phy`` pairs and 696 pairs across the
hierarchy, the same at both grades; the largest differences are 15.2, 21.3
and 34.1 ps at SS against 80, 80 and 100.
