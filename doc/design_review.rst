Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and the plan was fixed where a case failed. A
second reading of the plan against the requirements gave the cases R1 to
R6, and the protocol models later found the faults P1 to P4 in the receive
rules. No requirement was eased. The last column names the testbench run or
flow run that covers each row, and says so where it is not built or not run
yet. The full-RTL runs named there are the eleven testbench runs on the
complete RTL in the simulator in four states (seed 1), made after the
register fix in row 7. Earlier runs with a behavioural stand-in for the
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
     - The outline plan's track count (band at least 51.84 um) and the top's
       first global route in the first placement run, whose busiest cut used
       60% of the free tracks with no overflow. That top used a stand-in for
       the reorder unit, so the run is repeated on the full RTL.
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
       The top's early sign-off run, with the partition views present,
       passed its check for unconstrained endpoints. Flat timing has not
       run yet.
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
       which meets every stated bound. The ring flops stay at 350 ps.
     - Clock tree reports and the crossing-pair listing at both levels.
       The partition's flow stops when its crossing registers of
       ``clk_core`` and ``clk_phy`` lie more than 80 ps apart. In run
       port-route-11 they lay at most 63.0 ps apart at the slow corner and
       35.9 ps at the fast corner. Not run at the top, and flat timing has
       not run yet.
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
