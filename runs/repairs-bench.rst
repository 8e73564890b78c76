repairs-bench: the tests of release 2.3's four repairs, before and after
========================================================================

Each repair of release 2.3 has a test in our own benches, written from the
interface specification and the plan's Reset sequencer section. Each test
was run on the sources before the repairs (commit 00c188e, release 2.2's
register changes already folded in) and on the repaired RTL, by
``signoff run --only lock,design,bench`` of ``rlb_top`` and ``rlb_port``
and, to show the two APB faults apart, on copies with one of the two APB
repairs alone. The bench files changed are ``tb/rlb_tb.sv`` and
``tb/rlb_port_tb.sv``; the runs and their number are those of design.json
and designs/rlb_port.json.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the repair
     - After
   * - Repeated APB transfer after a ``presetn`` pulse acting on the
       completing edge (``apb_regs``)
     - run apb_reset: 144 pulses of 1 to 11.5 ns, 0.5 to 8 ns after
       ``pclk`` edges 1 to 5 of a write or read of NODE, request toggle 0
       and 1, each followed at once by an access to GAP_TIMEOUT
     - with only the response repair in place, 4 mismatches, all with the
       toggle at 1 (listed as ``bench-apb-phantom-toggle``)
     - pass
   * - APB response overwritten during ``presetn`` (``config_core``)
     - the same pulses
     - with only the completed-flag repair in place, 88 mismatches: 56
       writes in force that completed with ``apb_pslverr``, 20 accesses
       carried out before a pulse that the ``pclk`` side did not see, 12
       cut by a pulse that it saw and not completing normally after
     - pass
   * - Short phases of the forwarded clocks after an ``rst_n`` low in the
       sequencer's exit (``reset_sequencer``)
     - every top-level run judges each ``phyN_clk`` phase at two
       ``clk_core`` cycles and each ``fab_clk`` phase at one; run pulses
       ends with 52 ``rst_n`` trains
     - run pulses fails: ``phy0_clk high phase of 941 ps, 1882 expected``
       and ``low phase of 941 ps``, on all four lane clocks
     - pass
   * - A flit that lost beats to a full transmit queue leaving under a good
       CRC (``tx_queue``)
     - the partition bench's run transmit: eleven one-beat flits, a
       seven-beat and an eight-beat flit at each lane phase, and one-beat
       flits ahead of a long flit so that the queue fills at each of its
       first beats
     - run transmit fails: the seven-beat flit leaves with a beat of the
       next flit in place 7 under a good CRC (all four lane phases), and a
       long flit that lost beat 6 leaves with beats not its own, 6 times
     - pass

Lines from the failing runs before the repairs::

  write of NODE with presetn low 11500 ps from 20500 ps after the setup
  edge, toggle 1: the read of GAP_TIMEOUT after it completed without
  pslverr with 00000000, GAP_TIMEOUT holds 0a1a
  write of NODE with presetn low 1000 ps from 10500 ps after the setup
  edge, toggle 1: completed with pslverr, NODE reads 0000000b, expected 09
  phy0_clk high phase of 941 ps, 1882 expected
  flit that met a full queue left with beats not its own and without the
  complement of its CRC

After the repairs all twelve top runs and all three partition runs passed
on the RTL and, from all four starts, on the synthesized netlists, and the
whole sign-off (signoff-2.3) ran them on the final netlists too.

Run times on the RTL, measured beside other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - Runs
     - Before the new checks
     - With them
   * - probe, RTL
     - 0.35 s (about 34,000 ``clk_core`` cycles)
     - 1.70 s (about 166,000, the storm to all ones)
   * - all twelve top runs, RTL
     - 4.63 s
     - 7.89 s
   * - probe, synthesized netlist, a start
     - 1.4 to 2.3 s
     - 7.0 to 7.5 s
   * - partition run transmit
     - n/a
     - 25,318 ``clk_core`` cycles against its watchdog of 30,000

The storm made 4,096 requests in 8,663 cycles, then 60,860 in 129,287
cycles, then 732 more, 65,955 in all since the last core reset, and every
read from the stop at 0xFFFF on gave exactly 0xFFFF.

Not shown: a case that catches the repeated APB transfer with the request
toggle at 0, and a check of the lane clocks' phase against ``fab_clk``
after a restart (tried, and it disagreed on the first rise for a cause not
found). Both are listed in ``signoff/pending``.
