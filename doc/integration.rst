Ashikaga-RLB integration notes
==============================

Ashikaga-RLB is the packet-spray and reorder block of one scale-up link
group. It connects four PHY lanes on its south edge to the fabric and APB on
its north edge, and passes a 384-bit segment of the NoC ring from its west
edge to its east edge. The ports and registers are specified in Ashikaga-RLB
interfaces and the floorplan and clocking in Ashikaga-RLB plan.


Conditions on the link partners
-------------------------------

The reorder protocol relies on two conditions that the block cannot check.

- A sender never runs more than 2,048 numbers ahead of the receiver's
  expected number for it. Numbers are 12 bits, so a sender further ahead
  would have its flits taken as old, and after a wrap stale numbers would
  be taken as new.
- ``fab_rx_ready`` stays at 1 while the lanes run at line rate. The
  receive path has no spare cycles at line rate, so each cycle with
  ``fab_rx_ready`` at 0 costs one window slot until the lanes idle. Once
  the window is full, flits are dropped, counted and recovered only by
  retransmit requests.

The ready inputs ``fab_rx_ready`` and ``fab_rtx_ready`` are registered at
their pins. The fabric must take every flit and request shown with valid
at 1, including those in the two ``fab_clk`` cycles after it lowers ready.

A retransmit request means "resend from this number on". The link partner
resends every flit it still holds from that number up to its next number,
with the resend flag set and the original number. A new request replaces a
resend in progress. A request also names the session that this block holds
for the source (``fab_rtx_session``). When that is not the partner's
current session, the partner resends its current session from its first
held flit. A request can name a number that the source has not
sent yet, for example after a CRC error when the source has gone idle, and
a request for the partner's next number needs no resend. The partner holds
at least the 2,048 numbers behind its next number, and every number still
in play, in a request or a resend on its way, is less than 2,048 behind it.

A link partner goes through at most 7 core resets without one of its flits
reaching this block. After 8 or more its session number looks older and
its flits are dropped.

With fewer than 32 peers the fabric must not send a flit whose destination
is ``NUM_PEERS`` or above.

NODE is written while the lanes are idle, because every flit sent carries
it as its source and every flit received is checked against it.


Resets
------

Power-up requires ``rst_n`` and ``presetn`` to be asserted together for at
least 4 ``clk_core`` cycles and 4 ``pclk`` cycles, with both clocks
running. The configuration takes its defaults only in that overlap.

Either reset may later be asserted alone. A core-family reset loses the
flits in flight in both directions and starts a new session, which the
link partners detect from the session field, so no flit sent after the
reset is lost on their side. Flits that the partners had in flight to this
block across the reset, and a few sent just after it on other lanes, can be
lost for good, and their recovery is left to the fabric's end-to-end
protocol. A ``presetn`` reset alone leaves traffic running.

``fab_clk`` and every ``phyN_clk`` stop low during a core-family reset,
after their valid outputs have been driven to 0. The fabric and the PHYs
must tolerate a stopped clock.


Clocks and budgets
------------------

``clk_core`` (941 ps) comes from the chip PLL and ``pclk`` (10 ns) is
asynchronous to it. The block forwards two kinds of clock.

.. list-table::
   :header-rows: 1

   * - Clock port
     - Source
     - Interface
     - Input and output delay
   * - ``fab_clk``
     - ``clk_half`` (``clk_core`` / 2)
     - ``fab_tx_``, ``fab_rx_``, ``fab_rtx_``
     - 850 ps
   * - ``phy0_clk`` to ``phy3_clk``
     - Each partition's ``clk_phy`` (``clk_core`` / 4)
     - ``phyN_``
     - 1.5 ns
   * - ``clk_core`` (input)
     - Chip PLL
     - ``ring_``
     - 470 ps
   * - ``pclk`` (input)
     - APB
     - ``apb_``
     - 5 ns

The PHY and fabric budgets count from the forwarded clock at its pin. Each
forwarded clock leaves from its own tree at the arrival of the port
registers it times, so a fabric or PHY register that captures on the
forwarded clock sees our outputs within the budget, and our inputs are
captured on the same edges. The minimum input and output delays are 0.
The forwarded clocks are generated inside the block, so the chip's timing
takes them as generated clocks of ``clk_core`` at these pins.


NoC ring
--------

