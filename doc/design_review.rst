Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and the plan was fixed where a case failed. A
second reading of the plan against the requirements gave the cases R1 to
R6, and the protocol models later found the faults P1 to P4 in the receive
rules. A review of the signed-off layouts and their run records gave the
cases L1 to L4 of the closure round, and the testbench's known weaknesses
are the rows under Testbench. The receive mask of release 1.1 had a review
of its own, rows 17 to 22, the 1.125 GHz grade of release 2.0 rows 23
to 27, and the spare cells and metal-only revision of releases 2.1 and 2.2
rows 28 to 33. No requirement was eased. The last column
names the testbench run or flow run that covers each row, and says so where
it is not built or not run yet. The full-RTL runs named there are the
testbench runs on the complete RTL in the simulator in four states
(seed 1), made after the register fix in row 7, which each level's whole
sign-off runs again. Earlier runs with a behavioural stand-in for the
reorder unit are not counted here.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The band above the partitions had to carry the ring, 512-bit
       bank-write paths from every port and the spray bus, about 1,920
       wires against about 935 tracks, with no room above two partitions
       for their assembly registers.
     - Serious
     - Eight slice columns, one for each beat, so that only the 64-bit beat
       buses and the ring cross the band. The band height comes from a
       track count.
     - The outline stage's track count: 1,044 wires across the busiest
       cut, a band floor of 51.30 um against a band of 90.18 um. Every
       routed top on the complete RTL had no global route overflow
       (top-route-11 to top-route-17), and the routing group of the top's
       whole sign-off passed (top-signoff-2).
   * - 2
     - The partition link runs at exactly line rate, so one assembly
       register per port stalls when four lanes finish same-parity flits
       together, and the skid overflows within a few hundred cycles.
     - Serious
     - Two flit buffers per port in ``rx_assemble``, so ``rx_ready`` stays
       high at line rate. The skid is sized for the ready round trip.
     - Testbench run ``test=lockstep``, four sources in lockstep on one
       parity at line rate, with no drop and no skid overflow allowed. It
       passed in the full-RTL runs.
   * - 3
     - Dividers held in reset give the divided domains no edge while reset
       is asserted, so their valid, ready and state flops leave reset
       unknown.
     - Serious
     - The reset sequencer asserts the domain reset before it holds the
       dividers and releases it 8 ``clk_core`` cycles after they start.
     - Testbench run ``test=core_reset`` with an access in the first cycle
       after each reset passed in the full-RTL runs, which are four-state
       and fail on any output left unknown after reset. Our four-state
       check on the synthesized netlists found every control output of the
       top known 8 ``clk_core`` cycles after the last reset pin rose.
   * - 4
     - Flits dropped beyond the window never start the gap timer once the
       bitmap empties, so the source stalls, and after a 12-bit wrap stale
       numbers are taken as new.
     - Serious
     - A beyond-window drop sets gap_pending, which keeps the timer running.
       A request means resend from this number on. The sender's run-ahead
       bound is an integration condition.
     - Model run ``messages`` passes with loss and a busy receiver.
       Testbench run ``test=window``, ``fab_rx_ready`` low for 100 cycles
       while a source streams, every flit delivered in order after resends.
       It passed in the full-RTL runs.
   * - 5
     - A core reset alone restarts our sequence numbers while the partners
       keep theirs, so thousands of later flits are dropped.
     - Serious
     - Restart flag and session number on transmitted flits. A source is
       unsynchronized after a reset until its first good flit, and a newer
       session resets its state.
     - Testbench run ``test=core_reset``, partners not reset, four core
       resets in mid-traffic. No flit that we send after a reset may be
       lost. The run prints how many of the partners' flits were lost at
       resynchronization, which the receive rules allow. It passed in the
       full-RTL runs.
   * - 6
     - Nothing frames the two PHY words of a flit, so a reset between them
       leaves the partner pairing words wrongly for good.
     - Serious
     - ``sof`` on every PHY word in both directions.
     - Testbench runs ``test=core_reset`` (resets at different word phases)
       and ``test=errors`` (a lone word 0 and a lone word 1), both passed in
       the full-RTL runs.
   * - 7
     - A ``presetn`` reset alone clears the request toggle, which the core
       takes for a write of reset values.
     - Serious
     - The core side owns the configuration in force, loads it only on a
       write's request and ignores the toggle while the synchronized
       ``presetn`` is asserted and for two cycles after.
     - Testbench run ``test=apb_reset``, three configuration writes and a
       ``presetn`` pulse in mid-traffic, then the configuration, flit stream
       and read-back. It first failed, because a write whose setup phase fell
       in the first ``pclk`` cycle after ``presetn`` rose never completed.
       The register unit now starts a transfer on any select outside the
       access phase it has just ended, and the run passed in the full-RTL
       runs.
   * - 8
     - One peer field served as destination on transmit and source on
       receive, so two sources sending to one node shared a window and
       requests named the wrong peer.
     - Serious
     - The header carries destination and source, the source is filled
       from NODE, receive state is kept by source and ``fab_rtx_peer`` is
       the source.
     - Testbench run ``test=two_sources``, two partners sending to one
       destination, passed in the full-RTL runs.
   * - 9
     - The partition's Liberty view cannot carry PHY arcs against a clock
       generated inside it, so the top would see the PHY ports
       unconstrained.
     - Serious
     - ``clk_phy`` leaves on ``clk_phy_out`` and returns on the clock input
       ``clk_phy`` through a top buffer that also drives ``phyN_clk``.
     - The partition's view stage checks every ``phy_*`` port for its
       ``clk_phy`` arcs. All three corner views of the routed partition
       pass, and a copy with one arc moved to ``clk_core`` fails.
       The top's whole sign-off, with the partition views, passed its
       unconstrained-endpoint check (top-signoff-2), and flat timing across
       both levels passed in both modes at SS and FF (own-checks-17).
   * - 10
     - At line rate each cycle of ``fab_rx_ready`` low costs a window slot
       until the lanes idle, and a full window drops flits.
     - Minor
     - ``fab_rx_ready`` stays high at line rate as an integration
       condition, and drops are counted.
     - Testbench run ``test=two_sources`` with a single-cycle
       ``fab_rx_ready`` low pulse every 50 cycles, every flit delivered after
       resends, passed in the full-RTL runs.
   * - 11
     - ``macro_mw`` adds to the bank's own internal power, so a bank counted
       at up to 5 mW, and only the 128x64 bank was named.
     - Minor
     - ``macro_mw`` is set at the top for the bank in use, with a power view
       whose internal power is zero.
     - Whole sign-off of the top (top-signoff-2): the power group counts
       each bank at the 2.0 mW of ``macro_mw`` over a view with zero
       internal and leakage power, and the drop passes at 1.32%. Its
       per-instance table lists the banks with their pin switching power
       alone, so the 2.0 mW shows in the group's figures, not in that
       table.
   * - 12
     - The cell limit is twice the plan, and the partition limits carry no
       port budgets.
     - Minor
     - None. The limit covers synthesis settings, the first synthesis sets
       ``NUM_PEERS``, and the partition budgets are derived and handed
       over with the design.
     - First synthesis cell count per level (run synth-1): 7,884 for the
       partition against 21,000 planned, and 41,694 for the top with its
       banks against 19,000. The total of 73,230 lies below the plan at the
       largest accepted number of peers.
   * - 13
     - The latency table counted word 0's capture and the gearbox too
       short.
     - Minor
     - Recounted to about 22 cycles against 28. The RTL's pipeline counts
       up to 24.
     - Testbench run ``test=latency`` gave 24 cycles in the full-RTL runs.
   * - 14
     - The stated insertion delays cannot all be met as exact values
       together with the hierarchy and divided-clock skews.
     - None
     - Not a fault. The insertion delays are ceilings and the skews bind,
       which meets every stated bound. The ring flops sit just under
       350 ps (row L2).
     - Our clock figures and crossing-pair listing on flat timing of both
       levels. On the layouts of the first sign-off every pair lay within
       its target (largest 50.7 ps between ``clk_core`` and ``clk_half``,
       68.2 ps between ``clk_core`` and ``clk_phy``, 14.8 ps through the
       hierarchy) and every register under its ceiling (own-checks-17).
       Final layouts (own-checks-18): largest 24.9 ps between ``clk_core``
       and ``clk_half``, 10.5 ps between ``clk_core`` and ``clk_phy``,
       60.0 ps through the hierarchy, and every register under its
       ceiling.
   * - R1
     - A restart flit overtaken on another lane by the next flit of its
       session. Under a rule that a restart flag always resets the state,
       the fabric gets 1 then 0 and later a second copy of 1.
     - Serious
     - The first eight numbers of a session carry the restart flag. A
       restart flag only matters to an unsynchronized source, where it
       sets expected to 0, so the overtaken flit 0 still lands in the
       window.
     - Model run ``restart_overtaken`` stops on the order fault under the
       first plan's rules, and ``messages`` passes under the fixed ones.
       Testbench run ``test=restart`` passed in the full-RTL runs.
   * - R2
     - The only restart flit of a reset sender is lost to a CRC error, and
       the receiver drops thousands of good flits as beyond the window or
       old.
     - Serious
     - Every flit carries the sender's session number. A newer session
       resets the source's state with expected at 0, so the lost flit is
       requested.
     - Testbench run ``test=restart`` passed in the full-RTL runs.
   * - R3
     - The last flit of a burst has a CRC error. The bitmap is empty and no
       beyond-window drop happened, so the timer never runs and the flit
       is never requested.
     - Serious
     - A CRC error sets probe for every source, which runs the timer
       for one request after a full timeout without an arrival. A request
       for an unsent number needs no resend.
     - Model run ``last_flit_corrupted`` stops on the recovery fault under
       the first plan's rules, and ``messages`` passes under the fixed ones.
       Testbench run ``test=probe`` passed in the full-RTL runs.
   * - R4
     - Gap_pending had no clearing rule, and both obvious choices lose a
       flit or send requests forever while the source is idle.
     - Serious
     - Gap_limit holds the highest number dropped beyond the window, and
       gap_pending clears once expected has passed it.
     - Model run ``messages`` passes with loss beyond the window.
       Testbench run ``test=probe`` passed in the full-RTL runs.
   * - R5
     - No reset loads the configuration in force, so it holds random
       values after power-up.
     - Serious
     - Defaults are loaded while both resets are asserted together, and
       power-up requires them to overlap. Either reset alone keeps the
       configuration.
     - Testbench run ``test=apb``, which reads every register after power-up
       before any write, passed in the full-RTL runs.
   * - R6
     - The top's drop analysis has no load for the partitions, whose
       current flows through the top's straps, so the drop they cause is
       counted at neither level.
     - Serious
     - The top's analysis counts each partition with its own measured
       workload power at its M6 supply pins, and both levels keep 1.5%.
     - Whole sign-off of the top (top-signoff-2): each partition counts
       with the 5.076 mW of its own run, the top drops 1.32% and the
       partition 0.46% (port-signoff-3). The first top run dropped 1.97%
       at a die corner, fixed by centring the straps (top-route-17).
   * - P1
     - Both ends reset, flit 1 arrives first with a CRC error while the
       source is not synced, then flit 0 arrives good and the sender stops.
       Probe was set only for synced sources and cleared on synchronizing,
       so flit 1 is never requested.
     - Serious
     - A CRC error sets probe for every source, and synchronizing or a new
       session leaves probe as it is.
     - Model run ``probe_before_sync`` stops on the fault, ``messages``
       passes with the fix. Testbench run ``test=probe`` passes with this
       case (flit 1 corrupted before flit 0 synchronizes the source).
   * - P2
     - The last flit of a burst is lost inside a partition by a framing
       error or a skid overflow. Nothing sets probe, so it is never
       requested.
     - Serious
     - Every framing error and skid overflow sets probe for every source.
     - Model run ``probe_on_drop`` stops on the fault, ``messages`` passes
       with the fix. Testbench run ``test=probe`` passes with a lone word 1
       as the lost flit. A skid overflow cannot be reached from the pins at
       line rate, so that half is covered by the model alone.
   * - P3
     - After a reset of the sender alone, with its new flit 0 corrupted, the
       receiver requests its old expected number, which the sender reads in
       its new session as not yet sent, so flit 0 is not resent.
     - Serious
     - Every request carries the receiver's session for the source on the
       new output ``fab_rtx_session``, and a partner resends its current
       session from its first held flit when the session named is not its
       own.
     - Model run ``request_session`` stops on the fault, ``messages``
       passes with the fix. Testbench runs ``test=restart`` and
       ``test=probe`` pass with the port in place.
   * - P4
     - Flit expected + 8 reaches its grant in the cycle that releases
       expected. Computed against the expected number after the release, it
       lands in the released flit's bank word on the edge that registers
       that word's read.
     - Serious
     - An arrival's slot is computed against the expected number at the
       start of the cycle, so that flit is dropped beyond the window and
       requested.
     - Model run ``arrival_after_release`` stops on the fault,
       ``reorder_pipeline`` passes with the fix. Testbench run
       ``test=window`` passes and prints ``release_cycle_drops``, the number
       of such arrivals dropped and recovered (1 in its run).


