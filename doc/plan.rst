Ashikaga-RLB plan
=================

Ashikaga-RLB sprays flits from the fabric over four 68 Gb/s lanes and puts
the flits that arrive back in order for each source peer. Sixteen copies
serve one accelerator, one for each scale-up link group. The block is built
in ASAP7 for 1.0625 GHz at the slow corner. A 384-bit segment of the die's
NoC ring also passes through it from west to east.

The ports, flit format, registers and receive rules are specified in
Ashikaga-RLB interfaces.


Design
------

Levels
~~~~~~

The design has two levels. The top level ``rlb_top`` holds its own logic,
sixteen SRAM banks and four copies of the hardened port partition
``rlb_port`` (instances ``u_port0`` at the west to ``u_port3`` at the east).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Macros
     - Signal layers
     - Utilization
   * - ``rlb_port``, placed four times
     - 21,000 each
     - none
     - M1 to M6
     - 58%
   * - ``rlb_top``, own logic
     - 19,000
     - 16 banks
     - M1 to M7
     - 52%

The cell counts are planning estimates for 103,000 placed cells in all.
The number of tracked peers ``NUM_PEERS`` sets the size. We plan 32 and
accept 16 to 32. It is set once, after the first synthesis, to the value
whose total comes nearest 103,000 placed cells. At 17 to 32 peers the banks
are ``fakeregfile_128x64``, and at exactly 16 they are
``fakeregfile_64x64``.

Partition units
~~~~~~~~~~~~~~~

Each partition serves one lane. It gears the lane's 256-bit PHY words 4:1
to 64-bit beats on ``clk_core``, checks or generates CRC-32, and fills the
header fields that belong to the sender.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``port_clocks``
     - ``clk_core``
     - Divides by four with a scan bypass and drives ``clk_phy_out``
   * - ``rx_gearbox``
     - ``clk_phy`` to ``clk_core``
     - Splits each PHY word into four beats and frames flits by ``sof``
   * - ``rx_check``
     - ``clk_core``
     - Checks CRC-32 and reads the header fields
   * - ``rx_skid``
     - ``clk_core``
     - Holds beats in flops while ``rx_ready`` is low, so the PHY is never
       stalled
   * - ``tx_queue``
     - ``clk_core``
     - 16-beat transmit queue in flops, occupancy reported to the top
   * - ``tx_build``
     - ``clk_core``
     - Fills the source, session, sequence and restart fields and generates
       CRC-32
   * - ``tx_gearbox``
     - ``clk_core`` to ``clk_phy``
     - Packs four beats into one PHY word with ``sof`` on word 0

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``top_clocks``
     - ``clk_core``
     - Divides by two with a scan bypass, forwards ``fab_clk``, holds the
       reset synchronizers and the reset sequencer
   * - ``apb_regs``
     - ``pclk``
     - APB registers, with requests to the core side and status back by
       handshake
   * - ``spray``
     - ``clk_half``
     - Takes fabric flits, numbers them per destination and picks the
       least-occupied enabled port
   * - ``tx_stage``
     - ``clk_half`` to ``clk_core``
     - One flit per port, staged as eight beat slices and sent as eight beats
   * - ``rx_assemble``
     - ``clk_core``
     - Two flit buffers per port, each of eight beat slices
   * - ``bank_write``
     - ``clk_core`` to ``clk_half``
     - Round robin over the ports' full buffers, one flit per bank group per
       ``clk_half`` cycle
   * - ``reorder``
     - ``clk_half``
     - Receive state of every source, at most one release per cycle
   * - ``retransmit``
     - ``clk_half``
     - Queues gap timeouts to the ``fab_rtx_`` port
   * - ``fabric_out``
     - ``clk_half``
     - Bank read data to the fabric output register, with a skid for
       ``fab_rx_ready``
   * - ``ring``
     - ``clk_core``
     - Two 384-bit stages without reset, one at the west edge and one at the
       east edge

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used in
   * - ``clk_core``
     - Top input from the chip PLL
     - 941 ps
     - Both levels
   * - ``clk_half``
     - ``clk_core`` divided by two at the top
     - 1,882 ps
     - Top
   * - ``clk_phy``
     - ``clk_core`` divided by four in each partition
     - 3,764 ps
     - Both levels (``clk_phy0`` to ``clk_phy3`` at the top)
   * - ``pclk``
     - Top input, asynchronous to the rest
     - 10 ns
     - Top
   * - ``fab_clk``
     - ``clk_half`` forwarded on a top output
     - 1,882 ps
     - Fabric interface
   * - ``phy0_clk`` to ``phy3_clk``
     - Each partition's ``clk_phy`` forwarded to its lane
     - 3,764 ps
     - PHY interface