``ring_out`` is ``ring_in`` delayed by exactly two ``clk_core`` cycles,
without reset, so the ring keeps running through a core-family reset. The
first stage sits at the west edge and the second at the east edge. The
ring flops have an insertion delay of 350 ps from the top's ``clk_core``
pin, which the neighbours' ring stages assume, and the ring ports have a
budget of 470 ps on each side.


Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - ``rlb_port``
     - ``rlb_top``
   * - GDS
     - Yes
     - Yes, with the partitions merged
   * - LEF abstract
     - Yes
     - Yes
   * - Liberty, slow, typical and fast corners
     - Yes
     - Yes
   * - Netlist
     - Yes
     - Yes
   * - SPEF, slow, typical and fast corners
     - Yes
     - Yes
   * - SDC, modes ``func`` and ``shift``
     - Yes
     - Yes

The Makefile builds every view from a clean checkout. The partition's
layout flow writes its GDS, abstract, netlist, Liberty and SPEF
(``make views-port``), and its first layout has been taken that far. The
top's views are not built yet, and no view has passed sign-off yet.


Partition port budgets
----------------------

The partition's port budgets are derived from the top's and count from the
partition's mean clock arrival at its registers. They are input and output
delays in ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max
     - Output max
     - Input min
     - Output min
   * - ``rx_``, ``tx_``, ``cfg_``, ``stat_``, resets, test
     - ``clk_core``
     - 620
     - 620
     - -45
     - -70
   * - ``phy_rx_``
     - ``clk_phy``
     - 1,530
     -
     - -100
     -
   * - ``phy_tx_``
     - ``clk_phy``
     -
     - 1,630
     -
     - 0
   * - ``clk_phy_out``
     - ``clk_core`` at its pin
     -
     - 777
     -
     - 0

On ``clk_core`` the top's share of the 913 ps left after setup uncertainty
is 620 ps: 100 ps of hierarchy skew, 70 ps of clock-to-output of the top's
flop, 390 ps for up to 300 um of repeated wire across the band and 60 ps for
the top's pin buffer and setup. That leaves 293 ps to the partition, whose
pin register and buffer need about 100 ps. The minimum of -70 ps is the top's
clock-to-output at the fast corner (25 ps) and wire (5 ps) less the 100 ps
skew target. On the partition's inputs it is -45 ps, because the first routed
partition could not meet hold on its top-facing inputs at -70 ps and still
meet setup at the slow corner (run port-route-9). The top therefore brings
each clk_core input of a partition no earlier than 45 ps before that
partition's mean register arrival at the fast corner in ``func``, and no
earlier than that arrival in ``shift``, whose minimum is 0. With the full
100 ps of hierarchy skew this asks 25 ps of wire and buffers past the top's
clock-to-output. The top's routed stage measures the budget itself: the least
data arrival at each partition input less the partition's clock pin arrival
and its own mean insertion, and it stops when a budget is missed.

On the PHY ports the top's budget is 1,500 ps against ``phyN_clk`` at its
pin, plus 30 ps for the top's port buffer and strip wire. The partition's
own ``clk_phy`` tree may take 100 ps from its pin, which the output budget
credits and the input budget does not. The partition therefore holds its
PHY inputs 100 ps late against its pin clock. The top's PHY budget holds as
long as the partition's ``clk_phy`` tree stays within 100 ps of its pin. In
mode ``shift`` every port has 5 ns with a minimum of 0, except
``clk_phy_out``. In shift it carries ``clk_core``, whose falling edge leaves at
half the period, so its output delay is 4,615 ps against ``clk_core`` at its
pin (half the period less 300 ps of uncertainty and the 85 ps shift loop budget
without the top's buffer).

``clk_phy_out`` leaves the partition as data of ``clk_core``. Its output
delay of 777 ps is the period less 28 ps of setup uncertainty and 135 ps,
which is the 160 ps loop budget of the plan less the 25 ps of the top's loop
buffer and its wire.

These budgets rest on estimates of wire and tree delay. The project's flat
timing (``make flat-timing``) reads both levels' netlists and extractions
together and times every path across the boundary with the real clock
arrivals on both sides; its figures for each layout it ran on are in
``runs/``. The partition's timing views carry the arc from ``clk_core`` to
``clk_phy_out``, measured at the port at six loads and written in by the
view script, since the model writer leaves out an output that carries a
clock.