Closure round
-------------

The signed-off layouts of both levels and their run records were read
against the requirements and the plan, and a probe of the partition's
testbench found one more case. Rebuilding both levels from an empty build
folder, and the notes of the partition's sign-off on what binds at a
release, found three more (L5 to L7). Each fix below is in the plan, the
interfaces, the flow or the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - The plan kept the top's ``clk_half`` registers at 350 ps or later,
       which no requirement asks for. In the signed-off top they arrived at
       a mean of 349.2 ps against 310.7 ps for ``clk_core`` (own-checks-17),
       so every ``clk_core`` to ``clk_half`` transfer, the receive flit
       buffers into the banks among them, needed some 40 ps of hold padding
       at FF, and the transfers the other way gave up as much setup at SS.
       The partition carried 3,325 hold cells in 11,679, 62% of them at its
       ports, whose hold windows assumed the full 100 ps of hierarchy skew.
       The top grew from 39,821 synthesized cells to 79,709 routed, by
       27,006 repair cells, 9,331 hold cells and 1,781 port buffers
       (cells-by-class).
     - Serious
     - The floor is withdrawn. ``clk_half`` is balanced to its ``clk_core``
       partners at FF (equal means), at most 420 ps. In the partition the
       ``clk_core`` registers are balanced to their ``clk_phy`` partners
       (equal means at SS within 8 ps). The PHY budgets count from the
       ``clk_phy`` port, and the top-facing hold budgets come from the
       top's measured arrivals (-15 ps in, -20 ps out). Scan chains are
       stitched clock by clock within each stripe at both levels. The
       top's hold repair may use delay cells next to its ports, since
       every top port budget leaves 400 ps or more of setup at SS. The top
       is sized from its placed cells (row L3).
     - Our clock check holds the ``clk_half`` mean within 10 ps of the
       ``clk_core`` mean at FF, and fails on a bad case 30 ps apart. Cells
       by class and stage per level, before and after (cells-by-class):
       hold cells 9,331 to 2,760 at the top and 3,325 to 1,903 in the
       partition (port-route-13, top-route-18). Crossing-pair listing within
       every target (own-checks-18), and both levels' whole sign-off passed
       on these layouts (port-signoff-5, top-signoff-3).
   * - L2
     - The integration notes put the ring flops at 350 ps, which the
       neighbours' ring stages assume, but the signed-off top clocked its
       ``clk_core`` registers at 301.5 to 332.9 ps (own-checks-17), so the
       ring flops could clock up to 48 ps earlier than the neighbours
       assume.
     - Serious
     - The ``clk_core`` tree is aimed just under the 350 ps ceiling (mean
       335 ps on placement estimates), with the ring flops near the
       domain's mean and under 350 ps. The clock figures give the ring
       flops a row of their own, and the integration notes give their
       arrivals at SS and FF.
     - Our clock check judges every top ``clk_core`` register and ring flop
       against 350 ps, and fails on a bad case with a register over it.
       Ring flop arrivals, least, mean and largest: 318.9, 323.7 and
       326.2 ps at SS, 196.8, 201.1 and 203.7 ps at FF (own-checks-18).
   * - L3
     - The plan did not say at which stage utilization is read. The
       signed-off top was at 58.0% placed against 52%, because its outline
       was sized from the synthesized cells, and our utilization check
       judged the routed figures (67.9% and 65.3%), which hold the padding
       of row L1.
     - Serious
     - Utilization is read on the placed design, after placement and its
       repair and before the clock tree, counting taps and, at the top,
       the banks, over the top's area. The routed figure is reported beside
       it. The outline is derived from the top's placed cells at 52% (24%
       growth allowed, 21.4% measured in top-route-17) around the partition
       as hardened: 284.256 x 142.02 um (40,370 um2), 51.7% estimated. The
       die-area goals joined the limits (partition 3,090 to 3,280 um2, top
       38,500 to 41,000 um2).
     - Our utilization check on the placed layouts, which fails on a bad
       case of a placed partition at 75%: 57.6% and 51.0% placed, 64.7%
       and 54.6% routed (own-checks-18).
       The goals group of each level's whole sign-off:
       die 3,212.3 um2 and 40,370.0 um2, both within their goals
       (port-signoff-5, top-signoff-3).
   * - L4
     - A flit of fewer than eight beats on ``tx_``, with the next flit's
       beat 0 less than 11 ``clk_core`` cycles after its own, was completed
       with the next flit's first beats under a good CRC, so the far end
       could accept a flit made of two. A probe of the partition's
       testbench, with the next beat 10 cycles after beat 0, showed it. The
       top never sends such a flit.
     - Minor
     - A beat 0 never fills a place in another flit. The short flit leaves
       spoiled, with the complement of its CRC so that the far end drops
       it, and the next flit leaves whole (Ashikaga-RLB interfaces, section
       Transmit beats out of rule).
     - Partition bench run ``transmit``: short flits of 1 to 7 beats, each
       followed by a whole flit whose beat 0 comes 1 to 10 cycles after the
       short flit's, from every lane phase (196 cases). Every short flit
       must leave spoiled and every next flit exactly as given with a good
       CRC. The run fails with 21 mismatches on the RTL before the fix.
       The run passes in the partition's whole sign-off (bench group of
       port-signoff-5), and the row ``bench-tx-missing-beats`` is closed.
   * - L5
     - At a release only the design's own bench counts toward the mutant
       bars. The partition's design bench was the top's, reaching it as
       ``dut.u_port0``, and it caught 23 of the partition's 30 drawn
       mutants, where 26 are needed, since the top never fills the receive
       skid (port-signoff-5, notes of its mutant group).
     - Major
     - The partition's own bench is the bench of its sign-off. Its power
       is read in the transmit run's window of line rate both ways, which
       the bench prints as two figures. The top's bench still runs the
       partitions in place at the top's sign-off.
     - The partition's bench alone, by ``signoff run --only`` on the same
       RTL: 28 of 30 and 20 of 20 caught, coverage and the gate-level runs
       passed (runs/port-signoff-5.rst). The partition's release run,
       port-signoff-7, passes the mutant group by its own bench.
   * - L6
     - ``make test`` failed from an empty build folder at the top's
       placement: make took the partition's slow placed view for a routed
       view by the pattern rule, routed the partition and then failed the
       view with no corner. From an empty environment, synthesis and the
       simulator also found no platform path.
     - Major
     - A rule names the slow placed view as made by the partition's
       abstract stage, and the Makefile gives the platform path a default.
     - The landing script in a fresh clone with an empty environment and
       an empty HOME: passed, 975 s, beside a whole sign-off run.
   * - L7
     - The hand-off read-back failed in shift on the five forwarded clock
       ports, which the shift SDC defines as clocks with no arrival bound.
     - Minor
     - The read-back lists them in shift with the reason: each carries
       ``clk_core`` itself through its clock select, and a bound as data of
       ``clk_core`` failed by 4,732.8 ps on the falling edge
       (runs/closure.rst).
     - ``make handoff-readback`` passes in both modes at every corner, and
       ``make handoff-bad`` fails on each of its cases (runs/handoff.rst).