``clk_core``, ``clk_half`` and ``clk_phy`` form one synchronous family. No
multicycle or false path is used between them, so every gearbox, staging
and bank-write transfer between ``clk_core`` and a divided clock is timed in
one 941 ps period, whichever side launches. ``pclk`` crosses only through
two-flop synchronizers (``rlb_sync``) and held-data crossings, each bounded
by ``set_max_delay`` of one ``clk_core`` period.

Each divider is a counter and an output register, held at 0 while its
divider reset is asserted. When the reset is released, ``clk_half`` and
every ``clk_phy`` rise on the same ``clk_core`` edge, so each ``clk_phy``
edge falls on every other ``clk_half`` rising edge. The gearboxes count
their beats from the cycle in which the domain reset ends and rely on this
phase.

A port timed on a divided clock gets that clock at the boundary. Each
partition's divider output leaves on ``clk_phy_out`` and comes back on its
clock input ``clk_phy`` through a top buffer (``rlb_clock_buffer``) in the
south strip. The same top net ``clk_phyN`` drives ``phyN_clk`` to the PHY.
The partition's PHY registers are therefore clocked from a port, and its
Liberty view carries every ``phy_*`` arc against ``clk_phy``.

Memories
~~~~~~~~

The payload sits in sixteen two-port banks in two groups of eight. The
parity of the sequence number selects the group, and the address is
``{source, seq[2:1]}``. Bank ``i`` of a group holds beat ``i`` of every
flit, so one word across a group is one flit. Both ports of every bank run
on ``clk_half``, and each group's ``wclk`` and ``rclk`` pass through their
own clock gate. The banks sit behind the wrapper ``rlb_bank``. The model
that ships with the kit has the wrong ports, so simulation and sign-off use
a model written for the project.


Normal operation
----------------

Transmit
~~~~~~~~

``spray`` takes one fabric flit per ``clk_half`` cycle. It numbers a flit
from the counter of its destination, or keeps the number of a resend, and
hands the flit to the enabled port whose ``tx_stage`` is free and whose
transmit queue reports the fewest beats. ``tx_stage`` sends the flit to its
partition as eight beats on consecutive ``clk_core`` cycles once the queue
has room for all eight. The partition's ``tx_build`` writes the source,
session, sequence and restart fields into beat 0 and the CRC into beat 7,
and ``tx_gearbox`` sends the flit as two PHY words. Four lanes at one flit
per four ``clk_half`` cycles each carry one flit per ``clk_half`` cycle,
which is the fabric rate (272 Gb/s).

Receive
~~~~~~~

A lane delivers one 256-bit word per ``clk_phy`` cycle, which is exactly one
64-bit beat per ``clk_core`` cycle. The partition link to the top therefore
runs at line rate and has no spare cycles to catch up after a stall. The
gearbox frames each flit from the ``sof`` bit, ``rx_check`` marks a CRC
mismatch on the last beat, and the beats pass to ``rx_assemble`` at the top.
Each port has two flit buffers there, so one full buffer can wait for
``bank_write`` while the next flit arrives, and ``rx_ready`` stays high at
line rate. ``bank_write`` grants the ports' full buffers in round robin, at
most one flit per bank group per ``clk_half`` cycle. The testbench's
workload run on the complete RTL (the simulator in four states, seed 1)
carried 1,000 flits per 1,000 ``clk_half`` cycles in each direction.

Reorder
~~~~~~~

``reorder`` keeps, for every source, the expected sequence number, an
eight-slot window bitmap, a gap timer and the flags of the receive rules.
At the bank-write grant each flit is written into the window, dropped as old
or duplicate, or dropped as beyond the window. When the expected flit is
held, it is read from the bank and released to the fabric, and the window
moves on by one. At most one flit is released per ``clk_half`` cycle over
all sources. A slot is set in the bitmap when its write has completed, and
a release reads the bank no earlier than the next ``clk_half`` cycle.

Retransmit
~~~~~~~~~~

A gap that outlives the programmed timeout queues a retransmit request
carrying the source and its expected number. The request asks the source's
fabric to resend from that number on. The receive rules in Ashikaga-RLB
interfaces, section Receive rules, state when the timer runs and how
requests are queued.

