Ashikaga-RLB integration notes
==============================

Ashikaga-RLB is the packet-spray and reorder block of one scale-up link
group. It connects four PHY lanes on its south edge to the fabric and APB on
its north edge, and passes a 384-bit segment of the NoC ring from its west
edge to its east edge. The ports and registers are specified in Ashikaga-RLB
interfaces and the floorplan and clocking in Ashikaga-RLB plan.


Conditions on the link partners
-------------------------------

The reorder protocol relies on three conditions that the block cannot check.

- A sender never runs more than 2,048 numbers ahead of the receiver's
  expected number for it. Numbers are 12 bits, so a sender further ahead
  would have its flits taken as old, and after a wrap stale numbers would
  be taken as new.
- ``fab_rx_ready`` stays at 1 while the lanes run at line rate. The
  receive path has no spare cycles at line rate, so each cycle with
  ``fab_rx_ready`` at 0 costs one window slot until the lanes idle. Once
  the window is full, flits are dropped, counted and recovered only by
  retransmit requests.
- The delay difference between any two lanes of a link, from the far end's
  transmitter to this block's ``phyN_rx_`` pins, stays within 2 ``clk_phy``
  cycles. At line rate a lane carries a flit every two ``clk_phy`` cycles
  and the window is eight flits, so line-rate traffic loses no flit to the
  window within this bound. A larger difference drops the flits that arrive
  beyond the window and costs retransmit requests, whose resends cross the
  same lanes.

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


Taking a lane out of service
----------------------------

From release 1.1, CONTROL.rx_mask takes a lane out of service on receive,
for a lane that delivers noise. A masked lane's flits are dropped at the
header check and its CRC errors, framing errors and overflows set no probe
and are counted nowhere. ``port_enable`` is the transmit side only.

Software takes a lane out of service at both ends in this order.

1. Clear the lane's ``port_enable`` bit at the far end and wait for the
   write to complete.
2. Wait 128 ``clk_core`` cycles plus the lane's own delay, the drain time
   derived in Ashikaga-RLB interfaces, section Taking a lane out of service.
3. Set the lane's rx_mask bit at this end.

To bring the lane back, clear rx_mask here first, then set ``port_enable``
at the far end. With both directions of a lane noisy, each end runs the
procedure for its own receive side.

A mask set before the lane has drained loses the flits still on their way.
They set no probe, so a lost last flit of a burst is recovered only when
its source's next flit opens a gap, which may never come if the source
stays idle. The procedure above avoids this, and software that cannot keep
to it should send a flit from each source after the mask is set.


Resets and power-up
-------------------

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
must tolerate a stopped clock. The ring keeps running through either reset.
Both reset inputs are asynchronous and enter through two-flop
synchronizers, so they have no input budget beyond a bound of one
``clk_core`` period.


Speed grades
------------

One design serves two speed grades, the specification's 1.0625 GHz and a
1.125 GHz grade, set by the ``clk_core`` frequency that the chip's PLL
gives. Both ends of a lane run the same grade (Ashikaga-RLB interfaces,
section Speed grades).

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.0625 GHz
     - 1.125 GHz grade
   * - ``clk_core``
     - 941 ps
     - 889 ps
   * - ``clk_half`` and ``fab_clk``
     - 1,882 ps
     - 1,778 ps
   * - ``clk_phy`` and ``phyN_clk``
     - 3,764 ps
     - 3,556 ps
   * - ``pclk``
     - 10 ns
     - 10 ns

One layout per level serves both grades. It is closed at 889 ps and signed
off against the limits of each grade.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Holds at
   * - The layout of each level, and its netlist, GDS, LEF abstract, SPEF
       and Liberty views
     - Both grades
   * - Budgets at the block's pins (PHY, fabric, ring, APB), and the
       forwarded clocks' pin arrival bounds of 500 ps and 714 ps
     - Both grades
   * - The partition's port budgets, but for the ``func`` bound on
       ``clk_phy_out``
     - Both grades
   * - Receive latency, ring latency, throughput and the drain time, in
       cycles
     - Both grades
   * - The constraints of each level and mode
     - Each grade
   * - The ``func`` bound on ``clk_phy_out``, and with it the partition's
       budget table
     - Each grade, 777 ps and 727 ps
   * - The crossing listing and the timing margins
     - Each grade
   * - Power and static drop, at the grade's workload
     - Each grade