Testbench
---------

These rows are the testbench's known weaknesses. A row still open keeps
its name from the list of open items.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - ``bench-skid-overflow``
     - No run of the top overflows a partition's receive skid, so the
       overflow count and the probe that an overflow sets are never reached
       from the top's pins.
     - Minor
     - None in the design. The top keeps ``rx_ready`` at 1 at line rate by
       design, which row 2 requires.
     - Partition bench run ``skid`` overflows the skid from the
       partition's own pins and checks every whole-flit drop and
       ``stat_rx_overflow`` pulse. Model run ``probe_on_drop`` covers the
       probe (row P2). Open.
   * - ``bench-spray-choice``
     - Sign-off's bench sees only the top's pins, where a choice among free
       ports by unequal ``tx_level`` cannot be told apart.
     - Minor
     - The top bench judges every spray choice from the pins: the port is
       enabled, its stage took no flit on the three ``clk_half`` edges
       before, and where every enabled port is busy or idle the flit goes
       to the lowest idle port. A checker bound into each partition by the
       bench's file list judges the choice by ``tx_level``, in the
       simulator on the hierarchical RTL, since sign-off's bench may not
       reach inside the design.
     - Top bench run ``restart`` sweeps all fifteen enable masks with second
       flits 1 to 12 ``clk_half`` cycles behind the first. The boundary
       checker runs with the top bench on the hierarchical RTL in the
       simulator and Verilator. Open for the choice by ``tx_level`` under
       sign-off's bench.
   * - ``bench-loose-runs``
     - Runs ``core_reset`` and ``window`` and the pulse half of
       ``two_sources`` checked order, payload, no duplicate and final
       delivery, but not each drop against the reference model, which
       releases a flit at once and cannot follow the window-edge timing
       under backpressure.
     - Minor
     - ``core_reset`` now checks every delivery and both drop counters
       against the model from each reset's shadow on. ``window`` and
       ``two_sources`` judge each arrival against the range of expected
       numbers that the pins allow, with RX_DROP_WINDOW and RX_DROP_OLD
       between the certain and the possible drops. Arrivals whose verdict
       depends on where the expected number stands in that range, and
       resend copies, count only in the totals.
     - Top bench runs ``core_reset``, ``window`` and ``two_sources``. A
       window of seven and a duplicate that overwrites its slot are caught.
       Open for the arrivals not judged one by one (about half in
       ``window``, under a tenth in ``two_sources``).
   * - Session wrap
     - No run took a partner through more than one session change for a
       source or wrapped the 4-bit session number.
     - Minor
     - Closed. A source now goes through 18 resets of its own, and another
       through the integration notes' limit of 7 resets without a flit and
       then 8 more.
     - Top bench run ``restart``: every session of the first source is
       delivered from 0 in order after the wrap. The second source's next
       session is delivered after 7 resets, and after 8 more its flits are
       dropped as older, counted in RX_DROP_OLD and never requested.
   * - Reset against an APB acknowledge
     - No run let a core reset start after the core side had acknowledged
       an access and before the ``pclk`` side took the acknowledge, and the
       specification gave no outcome for it.
     - Minor
     - Closed. The outcome is specified in Ashikaga-RLB interfaces, section
       APB access: normal completion or ``apb_pslverr``, depending on which
       the ``pclk`` side sees first, with a write in force either way.
     - Top bench run ``apb_reset`` ends with 88 core-side accesses against a
       core reset that falls at steps through each access and after it.
   * - ``presetn`` pulses under sign-off
     - The top bench's run ``presetn_pulse`` was not among the twelve runs
       that sign-off and CI run.
     - Minor
     - Closed. Run ``apb`` goes on with its steps (core-side pulse sweep,
       ``presetn`` pulses of 0.3 to 45 ns after refused writes, a write
       refused as ``rst_n`` falls, overlapping ``rst_n`` and ``presetn``
       pulses). ``presetn_pulse`` stays as a run of its own.
     - Top bench run ``apb``, which fails with 16 mismatches when the held
       write flag's reset is taken out of the APB side.
   * - Partition mutants
     - Two mutants of the partition survive: slot 6 of the receive skid
       clocked on the inverted clock, and the receive gearbox's cut flag
       inverted in its hold cycles.
     - Minor
     - None. Neither changes a port in a zero-delay simulation, so no test
       at the ports can tell them apart.
     - Mutant group of the partition's whole sign-off (port-signoff-3, 28
       of 30 caught). Closure round: 28 of 30 by the partition's own bench
       alone, which is its sign-off's bench since port-signoff-6.