Ring
~~~~

``ring_out`` is ``ring_in`` delayed by two ``clk_core`` cycles. Stage 1 is a
column of flops at the west edge of the band and stage 2 a column at the
east edge. The stages have no reset and keep running through a core reset.

Receive latency
~~~~~~~~~~~~~~~

The limit is 28 ``clk_core`` cycles for an in-order flit without
contention, from word 0 at the partition's PHY pins to ``fab_rx_valid``
with that flit. The table counts the RTL's pipeline.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles
   * - Word 0 captured on the next ``clk_phy`` edge
     - up to 4
   * - Gearbox, beats 0 to 3 and then word 1's beats 4 to 7
     - 8
   * - CRC check and field read
     - 2
   * - Skid buffer (bypassed when empty) and partition output register
     - 1
   * - Top input register, flit complete
     - 1
   * - Wait for a ``clk_half`` edge, bank-write grant registered
     - 1 or 2
   * - Bank write and receive state update
     - 2
   * - Release decision and bank read
     - 2
   * - Fabric output register
     - 2
   * - Total
     - up to 24

The four cycles left are the margin for retiming during timing closure.
The testbench's latency run measured 24 cycles in the same set of runs.


Resets
------

Every flop has a synchronous reset or none, since ASAP7 scan flops have no
reset pin. ``rst_n`` resets the core family and ``presetn`` the APB side.
Each is an asynchronous input brought into its domain by a two-flop
synchronizer at the top.

Reset sequencer
~~~~~~~~~~~~~~~

A sequencer on ``clk_core`` drives two registered signals to the top's
units and to every partition, over pipelines of equal depth: a domain reset
and a divider reset. On entry the domain reset asserts first and the
dividers are held 8 ``clk_core`` cycles later. On exit the dividers start
first and the domain reset ends 8 cycles later. Every divided domain
therefore sees at least two of its own edges in reset at each end, all five
dividers start in the same cycle and in a fixed phase, and each gearbox
counts its beats from the cycle in which the domain reset ends. ``fab_clk``
and the ``phyN_clk`` outputs stop low while the dividers are held, after
their valid outputs have been driven low.

A synchronized ``rst_n`` that is low in even one cycle runs the whole
sequence, so the domain reset lasts at least 17 ``clk_core`` cycles (8 to
enter, at least 1 held, 8 to leave). Entry waits until the lane phase counter
is 3, at most 3 cycles, so the domain reset changes only on the ``clk_core``
edge ahead of a ``clk_phy`` edge and no divided-clock flop sees it change on
its own edge. The top's units and the partitions' internal resets are
released on the same edge.

Core-family reset alone
~~~~~~~~~~~~~~~~~~~~~~~

A core-family reset clears all traffic state. Flits held in queues, skid
buffers, flit buffers and banks are lost, the sequence counters return to 0,
every source becomes unsynchronized, and the status counters are cleared.
The configuration in force and the APB side keep their values, and the
session number steps by one at the end of the reset. The ring keeps running.
The lanes see no valid word and no clock edge until the dividers start
again.

``presetn`` alone
~~~~~~~~~~~~~~~~~

A ``presetn`` reset clears the APB side only. Traffic continues with the
configuration in force. The core side ignores the request toggle while the
synchronized ``presetn`` is asserted and for two ``clk_core`` cycles after,
so the reset of the toggle is never taken for a write.

Power-up
~~~~~~~~

The configuration in force is loaded with its defaults in every
``clk_core`` cycle in which the synchronized ``presetn`` is asserted while
the core family is in reset, as seen either at the ``rst_n`` synchronizer
or in the sequenced domain reset. The synchronizer counts because the
sequenced reset starts up to about 9 cycles after ``rst_n`` falls.
Power-up therefore requires both resets to overlap for at least 4
``clk_core`` cycles and 4 ``pclk`` cycles. Either reset alone keeps the
configuration.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.
``fab_tx_ready`` and every partition ``rx_ready`` are low, a partition
ignores ``tx_valid``, and an APB access to a core-side register completes
with ``apb_pslverr`` set. The exact cases are given in Ashikaga-RLB
interfaces, section APB access.


Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As above
   * - ``shift``
     - 1
     - 1
     - Every clock at 10 ns, dividers bypassed