Every number in the constraints that follows from a period comes from
``constraints/grade.sdc``, for the grade that ``RLB_GRADE`` names (1062 or
1125). The hand-off folder gives the SDC per level, mode and grade, each a
self-contained copy with the grade's values written in, so a chip flow needs
no ``RLB_GRADE``. The figures below from the runs of releases 1.0 and 1.1
are at 1.0625 GHz.


Interfaces and budgets
----------------------

``clk_core`` (941 ps, or 889 ps at the 1.125 GHz grade) comes from the chip
PLL and ``pclk`` (10 ns) is asynchronous to it. Every interface is
registered next to its pins, with only a buffer between pin and register.
The budgets are the specification's, as input and output delays at the
block's pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock at the pin
     - Input and output delay, max
     - Min
   * - ``phyN_`` (PHY, south edge)
     - ``phyN_clk``, forwarded ``clk_phy`` of partition N
     - 1,500 ps
     - 0
   * - ``fab_tx_``, ``fab_rx_``, ``fab_rtx_`` (fabric, north edge)
     - ``fab_clk``, forwarded ``clk_half``
     - 850 ps
     - 0
   * - ``ring_in``, ``ring_out`` (west and east edges)
     - ``clk_core`` input
     - 470 ps
     - 0
   * - ``apb_`` (north edge, west end)
     - ``pclk`` input
     - 5,000 ps
     - 0

The PHY and fabric budgets count from the forwarded clock at its pin. Each
forwarded clock leaves from its own tree at the arrival of the port
registers it times, so a fabric or PHY register that captures on the
forwarded clock sees our outputs within the budget, and our inputs are
captured on the same edges. The ring and APB budgets count from the mean
arrival of their clock at the block's registers. ``pclk`` crosses to the
core family only through synchronizers and qualified crossings, each bounded
to one ``clk_core`` period. In ``shift`` every clock runs at 10 ns and every
port has 5 ns with a minimum of 0.

Forwarded clocks
~~~~~~~~~~~~~~~~

The forwarded clocks are generated inside the block, so the chip's timing
takes them as generated clocks of ``clk_core`` at these pins. Each leaves as
data of ``clk_core``, and its pin arrival is bounded from the ``clk_core``
pin, by the same figure at both grades. ``fab_clk`` arrives within 500 ps
(the 420 ps ceiling of ``clk_half`` and the 80 ps domain skew) and each
``phyN_clk`` within 714 ps (the ceiling of the partition's ``clk_phy``
registers, since it leaves ahead of their tree).

The model writer leaves out the arc from a clock input to an output that
carries a clock derived from it, so the view stage measures each such arc at
the port at six loads, without derates, and writes it into the timing
views. The top's views carry the arcs from ``clk_core`` to ``fab_clk`` and
to each ``phyN_clk``. The partition's views carry the arc from ``clk_core``
to ``clk_phy_out`` in the same way, and every ``phy_*`` arc against the
clock input ``clk_phy``. The view stage fails when a view lacks any of them.

.. list-table::
   :header-rows: 1

   * - Forwarded clock, arrival at its pin from the ``clk_core`` pin (SS)
     - top-route-17
     - top-route-18, release 1.0
     - top-eco-1, release 1.1
   * - ``fab_clk``
     - 410.0 ps
     - 397.2 ps
     - 397.3 ps
   * - ``phy0_clk`` to ``phy3_clk``, estimates
     - 267.0 ps (``phy0_clk``)
     - 266.4 to 272.3 ps
     - 266.5 to 272.4 ps

These arrivals come from the top's own timing, in which each partition is its
timing view. A ``phyN_clk`` arrival passes through the view's arc from
``clk_core`` to ``clk_phy_out``, so it is an estimate. ``fab_clk`` passes
through the top's own cells alone.


NoC ring
--------