Release 1.1
-----------

The first form of the receive mask, in which ``port_enable`` alone also
muted probe, was read against the requirements and the plan by a reader
who had only those, with the released specification and RTL as background.
The rows below carry each fix, and the protocol model was run again with
the mask before the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 17
     - One bit both stopped transmit and muted probe. A far end that sends
       flits 200 to 203 and waits loses flit 203 to a CRC error on a lane
       just taken out of service: the loss sets no probe, the bitmap is
       empty, and the exchange stalls for good. Writing both ends together
       does not help, since about four committed flits are still on their
       way.
     - Serious
     - A separate receive mask, CONTROL.rx_mask [7:4], 0 at power-up, with
       ``port_enable`` kept for transmit. Software masks a lane only after
       the far end has stopped sending on it and the 128-cycle drain time
       has passed, and the specification gives the outcome of masking
       early (Ashikaga-RLB interfaces, section Taking a lane out of
       service).
     - ECO bench run ``test=errors``, case ``mask_after_drain``: lane 2
       closed at the far end with five flits committed, masked after 128
       cycles, every flit of every lane delivered in order, no counter
       moves, no request. Run ``test=probe``, case ``mask_early``: a flit
       lost inside a burst is requested once, 2 x GAP_TIMEOUT after the
       later flits, and every flit is then delivered in order.
   * - 18
     - The protocol models were not changed. The message model had no lane
       enable, and its "no probe" run had already found the lost-last-flit
       fault that muting probe reopens.
     - Serious
     - The message model has a receive mask per lane, writable at either
       end at any step. Every owed flit still reaches the fabric when the
       receiver masks a lane only after the sender has stopped using it
       and the lane holds no flit, and the sender uses it again only after
       it is unmasked (Ashikaga-RLB interfaces, section Protocol models).
     - ``make model``: ``receive_mask`` passes with the procedure as
       guards, and ``mask_before_stop``, ``mask_before_drain`` and
       ``use_before_unmask`` each stop on a lost last flit with no timer
       running. Each trace is a directed case of ECO bench run
       ``test=probe`` (case ``masked_last_flit`` 0 to 3, with a bad-CRC
       variant): only RX_FLITS moves, no request for 4 x GAP_TIMEOUT,
       then one request after the source's next flit.
   * - 19
     - A lane out of service that delivers noise still has its flits
       handled, and about once an hour a noise flit can move a source to a
       false newer session.
     - Serious
     - Every flit of a masked port is dropped whole at the top's header
       check, counted nowhere, with the mask sampled once per flit.
     - ECO bench run ``test=errors``: 240 noise items on masked lane 2 in
       mid-traffic, half random words and half whole flits with good CRCs
       (a newer session with restart, a copy of a delivered flit, beyond
       the window, another destination, bad CRC, lone words). None is
       delivered, every source keeps its session and order, no request
       after 4 x GAP_TIMEOUT idle. Also runs ``test=apb`` and
       ``test=apb_reset`` with noise on lanes 1 and 3.
   * - 20
     - The noise fills RX_CRC_ERRORS and RX_FRAME_ERRORS, which wrap every
       few milliseconds and hide the errors of ports in service.
     - Minor
     - A masked port's losses are counted nowhere.
     - The same cases: all six error and drop counters and RTX_REQUESTS
       read back over APB unchanged. A masked port's skid overflow cannot
       be reached from the top (row ``bench-skid-overflow``), so its gate
       on RX_OVERFLOW and probe is judged only by the equivalence proofs.
   * - 21
     - A CONTROL write takes effect in the ``clk_core`` cycle in which its
       request is carried out, and a loss in that same cycle sees the old
       mask.
     - Minor
     - The specification states the same-cycle outcomes (Ashikaga-RLB
       interfaces, section Requests that meet).
     - Not placed exactly: the cycle in which a write takes effect sits
       behind the APB synchronizer and is not seen at the pins. ECO bench
       run ``test=errors``, case ``mask_meets_write``, sweeps mask and
       unmask writes against good flits, CRC errors and lone word 1s, 36
       trials of each kind, and checks that each flit is handled whole and
       that the boundaries fall within 2 to 3 cycles of one another.
   * - 22
     - A proof against a resynthesized netlist leaves that synthesis
       unproven.
     - Minor
     - The final netlist is also proved against the patched RTL. The proof
       holds ``scan_en`` at 0, and ``test_mode``, an input of the RTL, is
       left free.
     - The ECO's whole sign-off: ``equiv`` against the synthesis of the
       patched RTL and ``rtl`` against the patched RTL, both with every
       register proved.