Every flop is a scan flop. In test mode each divided clock is ``clk_core``,
selected by the wrapper ``rlb_clock_mux``, whose kit cells give the
constraints a fixed pin to name. Clock gates are ``ICGx1`` behind the
wrapper ``rlb_clock_gate``, with ``SE`` on ``scan_en``, so every gated flop
shifts. A partition has four chains and the top eight of its own, with the
``pclk`` flops on chain 7. The chains are stitched by location after the
first global placement, and none ends on the first stage of a
synchronizer. Top chain 8 + 4p + c runs through chain c of partition p.

Our scan shift check simulated every chain of the placed netlists of both
levels and traced it through the netlist, and the two agreed on length and
polarity. The placed netlists then held 26,595 scan flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
   * - ``rlb_port``
     - 0 to 3
     - 855 to 856
   * - ``rlb_top``
     - 0 to 6
     - 1,830 to 1,831
   * - ``rlb_top``
     - 7 (``pclk``)
     - 97

Some chains pass through repair inverters, so whether a chain's output is
inverted is read from the netlist for each chain.


Floorplan
---------

The die is about twice as wide as tall. The four partitions sit in a row
along the south edge, above a strip of top rows that holds the top's PHY
port buffers and the ``clk_phy`` loop buffers. The top's own logic and the
banks share the band above the partitions. The lanes have their pins on the
south edge, the fabric and APB on the north edge (APB at its west end), and
the ring runs from the west edge to the east edge within the band.

The partitions block M1 to M6 and M7 runs vertically, so all of the top's
horizontal wiring runs in the band. The band is laid out in eight slice
columns, one for each beat. Column ``i`` holds the even and odd bank of
beat ``i`` side by side with their pin edges facing a shared channel, beat
``i`` of every port's two receive buffers and transmit stage, and beat
``i`` of the fabric input and output registers. Column ``i`` sits under the
``fab_tx_data`` and ``fab_rx_data`` pins of beat ``i``. Only the ports'
beat buses and the ring cross the band horizontally. ``spray``,
``reorder``, ``retransmit`` and ``apb_regs`` sit along the north edge. Ring
stage 1 is a column at the west edge and stage 2 a column at the east edge.

Inside a partition the PHY registers line the south edge, the gearboxes and
CRC units sit in the middle, and the queue, skid buffer and top-facing
registers line the north edge. ``clk_core`` enters at the centre of the
north edge, and the divider sits at the centre of the south edge beside
``clk_phy_out`` and ``clk_phy``.

Band height
~~~~~~~~~~~

The band height comes from a track count across its busiest vertical cut.
Every receive and transmit beat bus runs from its partition to all eight
columns, so each of them and the ring cross any cut inside the band.

.. list-table::
   :header-rows: 1

   * - Wires across a cut
     - Count
   * - Ring
     - 384
   * - Four partitions' north-edge pins (``rx_`` 68, ``tx_`` 84, ``cfg_`` 9,
       ``stat_`` 2, resets 2)
     - 660
   * - Total
     - 1,044

The horizontal layers of the top are M2, M4 and M6. The platform's track
grid gives M2 seven tracks in each 0.27 um row, one of which lies under the
supply rail, so we count six (22.2 tracks per um). M4 has a pitch of
0.048 um (20.8 per um) and M6 a pitch of 0.064 um in the technology LEF
(15.6 per um). The top's M6 strap pairs (0.288 um wide, 0.096 um apart, at a
10.8 um pitch) take 12 tracks in each pitch, which leaves 14.5 M6 tracks per
um. We use at most 70% of the tracks.

The banks block M1 to M4 over their full height of 33.6 um, so a cut through
a bank pair has only M6 there. That part of the band carries
33.6 x 14.5 x 0.7 = 341 wires. The rows beside the banks carry
(22.2 + 20.8 + 14.5) x 0.7 = 40.3 wires per um, so the other 703 wires need
17.4 um. The band must therefore be at least 33.6 + 17.4 = 51.0 um tall,
which is 51.30 um in whole pairs of rows. The first placement run counted
1,056 wires and 51.84 um, before three unused status outputs left the
partition. At exactly 16 peers the banks are
28.0 um tall and the minimum falls. The outline below gives the band more
height than this, so the area sets the band and the track count only bounds
it.

Cell area
~~~~~~~~~

