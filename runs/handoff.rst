handoff: hand-off views, crossing listing and read-back
=======================================================

We gathered the hand-off of both levels from the present final layouts and
read it back in timing sessions of its own. The layouts are the top of
top-route-17 (final.def sha256 bee3991c4bd2, the copy kept after its ECO
stage and the one that own-checks-17 and top-signoff-2 judged) and the
partition of port-signoff-3 (final.def a850fee51932). The hand-off README
lists the sha256 of every file.

``make handoff`` would have rebuilt synthesis and every stage, since the
work tree had changed since these layouts. We therefore ran the gathering
step alone on copies of the layouts, their views and the partition's SDC of
that layout::

  make handoff-gather HANDOFF=... HANDOFF_PORT=... HANDOFF_TOP=... \
    HANDOFF_TOP_VIEWS=... HANDOFF_PORT_SDC=...
  make handoff-readback HANDOFF=...
  make handoff-bad HANDOFF=...

To refresh this record on new layouts, run ``make handoff handoff-readback
handoff-bad`` after both levels' flows. ``make handoff`` brings the GDS, the
views and the flat timing up to date first, then gathers into
``build/handoff/``. The excerpts below come from
``build/handoff/crossing_pairs_summary.txt``, ``crossing_pairs.tsv``,
``rlb_port/rlb_port_budgets.tsv`` and ``readback.txt``.


What the hand-off holds
-----------------------

- Per level: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and
  the SDC of ``func`` and ``shift``. The top's GDS has the partitions merged.
  The bank's cell is empty in it, since the kit ships the bank as an abstract
  only, and the README says so.
- One SPEF per level. Each flow extracts once with the kit's one set of RC
  rules, so that SPEF serves every corner. The partition's views were
  extracted again per corner with the same rules and differ from the final
  SPEF only in the last digits of a few coupling values.
- The partition's port budgets as its SDC files and as a table generated
  from them.
- Every crossing register pair of the flat timing at SS and FF, with both
  arrivals, their difference and the target (38,312 pairs per corner).

The gathering step found one fault and said so in the README: the top's
abstract and timing views on disk were made from the final database of
top-route-16 (sha256 d70311886f19), not that of top-route-17 (9d65acb80d79).
The views need ``make views-top`` on the new layout, which the full
``make handoff`` runs. We did not run it. The read-back of the top's views
below is therefore on the views of top-route-16.

The partition's SDC in the work tree has changed since port-signoff-3 (the
top-facing hold budgets and the PHY budgets' reference). The hand-off
carries the SDC that the layout was built from (func sha256 e112afc9ca63),
which the gathering step checks against the layout's own stamp.


Partition port budgets
----------------------

From the partition's SDC of port-signoff-3. Times in ps. A reference of
"register mean" counts from the partition's register nearest its mean
clock arrival, "clock pin" from the clock at the partition's port.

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
     - register mean
     - -100, 1,530
     - 0, 1,630
   * - func
     - ``rx_``, ``tx_``, ``cfg_``, ``stat_``, resets, test
     - clk_core
     - register mean
     - -45, 620
     - -70, 620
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
TT and FF in func and 110, 80 and 60 ps in shift. With the SDC now in the
work tree the func rows become -15 and -20 ps for the clk_core minimums, and
the PHY rows count from the clk_phy port with minimums of 0.


Crossing register pairs
-----------------------

The largest difference of each kind and direction, capture arrival less
launch arrival in ps from the top's clk_core pin, mode func.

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
     - clk_core to clk_half
     - 33,259
     - ``g_lane[0].u_rx_assemble.in_valid`` 306.5
     - ``u_bank_write.arrival_seq_high[2]`` 356.7
     - +50.2
     - 80
   * - SS
     - clk_half to clk_core
     - 2,269
     - ``g_lane[1].u_tx_stage.slice_seq[10]`` 352.2
     - ``g_lane[1].u_tx_stage.tx_seq[10]`` 301.5
     - -50.7
     - 80
   * - SS
     - clk_core to clk_phy
     - 1,032
     - ``u_port1/u_tx_gearbox.word_valid`` 299.5
     - ``u_port1/u_tx_gearbox.phy_tx_valid`` 367.7
     - +68.2
     - 80
   * - SS
     - clk_phy to clk_core
     - 1,056
     - ``u_port1/u_rx_gearbox.pin_valid`` 367.5
     - ``u_port1/u_rx_gearbox.word_cut`` 299.4
     - -68.1
     - 80
   * - SS
     - partition to top
     - 332
     - ``u_port2/stat_rx_frame_error`` 297.2
     - ``u_bank_write.loss_gathered`` 312.0
     - +14.8
     - 100
   * - SS
     - top to partition
     - 364
     - ``g_lane[2].u_tx_stage.tx_data[17]`` 312.1
     - ``u_port2/u_tx_queue.pin_data[17]`` 298.3
     - -13.8
     - 100
   * - FF
     - clk_core to clk_half
     - 33,259
     - ``g_lane[1].u_rx_assemble.g_buffer[1].g_slice[0].slice_q[16]`` 191.8
     - ``u_bank_write.arrival_seq_high[2]`` 223.8
     - +32.0
     - 80
   * - FF
     - clk_half to clk_core
     - 2,269
     - ``g_lane[1].u_tx_stage.slice_seq[10]`` 221.4
     - ``g_lane[1].u_tx_stage.tx_seq[10]`` 192.9
     - -28.5
     - 80
   * - FF
     - clk_core to clk_phy
     - 1,032
     - ``u_port1/u_tx_gearbox.g_slot[0].stored[62]`` 180.7
     - ``u_port1/u_tx_gearbox.phy_tx_data[62]`` 213.9
     - +33.2
     - 80
   * - FF
     - clk_phy to clk_core
     - 1,056
     - ``u_port1/u_rx_gearbox.pin_sof`` 215.1
     - ``u_port1/u_rx_gearbox.word_cut`` 182.2
     - -32.9
     - 80
   * - FF
     - partition to top
     - 332
     - ``u_port2/stat_rx_frame_error`` 181.3
     - ``u_bank_write.loss_gathered`` 202.8
     - +21.5
     - 100
   * - FF
     - top to partition
     - 364
     - ``u_top_clocks.port_div_pipe[3]`` 203.2
     - ``u_port1/u_port_clocks.divider_run`` 182.1
     - -21.1
     - 100