From release 2.0 the mask is part of the RTL, the bench and the reference
model, so the ECO bench runs named in rows 17 to 21 are runs of the top's
bench, and the proofs of row 22 are the ``equiv`` and ``rtl`` checks of the
top's whole sign-off.


Release 2.0
-----------

The first form of the plan for the 1.125 GHz grade was read against the
requirements by a reader who had only those and the plan, with the released
project's run records as background. The plan's section on release 2.0
carries each fix. No RTL register was added for the grade, so the rows that
bound RTL changes hold by there being none.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 23
     - The first form allowed a pipeline register anywhere once the locked
       bench passed. A ``clk_half`` register ahead of the bank pins makes a
       bitmap bit set at write completion visible one cycle later, so a
       resend granted one cycle after its original is accepted, completes
       against the next sequence number and delivers stale data while the
       real flit is dropped as a duplicate. Only a resend granted exactly one
       cycle after its original shows it, which the locked bench cannot
       drive.
     - Serious
     - No register in the loop from the bank-write grant and duplicate check
       through the bitmap update to the release. Registers only ahead of the
       grant (``rx_assemble``), after the bank read (``fabric_out``), in the
       partition's datapaths or on the transmit side; a path in the loop
       that cannot close stays a listed miss.
     - No RTL change was needed: both levels closed at 889 ps by synthesis
       and repair at the grade's period, threshold swaps, the shift clock
       balance and the outline kept (grade-route-1 to 6). The loop's
       nearest path, the bank-write grant, had +57.7 ps at 889 ps already
       in release 1.1 (grade-1125-measure).
   * - 24
     - The first form counted every path's loss at 52 ps. A ``clk_half``
       path loses 100.9 ps and a ``clk_phy`` path 201.8 ps.
     - Minor
     - The loss per clock is stated, and the first step times the released
       layouts at the grade and sorts the misses by clock and class.
     - grade-1125-measure: every register path lost its clock's planned
       amount (50.4, 100.9 and 201.7 ps; 48.9 and 45.7 ps where the divided
       clock captures). Every miss was a ``clk_core`` path in func at SS: the
       core reset's repeater chain (top -16.6 ps, flat -37.0 ps) and one
       scan input through the top (flat -2.0 ps).
   * - 25
     - "Four cycles to spare" read as four registers, where a ``clk_half``
       register costs two ``clk_core`` cycles and a ``clk_phy`` register
       four.
     - Minor
     - The latency budget is stated per clock; at most two registers fit.
     - No register was added, so the cycle counts are those of release 1.1.
       The locked bench at 889 ps measures a receive latency of 24 cycles
       and a ring latency of 2 (``signoff run --only lock,design,bench`` of
       both grade configurations, in CI).
   * - 26
     - Numbers written from the 941 ps period in the constraints (the
       output delay on the partition's ``clk_phy_out``, the bounds on
       ``fab_clk`` and ``phyN_clk``) fail the partition's run at 889 ps by
       about 20 ps if left literal.
     - Minor
     - ``constraints/grade.sdc`` derives every number that follows from a
       period, per grade (``RLB_GRADE``), and every constraint file takes
       them from it. At 1062 the constraints read back identical to release
       1.1's.
     - Both grades' ``sdc`` and ``slack`` checks in each level's whole
       sign-off (port-signoff-12 and 13, and the top's runs named in the
       README).
   * - 27
     - The partition places at 57.6% against its 58% target, and sizing at
       889 ps in the same outline can push it over. The scan inputs that
       pass through the top carry a 470 ps func budget over hold padding
       for shift, so a faster cell there breaks shift hold.
     - Minor
     - Threshold swaps first, added area watched at placement, the outline
       kept. The scan pass-through paths are closed in both modes together.
     - The partition placed at 57.7% of the outline of RTL freeze (own
       check), which the plan now keeps, having come out 0.216 um narrower
       in the first three runs. The scan inputs through the top ended -28.8
       ps routed in func in grade-route-4 and needed 109 swaps; the cause
       was the shift clock, in which the bypassed ``clk_half`` registers led
       the rest by 34 ps and drew the port budgets' reference ahead, which
       asked for more hold padding than func had room for. The tree stage
       now balances them in shift too (grade-route-5 on).