The cell areas below are planning estimates from the planned cell counts.
We count a scan flop at 0.365 um2 (``SDFHx1``) and any other cell at
0.10 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Other cells
     - Cell area
     - Utilization
     - Area needed
   * - ``rlb_port``
     - 3,300
     - 17,700
     - 2,970 um2
     - 58%
     - 5,120 um2
   * - ``rlb_top`` own logic
     - 10,500
     - 8,500
     - 4,680 um2
     - 52%
     - 9,000 um2
   * - Sixteen banks
     -
     -
     - 4,490 um2
     - 52%
     - 8,640 um2

The partition's flops are mostly the PHY registers, the gearboxes, the skid
buffer and the transmit queue. The top's are mostly the flit buffers
(4,096 bits), the transmit stages (2,048), the fabric registers, the ring
(768) and the receive state of 32 sources. A trial synthesis of the
partition alone (slow corner, RVT and LVT cells) gave 8,038 cells, 3,425 of
them flops, in 1,395 um2. The partition does not depend on ``NUM_PEERS``,
so its figure stands at every accepted size, and the planned 21,000 cells
were high. A trial synthesis of the whole top, with the partitions as
black boxes, at the slow corner with RVT cells, gave 45,414 cells (12,879
flops) at 32 peers and 33,222 at 16 peers, the 16 banks included. The top's
own logic is thus more than twice the planned 19,000 at 32 peers. The
flit buffers and their write-data select (about 12,600 cells) and the
reorder unit (about 14,600) are the largest parts. With four partitions of
7,884 cells the total is about 77,000 cells at 32 peers and 65,000 at 16,
so the rule for ``NUM_PEERS`` points to 32, before placement adds its
buffers. After placement the top on the complete RTL held 59,875 cells and
each partition 8,181, 92,599 in all, of which 5.6% are SLVT cells against
the limit of 28%. The first synthesis
of both levels replaces these estimates and sets ``NUM_PEERS``.

Outline
~~~~~~~

The die area is the four partitions at 58% and the top's cells and banks at
52%, and the die is twice as wide as tall. Utilization is read on the
placed design, after placement and its repair and before the clock tree. It
counts taps and, at the top, the banks, over the top's area, which is the
die less the partition footprints. The routed figure is reported beside it.
The partitions fill the width less a margin of two rows at each side and
three channels of at least 2.16 um. The height is a margin of two rows at
each end, the south strip (8 rows, 2.16 um), the partition height and the
band. The die grows in steps of 1% until the band reaches its track minimum
and the top's area fits at 52%. With the planning estimates the top's
utilization over the die less the partitions comes out at 51%, and the
resulting sizes are given under Sizes and margins.

A ring column of 4.32 um at each end of the band holds its 384 flops at
52%. Each slice column is then about 34 um wide, which holds a bank pair
(16.7 um) and the 12.5 um channel between their pin edges, with one
vertical M3 or M5 track at 70% for each signal pin of both banks. The even
bank of each pair is mirrored so its pins face east, and the odd bank keeps
its pins on the west. The banks' y position is a multiple of 2.16 um, so
their M4 pins stay on tracks. The outline is an estimate to be replaced by
the first synthesis and placement, and it joins the limits at RTL freeze.

First placement
~~~~~~~~~~~~~~~

The first placement run at both levels took the partition from the
synthesis of its committed RTL (7,884 cells, 3,425 flops, 1,478 um2) and
the top from a synthesis in which a stand-in took the place of the reorder
unit, which was not written yet (35,415 cells, 13,035 flops). The top's
figures are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planning estimate
     - First placement run
   * - Partition die
     - 68.0 um x 78.3 um
     - 65.0 um x 49.7 um
   * - Partition utilization, placed
     - 58%
     - 57.2%
   * - Top die
     - 279.9 um x 139.9 um
     - 267.8 um x 133.9 um
   * - Top utilization, die less partitions, planned and placed
     - 51%
     - 50.9% and 56.8%
   * - Channel between partitions
     - 2.2 um
     - 2.23 um
   * - Band height
     - 58.3 um
     - 81.0 um
   * - Ring column
     - 4.32 um
     - 3.46 um
   * - Slice column pitch
     - about 34 um
     - 32.5 um

The partition came out far smaller than planned, so the partitions are
shorter and the band is taller than the track count needs. The band's
height is set by the top's area, not by its tracks. The run's first global
route of the top found its busiest cut at x = 128.16 um, through a bank of
beat 3, with 1,944 wires against 3,239 free tracks (60%) and no overflow
in the band or anywhere else. That count includes the band's local nets,
which is why it is above the 1,056 wires that run planned. Placement repair
added about 18% to the top's cell area, mostly buffers on long wires and
scan ports, which is why the placed utilization exceeds the planned one.
A later top placement on the complete RTL reached 57.6%, which our
utilization check fails against the specification's 52%. That placement
stage also stopped on three unconstrained endpoints, so it is not a
finished run.