Every pair is within its target at both corners.


Read-back
---------

Each session is openroad with one thread, one mode at one corner: the
partition's abstract and that corner's timing view, the top's netlist, SPEF
and SDC, the corner's cell libraries and the banks' one view. The figures
below come from ``make handoff-readback`` on a copy of the hand-off folder
(the same files, by their sha256), after the read-back learnt to count the
endpoints behind the clock gates. Its six sessions and the one of the top's
views took 5.5 minutes, two side by side. Every session linked ``rlb_top`` with its four
partitions from ``rlb_port_slow``, ``_typical`` or ``_fast`` (694 pins, as in
the abstract), its 16 banks and 205,043 physical cells without timing, and
found no cell without a timing view and no driver without parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Unconstrained endpoints
     - Behind gates held open
     - Not listed
   * - func
     - SS
     - +57.0
     - +15.1
     - 0
     - 0
     - 0
   * - func
     - TT
     - +177.8
     - +7.2
     - 0
     - 0
     - 0
   * - func
     - FF
     - +242.4
     - +2.6
     - 0
     - 0
     - 0
   * - shift
     - SS
     - +217.5
     - +27.1
     - 7,021
     - 7,016
     - 5
   * - shift
     - TT
     - +459.3
     - +15.1
     - 7,021
     - 7,016
     - 5
   * - shift
     - FF
     - +592.7
     - +10.3
     - 7,021
     - 7,016
     - 5

The top's abstract and its three timing views (of top-route-16) linked as
one cell of an empty design with 4,023 pins in each view, as in the
abstract, 8,016 timing arc sets, and the arcs from clk_core to ``fab_clk``
and ``phy0_clk`` to ``phy3_clk``.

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
  clock: 6,687 endpoints behind 80 of the 84 gates
- a data or scan pin of a register with its own clock, whose every
  startpoint is a register of the first kind, so that its data has no
  launch: 329, such as ``g_lane[0].u_tx_stage.tx_seq[4]`` and the scan
  inputs that follow a gated register in a chain

Any other unconstrained endpoint fails. Five do at every corner, the
forwarded clock ports ``fab_clk`` and ``phy0_clk`` to ``phy3_clk``. The func
SDC bounds their arrival as data of clk_core, and the shift SDC gives them
no output delay. The read-back therefore still fails in shift, on these five
alone. They need a bound in the shift SDC or a listed reason, and we gave
neither here.

We found no honest way to time the gated registers in the read-back.
Case analysis 0 on the gates' SE times them, but in another mode.
``set_disable_timing`` only takes arcs away, and the timer's variable for
arcs without a condition only disables them further. OpenSTA's present
source keeps such an arc when the conditional arc lacks its edge, which a
later openroad would bring.

Sessions that held the three corners of a mode as scenes of one mode timed
``fab_clk`` from another arrival (194.8 ps against 322.9 ps in a session of
its own, shift at SS) and showed hold misses of up to -172.5 ps (func at
FF) that no other run shows. The read-back therefore runs one scene a session.


Bad cases
---------

``make handoff-bad`` ran and each case failed as it must:

- the budget table on ``tests/cases/rlb_port.budget_unparsed.sdc``, whose
  input delay comes from a procedure: ``line 9: '[top_budget rx_ready]' is
  not a number``
- the read-back at FF with a partition timing view that is not there:
  ``missing PORT_LIB tests/cases/missing_rlb_port_fast.lib``
- the read-back of the top's views with ``tests/cases/rlb_top_two_pins.lib``
  at FF: 4,021 abstract pins not in the view, and no forwarded clock arcs
- the read-back in shift at FF with
  ``tests/cases/rlb_top.shift_no_phy3_clock.sdc``, the shift SDC without
  clk_phy3 and phy3_clk: 521 endpoints neither listed nor behind a gate held
  open, among them ``u_port3/phy_rx_data``, ``phy_rx_valid`` and
  ``phy_rx_sof``, ``phy3_tx_*`` and the five forwarded clock ports, while
  the 7,016 behind the gates were counted as on the hand-off's SDC.