Releases 2.1 and 2.2
--------------------

The first form of the plan for the spare cells of release 2.1 and the
metal-only revision of release 2.2 was read against the requirements by a
reader who had only those and the plan, with the released project's
documents, the three RTL files that the change touches and its run records
as background. The plan's section on releases 2.1 and 2.2 carries each fix.
The reader also checked, as estimates, that the three items fit in about 15
spares with no flop, their timing at 889 ps and hold at FF, the reset and
APB rules of the items, the top's utilization with spares and the fit of a
group in the south strip and the channels, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 28
     - The partition placed 1,767.2 um2 of cells and 15.5 um2 of taps in
       3,089.6 um2 of rows, 57.70% against its 58% target, so 9.3 um2 was
       free. A group of the first mix at allowed sizes takes 1.36 um2, and
       reaching the whole 65.0 x 47.5 um core within 20 um takes seven
       groups, 9.5 um2 and 58.01%, which fails the utilization check. The
       first form's share of 0.5 to 2% of cell area gives 57.99 to 59.0%,
       and placement repair alone moved the partition's area by 4.6 um2
       between releases 1.1 and 2.0.
     - Serious
     - The partition's spares are sized from its headroom, at most about
       7 um2, as seven groups of a reduced mix with no flop and no XOR. The
       share of 0.5 to 2% holds at the top only, which had about 330 um2
       below 52%. The placed utilization, spares included, stays at or
       under 58% and 52%.
     - Our utilization check on the placed layouts with spares reads the
       partition at 57.8% with 4.18 um2 of spares and the top at 51.5% with
       187.56 um2 (own-checks-26). Our spare check on the placed and final
       layouts reads the top's spares at 1.98% and 1.81% of its
       standard-cell area and every standard cell within 19.1 um of a group
       in the partition and 16.1 um at the top (own-checks-26). A partition
       with twelve groups (7.17 um2) and a top at 0.47% fail the spare
       check, and a spare group that takes a placed partition from 51.6%
       to 62.2% fails the utilization check.
   * - 29
     - Combinational spares are dont_touch in the database, and the placer
       and router refuse to connect or disconnect a pin of a dont_touch
       instance, so the metal-only stage stops at its first reconnection.
     - Minor
     - The stage clears dont_touch on exactly the spares that it takes. The
       frozen base layers then show that no other cell changed.
     - The edit stage lists every spare that it takes (metal-1). The wiring
       check after the route fails on any cell added, removed, moved or
       resized, fill included, and its bad case with a moved fill cell
       fails. The frozen check of top-metal-signoff-1 and 2.
   * - 30
     - The first mix named a four-input NAND or NOR, which the kit has only
       at ``xp`` sizes, and synthesis and the flow bar every ``xp`` size.
       The 16-bit all-ones decode of the RTX_REQUESTS change needs
       four-input gates.
     - Minor
     - The groups hold AND4x1, and at the top OR4x1, which exist at x1.
     - The spare check holds every group to its masters on the placed and
       final layouts of both levels (own-checks-26), and its bad case of a
       group without its AND4 fails. The revision's edit builds the decode
       from OR4x1 spares and lists them (metal-1).
   * - 31
     - ID_VALUE and GAP_TIMEOUT_DEFAULT are constants of ``rlb_pkg``, which
       is also the partition's first file. The patch changes the
       partition's sources, so the top's levels check fails against the
       partition's 2.1 run.
     - Minor
     - The patch changes the package where the constants live, and the
       partition's unchanged 2.1 layout is signed off again on the patched
       sources at both grades (``rlb_port_metal`` and
       ``rlb_port_metal_1125``). The revised top's levels check names those
       runs.
     - The partition's two runs on the patched sources (port-metal-signoff-1
       and 2) and the levels check of both revised top configurations
       (top-metal-signoff-1 and 2).
   * - 32
     - The first form set the goal for rerouted nets to the plan's estimate
       without a number, so the configuration could not be written before
       the run. The router also reroutes nets beyond those changed (30
       beyond 184 in the 1.1 ECO), so the changing layers would be the
       router's choice.
     - Minor
     - About 40 nets are touched, and the goal is at most 60 rerouted. The
       changing layers (M1 to M7 and V1 to V6) are named before the run,
       and the route holds every other net's wiring as it is.
     - The route stage holds every other net's wiring as FIXED and fails on
       a router marker. The wiring check fails on a net outside the list
       whose wiring or pins changed, and its bad cases (a moved neighbour,
       a moved fill cell, a DEF cut inside its nets) each fail with their
       own fault. The nets rerouted in metal-1, and the goals and frozen
       check of top-metal-signoff-1 and 2.
   * - 33
     - The bench already has twelve runs, its maximum, so a new run for the
       saturation fails the design check. Reaching 0xFFFF takes 65,535
       requests at one per ``clk_half`` cycle at most, about 131,000
       ``clk_core`` cycles, against a longest run of 150,000 and a budget
       of 40 s for all runs together on the netlists.
     - Minor
     - The check goes into an existing run, whose added cost on the
       netlists is measured. Where it does not fit, a formal property on
       the patched counters proves the saturation and the clear among our
       own checks, the run checks what it reaches, and the gap is listed.
     - The probe run's request storm takes RTX_REQUESTS to 4,096, to 512
       short of all ones and 256 requests past it, reads it back exactly at
       each stop and while requests go on, and checks the clear by a core
       reset and the count from 0 after it (about 166,000 ``clk_core``
       cycles). ``make saturation-proof`` proves from any start state, by
       induction, that RTX_REQUESTS steps until all ones, stays there and
       is cleared by a core-family reset, and that every other counter
       wraps. ``make saturation-proof-bad`` runs a wrapping counter, one
       that keeps all ones through a core reset and one whose TX_FLITS
       saturates too, and each must fail on its own assertion. The whole
       storm took the probe run from 0.35 to 1.70 s on the RTL (all twelve
       runs from 4.63 to 7.89 s, against 40 s) and from 1.4 to 2.3 s to
       7.0 to 7.5 s on the synthesized netlist; signoff-2.3 gives the
       final netlist's figures.