``ring_out`` is ``ring_in`` delayed by exactly two ``clk_core`` cycles,
without reset, so the ring keeps running through a core-family reset. The
first stage sits at the west edge and the second at the east edge, and the
ring ports have a budget of 470 ps on each side.

The neighbours' ring stages assume 350 ps of insertion at our ring flops,
counted from the top's ``clk_core`` pin. The specification gives 350 ps as
the ceiling for every top ``clk_core`` register, so the tree is aimed just
under it, and the ring flops sit near the domain's mean and under 350 ps.
Their arrivals in release 1.0's final layout, top-route-18, from flat
timing of both levels (own-checks-18), are these.

.. list-table::
   :header-rows: 1

   * - Ring flops, from the ``clk_core`` pin
     - Least
     - Mean
     - Largest
   * - SS
     - 318.9 ps
     - 323.7 ps
     - 326.2 ps
   * - FF
     - 196.8 ps
     - 201.1 ps
     - 203.7 ps

In release 1.1 the receive mask ECO added no cell to the ring or its
clock, and its layout (top-eco-1) gave the same arrivals to within 0.1 ps
(own-checks-20).


Power and IR drop
-----------------

The static drop limit of 3% per rail is shared out as 1.5% in each
partition and 1.5% at the top, since the drops of the two levels add. Each
level's figure comes from its own whole sign-off run. The top's analysis
counts each bank at 2 mW and each partition at its own workload power,
drawn at the partition's M6 supply pins. The first two rows are from the
runs of the first sign-off, port-signoff-3 and top-signoff-2, the next two
from the closure round and the next two from release 1.1, all at
1.0625 GHz. The last four are release 2.0's layouts at both grades, each
grade from its own sign-off runs. The partition's sign-off reads its power in its own
bench's window of line rate in both directions. That window held about 410
``clk_core`` cycles in port-signoff-6 (4.77 mW), and 4,096 cycles from
port-signoff-8 on (5.59 mW). At the top's workload the same layout reads
4.99 mW (port-signoff-5).

.. list-table::
   :header-rows: 1

   * - Level
     - Power at the workload
     - Static drop, worst rail
     - Run
   * - ``rlb_port``, each
     - 5.08 mW
     - 0.46%
     - port-signoff-3
   * - ``rlb_top``, partitions and banks included
     - 83.4 mW (banks 32 mW, partitions 20.3 mW)
     - 1.32%
     - top-signoff-2
   * - ``rlb_port``, each, closure round
     - 4.77 mW
     - 0.46%
     - port-signoff-6
   * - ``rlb_top``, closure round, partitions and banks included
     - 80.2 mW (banks 32 mW, partitions 20.0 mW at 4.99 mW each)
     - 0.98%
     - top-signoff-3
   * - ``rlb_port``, each, release 1.1
     - 5.59 mW
     - 0.53%
     - port-signoff-8
   * - ``rlb_top``, release 1.1 with the receive mask ECO, partitions and
       banks included
     - 82.6 mW (banks 32 mW, partitions 22.3 mW at 5.59 mW each)
     - 0.98%
     - top-eco-signoff-2
   * - ``rlb_port``, each, release 2.0 at 1.0625 GHz
     - 5.52 mW
     - 0.65%
     - port-signoff-13
   * - ``rlb_top``, release 2.0 at 1.0625 GHz, partitions and banks included
     - 82.1 mW (banks and partitions 54.1 mW)
     - 1.00%
     - top-signoff-6
   * - ``rlb_port``, each, release 2.0 at 1.125 GHz
     - 5.85 mW
     - 0.69%
     - port-signoff-12
   * - ``rlb_top``, release 2.0 at 1.125 GHz, partitions and banks included
     - 85.0 mW (banks and partitions 55.4 mW, each partition at 5.85 mW)
     - 1.06%
     - top-signoff-7

The top's rows are estimates. Its analysis takes each partition as its
abstract, with the partition's own power drawn at its supply pins, and each
bank at 2 mW.

The supply pins are on M6 at the partition and on M7 at the top, in strap
pairs at a 10.8 um pitch centred on the core.


Views handed over
-----------------