Routed partition
~~~~~~~~~~~~~~~~

The partition has been taken through its clock tree, routing, fill, GDS
and views. The figures below come from its final routed run so far, on a
die of 66.1 um x 48.6 um from the outline plan rerun on the top's complete
netlist, checked with the sign-off groups for slack, clocks, electrical
rules, constraints, exceptions, placement, routing and the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, hold cells included
     - 12,225 (3,808 hold cells)
   * - Cell area
     - 2,118.7 um2
   * - Utilization, routed
     - 68.8%
   * - Wire length
     - 52.2 mm
   * - Worst setup slack, ``func``, slow, typical and fast corners
     - +5.8, +44.0 and +62.6 ps
   * - Worst hold slack, ``func`` at the fast corner
     - -17.9 ps (89 endpoints)
   * - Global route overflow and router violations
     - 0 and 0
   * - Sign-off groups passed
     - placement, grid, routing, electrical, clocks, constraints, sdc,
       exceptions
   * - Sign-off group failed
     - slack

Hold padding on the 258 PHY inputs and the top-facing inputs raised the
routed utilization to 68.8%, against 58% planned for the placed design. The
89 hold misses are top-facing inputs whose window under the partition's
port budgets is about 25 to 30 ps too short, and the output ``clk_phy_out``
misses both setup and hold in mode ``shift`` under the 5 ns entry that
covers every port in that mode. Both are budget questions still open.

Pins
~~~~

The south edge holds 2,068 lane pins (four lanes of 258 inputs, 258 outputs
and a clock), each placed straight under the partition pin it feeds. The
north edge holds about 1,200 fabric, APB, clock, reset and test pins, with
the fabric data of beat ``i`` over column ``i``, APB at the west end and
the clocks and resets at the centre. The ring's 384 pins on each side edge
lie on M4 within the band's height.

A partition's pins are on M5. On its south edge the ``phy_rx_`` pins take
the west half, the ``phy_tx_`` pins the east half, and ``clk_phy_out`` and
``clk_phy`` the centre. On its north edge ``rx_``, ``stat_`` and the resets
lie west of ``clk_core`` at the centre, and ``cfg_``, ``tx_`` and the test
pins lie east of it. Each scan pin sits over its chain's stripe.


Clock tree
----------

Insertion delay is measured from the top's ``clk_core`` pin at the slow
corner. The stated insertion delays cannot all be met as exact values
together with the 100 ps hierarchy skew and the 80 ps divided-clock skew.
We read them as ceilings and hold the skew targets as binding.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Plan
     - Stated bound
   * - Top ``clk_core`` flops, ring flops included
     - 350 ps
     - 350 ps
   * - Top ``clk_half`` flops
     - 350 to 420 ps, within 80 ps of the ``clk_core`` flops they exchange
       data with
     - 420 ps
   * - Partition ``clk_core`` flops
     - Within 100 ps of the top flops they exchange data with
     - at most 595 ps
   * - Partition ``clk_phy`` flops
     - Within 80 ps of the partition's ``clk_core`` flops they exchange
       data with
     - at most 714 ps

The ring flops stay at 350 ps because the neighbouring blocks' ring stages
assume it.

Each divider is clocked from the first level of its tree, so the divided
trees start early by about the divider's clock-to-output delay and, for
``clk_phy``, the loop through the south strip. This early start is the fix
for the hold and setup conflict on ``clk_core`` to ``clk_phy`` transfers,
not added margin. In the partition the divider's output flop and the clock
select's bypass input hang on the net of the ``clk_core`` pin, ahead of the
tree, and delay buffers ahead of the ``clk_core`` root bring the crossing
registers of the two clocks close together. Forwarded clocks leave from
their own tree at the arrival of the port registers they time.

The ``clk_phy`` loop has a budget of 160 ps at the slow corner, counted from
the partition's ``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - Loop segment
     - ps
   * - First tree level to the divider at the south centre
     - 50
   * - Divider clock-to-output
     - 55
   * - Clock select
     - 20
   * - Partition pin
     - 10
   * - Top buffer in the south strip and its wire
     - 25
   * - Total
     - 160

The partition's constraints give ``clk_phy`` this value as its source
latency. It is a budget, to be replaced by the measured arrival, and flat
timing checks it. In the partition's final routed run ``clk_phy_out`` left
its pin 115.5 ps after the ``clk_core`` pin at the slow corner (mean), about
141 ps with the top's buffer, so the budget is pessimistic by about 20 ps.

The same run measured these arrivals from the partition's ``clk_core`` pin
(means). The crossing gap is the largest arrival difference between
crossing registers of ``clk_core`` and ``clk_phy``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Partition ``clk_core`` registers
     - 215.5 ps (skew 6.4 ps)
     - 124.9 ps (skew 5.8 ps)
   * - Partition ``clk_phy`` registers, loop budget included
     - 257.8 ps (skew 4.5 ps)
     - 147.7 ps (skew 4.3 ps)
   * - Crossing gap, ``func``
     - 47.2 ps
     - 25.8 ps
   * - Crossing gap, ``shift``
     -
     - 13.2 ps

Two BUFx12 delay buffers ahead of the ``clk_core`` root set that gap. Each
such buffer also lengthens the derated clock path at both ends of every
port path, so the flow adds only as many as a mean gap of 50 ps needs. To
keep the partition's ``clk_core`` registers within 100 ps of the top's at
350 ps, the top's clock must reach the partition pin between about 35 and
235 ps after the top's own pin.

Every crossing between ``clk_core`` and a divided clock has one 941 ps
period, less the setup uncertainty of the capturing clock (3% of its
period) and up to 80 ps of skew. That leaves 833 ps for clock-to-output,
logic and setup where ``clk_core`` captures, 805 ps where ``clk_half``
captures and 748 ps where ``clk_phy`` captures. Our own scripts list
every crossing register pair with its arrival difference and measure skew
and insertion delay at both levels.


Power
-----

The partition grid uses M1 and M2 rails with M5 and M6 straps at a
10.8 um pitch, and its supply pins are on M6. At the partition's power
density this pitch keeps the rail drop between straps near 1 mV. The top
grid has the same rails and straps in its own area and adds M7 straps,
0.544 um wide at 10.8 um over the whole die, which reach the partitions' M6
pins and are the top's supply pins. The top's strap pairs of every layer
and the partition's M6 pairs are centred on the core, so that the cells
along the edges lie within about half a pitch of a strap, and the M5 straps
are 0.216 um wide at both levels. Each bank has a grid of its own with M5
straps at a 2.7 um pitch over its M4 supply pins, joined to M6. The vias
between M6 and M7 straps use a cut pitch of 0.34 um by 0.08 um, which the
kit's spacing rule needs.

The static drop limit of 3% per rail is shared out because the drops of the
two levels add. A partition may drop 1.5% from its M6 pins, and the top may
drop 1.5% from its M7 pins to every cell, bank and partition pin. The top's
analysis counts each bank at 2 mW, through ``macro_mw`` for the bank in use
and a power view whose internal power is zero. It counts each partition
with its own measured workload power, drawn at the partition's M6 supply
pins, so the partition current through the top's straps is part of the
top's figure. The sixteen banks draw 32 mW in all, and each partition
5.08 mW at the workload (run port-signoff-3).


Sizes and margins
-----------------

The floorplan sizes are derived under Floorplan, beside the figures of the
first placement run. The other main sizes and margins are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Receive latency
     - up to 24 of 28 ``clk_core`` cycles
     - Count above
   * - Receive skid depth
     - 8 beats
     - ``rx_ready`` round trip, below
   * - Static drop
     - 1.5% in a partition, 1.5% at the top
     - Split of 3%
   * - Insertion delay and skew
     - As in the clock tree table
     - Plan
   * - Divided-clock transfer
     - 748 to 833 ps for data after uncertainty and skew
     - One ``clk_core`` period

The receive skid is sized from the ``rx_ready`` round trip. ``rx_ready``
leaves a top register and is registered again at the partition pin, so a
beat can still leave the partition in the cycle in which ``rx_ready``
falls and in the one after. The skid must hold those beats and every later
beat of a flit it has started, because a flit is never cut, so it holds one
whole flit (8 beats).
A new flit is taken only while at most one beat is held, and otherwise it
is dropped whole. The link runs at line rate, so held beats drain only while
the lane idles, which is why the top keeps ``rx_ready`` high with two flit
buffers per port.