``make views-port`` and ``make views-top`` build each level's abstract and
timing views, and ``make handoff`` gathers every view of both levels in
``build/handoff/``, with the constraints, the partition's port budgets and
the listing of crossing register pairs for each grade. Each view comes from
the level's final layout and serves both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Contents
     - Left out
   * - GDS
     - The partition's layout, and the top's with the four partitions
       merged from their own GDS
     - The banks' cells are empty, since the kit ships the bank as an
       abstract alone
   * - LEF abstract
     - Die, pins, and an obstruction over the die on every routing layer
       of the level (M1 to M6 for the partition, M1 to M7 for the top)
     - All inside wiring. The chip routes over the block on the layers
       above
   * - Liberty, SS, TT and FF
     - A timing model of the level in ``func`` at that corner, from its
       extraction, with the forwarded clocks' arcs written in
     - ``shift``, driving cells at the pins (the chip's own drivers
       count), and at the top the ``set_max_delay`` bounds on the ``pclk``
       crossings and the reset inputs, so that view is tighter than the
       layout. The bank arcs rest on the bank's typical-only timing view
       with a doubled derate and are estimates
   * - Netlist
     - The routed netlist after the level's threshold-swap stage, at the
       top with the partitions and banks as instances
     -
   * - SPEF
     - One extraction with the kit's rules, used at every corner
     - The inside of the partitions and banks at the top
   * - SDC, ``func`` and ``shift``, for each grade
     - The level's own constraints, by clock and interface, with the
       grade's values written in
     - Budgets that count from a clock's mean register arrival call the
       procedure ``at_mean_arrival``, which the sign-off command's SDC
       helpers provide. A chip flow without it takes those budgets from the
       table below
   * - Partition port budgets
     - The partition's budgets as SDC and as a table, by grade, mode and
       port group
     -
   * - Crossing listing
     - Every crossing register pair with its clock arrival difference, at
       SS and FF, from flat timing of both levels, for each grade
     -
   * - Spare map, from release 2.1
     - Every spare cell of the level, one line a cell, in
       ``build/handoff/<level>/<level>_spares.tsv``
     - At the top, the partitions' spares, which the partition's map gives

In ``shift`` the SDC holds ``scan_en`` at 1, which opens every clock gate
at its SE pin, and it says nothing more about the gates. The kit's gate
passes the rising clock edge by an arc without a condition, beside a
fall-only arc whose condition SE then makes true. OpenSTA 3.1.0 (openroad
and sta) disables the first arc in that case, so read alone there the SDC
leaves the registers behind the gates without a clock and their endpoints
unchecked, 7,016 of the top in the hand-off read-backs of releases 1.0 and
1.1 (runs/handoff.rst) and 25,296 in flat timing of both levels of release
1.0 (own-checks-19). Holding ENA at 1 instead gives the same result.
Sign-off times these registers. Our flat timing sets SE to 0 at each such
gate's own pin after reading the SDC, so that the timer takes the
unconditional arc as in ``func``, while every scan flop keeps its SE at 1.
Every register then has its clock in ``shift``. A chip flow on the same
timer needs the same step, since the SDC does not carry it.

From release 2.0 the views handed over come from the final layouts of the
normal flow, closed at 889 ps. Each level is synthesized, placed and routed
at the 1.125 GHz grade, and its threshold-swap stage writes the final
database. The whole sign-off of each level judges that one layout at both
grades (``rlb_port`` and ``rlb_port_1125``, ``rlb_top`` and
``rlb_top_1125``), and the run records name the layouts and runs.

Release 2.1 hands over both levels' views at both grades, as release 2.0
did, from the layouts of spares-route-1, which port-signoff-16 and 17 and
top-signoff-10 and 11 judge. Each level now holds groups of spare cells for
later metal revisions (Ashikaga-RLB plan, section Releases 2.1 and 2.2),
and the hand-off adds each level's spare map. ``make handoff`` puts it in
``build/handoff/<level>/<level>_spares.tsv``, as our spare check writes it
from the level's final DEF. Its columns are below.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``group``
     - Group number
   * - ``cell``
     - Instance name, ``spare_<group>_<function>``, with a copy number
       where a group holds two cells of one function
   * - ``function``
     - ``inv``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``,
       ``and4``, ``or4``, ``buf``, ``flop`` or ``tie``
   * - ``master``
     - Kit cell
   * - ``x_um``, ``y_um``
     - Lower left corner in the level's own coordinates
   * - ``orientation``
     - Row orientation
   * - ``state``
     - ``free`` while every input is on the group's tie net
       (``spare_<group>_low``) and every output is open; ``taken`` in the
       revised top's map for a cell that the revision wired in

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (spares-route-1)
     - Cells of a group
   * - ``rlb_port``
     - 7, 49 cells, 4.18 um2
     - INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AND4x1, TIELOx1, all RVT
   * - ``rlb_top``
     - 134, 1,608 cells, 187.56 um2
     - INVx1 twice, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, AND4x1,
       OR4x1, BUFx4f, TIELOx1, all RVT, and SDFHx1 in LVT

Every standard cell lies within 20 um of a group at each level. The spares
are fixed, and the combinational ones are dont_touch, so a chip flow that
reads the netlist must keep them and their tie nets. The top's spare flops
(``spare_<group>_flop``) have every input on the tie net, their clock pin
included, and sit on no scan chain, so a chip flow that lists unclocked
registers finds them. The spares add no port, arc or constraint to any
view.

Release 1.1 handed over the partition of port-route-13 and the top of
top-eco-1, the receive mask ECO on the released top of top-route-18, which
port-signoff-8 and top-eco-signoff-2 judged (runs/release-1.1.rst). Release
1.0 handed over the top of top-route-18 (runs/release-1.0.rst).


Metal-only revision of the top (release 2.2)
--------------------------------------------

Release 2.2 changes three register behaviours of the top by metal alone,
with its logic built from the top's spare cells of release 2.1. No cell is
added, moved, removed or resized, and the fill stays. The partitions keep
their 2.1 layout. The two changed constants sit in the package that is
also the partition's first file, though no partition module reads them, so
the partition's 2.1 layout is signed off again on the patched sources at
both grades (port-metal-signoff-1 and 2). The revised top is judged by
top-metal-signoff-1 and 2.

The revised top hands over these views. Each comes from its final layout and
serves both grades. ``make handoff-metal`` at commit de57a36 gathers them
in ``build/handoff-metal/``, with the flat timing's crossing listing of the
revised top at both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 2.2
   * - GDS
     - The revised top, with the four partitions merged from their 2.1 GDS
   * - Netlist and SPEF
     - The revised top's routed netlist and its extraction
   * - LEF abstract, Liberty per corner
     - Written again from the revised layout. The die, the pins, their
       order and the obstructions are those of 2.1
   * - SDC per mode and grade, the partition's budgets
     - Unchanged from 2.1
   * - Partition views
     - Those of 2.1: GDS, LEF, Liberty per corner, netlist and SPEF
   * - Spare maps
     - Both levels' maps of 2.1, and the list of the top's spares that the
       revision took, with the function each now serves and its place

The masks that may change are those of every layer that a signal wire of
the top can touch and the vias between them, M1 to M7 and V1 to V6, since
the changed nets' old wires are taken out and the new ones may use any
signal layer. The base layers, V7, M8, V8, M9 and every supply shape are
those of 2.1, and the frozen check of the revision's sign-off holds the
base layers, V7, M8, V8 and M9 to 2.1's.

Software sees the changes below. Ashikaga-RLB interfaces, section
Registers, gives the register detail.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 2.1
     - Release 2.2
   * - ID
     - 0x524C4201
     - 0x524C4202
   * - GAP_TIMEOUT at power-up
     - 0x0400, 1,024 ``clk_half`` cycles
     - 0x0200, 512 ``clk_half`` cycles
   * - RTX_REQUESTS
     - Wraps at 16 bits
     - Stops at 0xFFFF and stays there until a core-family reset clears it

ID's low byte is the layout revision, so software tells the two revisions
apart by it. With the default timeout, retransmit requests start 512
``clk_half`` cycles after a gap opens (963.6 ns at 1.0625 GHz, 910.3 ns at
1.125 GHz), before software has written GAP_TIMEOUT. A write, and either
reset alone, behaves as before. RTX_REQUESTS at 0xFFFF reads as 65,535
requests or more since the last core-family reset. A ``presetn`` reset
alone does not clear it. The other counters keep wrapping.


Release 2.3: repairs at the ports
---------------------------------

Release 2.3 is a new layout of both levels, so every mask changes. It
repairs four behaviours at the pins (Ashikaga-RLB plan, section Release
2.3) and keeps release 2.2's register behaviours. ``make handoff`` gathers
both levels' views at both grades in ``build/handoff/``, as for release 2.1,
with both levels' spare maps. The partition's port budgets and the SDC files
are those of release 2.1.

What integration sees differently from release 2.2:

- An APB access that a ``presetn`` pulse does not cut completes normally,
  and it is carried out once. After a pulse that the ``pclk`` side sees as
  an access completes, the next access gets its own response.
- ``fab_clk`` and the lane clocks never carry a phase shorter than nominal
  around a core-family reset, however ``rst_n`` pulses are spaced.
- A partition that loses a beat to a full transmit queue drops the rest of
  that flit, which the top never causes.

ID still reads 0x524C4202, because release 2.2's register changes are
folded in as they stood, so software cannot tell release 2.3 from release
2.2 by ID.


Partition port budgets
----------------------

The partition's budgets are derived from the top's in Ashikaga-RLB plan,
section Partition port budgets. Top-facing ports on ``clk_core`` count from
the partition's mean register arrival, PHY ports from the ``clk_phy`` port,
and ``clk_phy_out`` from the ``clk_core`` pin. They are input and output
delays in ps, the same at every corner. They are handed over for both
grades, and only the ``func`` bound on ``clk_phy_out`` follows the period.
In the final layouts (grade-route-6) the top's data reach the partition's
inputs no sooner than 15.0 ps after its mean register arrival in ``func``
and 10.3 ps in ``shift`` at FF, and every path across the boundary keeps at
least 23.3 ps of setup at SS at 889 ps in the flat timing (own-checks-24).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max
     - Output max
     - Input min
     - Output min
   * - ``rx_``, ``tx_``, ``cfg_``, ``stat_``, resets, test
     - ``clk_core``, mean register arrival
     - 620
     - 620
     - -15
     - -20
   * - ``phy_rx_``
     - ``clk_phy`` port
     - 1,530
     -
     - 0
     -
   * - ``phy_tx_``
     - ``clk_phy`` port
     -
     - 1,630
     -
     - 0
   * - ``clk_phy_out``, 1.0625 GHz
     - ``clk_core`` pin
     -
     - 777
     -
     - 0
   * - ``clk_phy_out``, 1.125 GHz grade
     - ``clk_core`` pin
     -
     - 727
     -
     - 0
   * - Every port but ``clk_phy_out``, ``shift``
     - Mean register arrival of its clock
     - 5,000
     - 5,000
     - 0
     - 0
   * - ``clk_phy_out``, ``shift``
     - ``clk_core`` pin
     -
     - 4,615
     -
     - 0

The top holds its side of each budget. Its routed stage and its
threshold-swap stage measure every partition input against the minimum, as
the least data arrival less the partition's clock pin arrival and its own
mean insertion, and stop when one is missed.

These budgets rest on estimates of wire and tree delay. Our flat timing
reads both levels' netlists and extractions together and times every path
across the boundary with the real clock arrivals on both sides, at each
grade. It passed on the layouts of the first sign-off (own-checks-17), and
on release 1.0's final layouts (own-checks-18) it read worst setup
+48.4 ps at SS and worst hold +1.6 ps at FF in func, with hold on the paths
across the boundary at +13.9 ps at FF and inside the partitions at
+8.4 ps. With the registers behind the clock gates timed in ``shift`` as
well (own-checks-19), shift read worst setup +256.1 ps at SS and worst hold
+1.6 ps at FF, on the same hold path as func. On release 1.1's layouts func
setup read +13.4 ps at SS (own-checks-20).
These figures are estimates, since the paths to and from the banks among
them rest on the bank's typical-only timing view under a doubled derate. The
worst paths themselves do not pass through a bank.
