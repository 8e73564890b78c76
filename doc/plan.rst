Ashikaga-RLB plan
=================

Ashikaga-RLB sprays flits from the fabric over four 68 Gb/s lanes and puts
the flits that arrive back in order for each source peer. Sixteen copies
serve one accelerator, one for each scale-up link group. The block is built
in ASAP7 for 1.0625 GHz at the slow corner. From release 2.0 the same
layout also serves a 1.125 GHz grade, at which each lane carries 72 Gb/s
(section Release 2.0: the 1.125 GHz grade). Release 2.1 places spare cells
in both levels, and release 2.2 is a metal-only revision of the top built
from them (section Releases 2.1 and 2.2). A 384-bit segment of the die's
NoC ring also passes through the block from west to east.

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
     - Macros
     - Signal layers
     - Utilization, placed
   * - ``rlb_port``, placed four times
     - none
     - M1 to M6
     - 58%
   * - ``rlb_top``, own logic
     - 16 banks
     - M1 to M7
     - 52%

The number of tracked peers ``NUM_PEERS`` sets the size. The specification
plans 32 and accepts 16 to 32, to be set after the first synthesis to the
value whose total comes nearest the first estimate of 103,000 placed cells.
Every value in the accepted range falls below that estimate. The first
synthesis gave 73,230 cells at 32 peers and a trial run 62,895 at 16
(synth-1), and
placement grows the top's cells by about a fifth (21.4% in top-route-17),
which puts 32 peers near 82,000 placed cells. The largest value therefore
comes nearest, so the design is built at ``NUM_PEERS`` = 32 with the
``fakeregfile_128x64`` banks. We add no logic to reach the estimate.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``rlb_port``, each
     - ``rlb_top``, own logic and banks
     - Design
   * - First estimate
     - 21,000
     - 19,000
     - 103,000 placed
   * - First synthesis (synth-1)
     - 7,884
     - 41,694
     - 73,230
   * - Synthesis at RTL freeze
     - 7,870
     - 39,821
     - 71,301
   * - Final layout of the first sign-off (port-signoff-3, top-signoff-2)
     - 11,679
     - 79,709
     - 126,425
   * - Placed design of the closure round (port-route-13, top-route-18)
     - 8,157
     - 58,013
     - 90,641
   * - Final layout of the closure round (port-route-13, top-route-18)
     - 10,285
     - 70,444
     - 111,584

The partition does not depend on ``NUM_PEERS`` and came out at well under
half its estimate, mostly its 3,425 registers. The top came out at twice its
estimate, with 4,096 receive buffer registers, a 1,024-bit bank-write select
and the reorder state of 32 sources. From synthesis to the final layout of
the first sign-off the top doubled, by 27,006 repair cells, 9,331 hold
cells, 1,781 port buffers and 755 tree buffers, and the partition grew by
3,325 hold cells and a few hundred others (cells-by-class). The closure
round cuts the hold padding at its causes (Clock tree, Partition port
budgets) and sizes the top from its placed cells (Outline). Fill and taps
are left out of every count.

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
     - Period, 1.0625 GHz
     - Period, 1.125 GHz grade
     - Used in
   * - ``clk_core``
     - Top input from the chip PLL
     - 941 ps
     - 889 ps
     - Both levels
   * - ``clk_half``
     - ``clk_core`` divided by two at the top
     - 1,882 ps
     - 1,778 ps
     - Top
   * - ``clk_phy``
     - ``clk_core`` divided by four in each partition
     - 3,764 ps
     - 3,556 ps
     - Both levels (``clk_phy0`` to ``clk_phy3`` at the top)
   * - ``pclk``
     - Top input, asynchronous to the rest
     - 10 ns
     - 10 ns
     - Top
   * - ``fab_clk``
     - ``clk_half`` forwarded on a top output
     - 1,882 ps
     - 1,778 ps
     - Fabric interface
   * - ``phy0_clk`` to ``phy3_clk``
     - Each partition's ``clk_phy`` forwarded to its lane
     - 3,764 ps
     - 3,556 ps
     - PHY interface

``clk_core``, ``clk_half`` and ``clk_phy`` form one synchronous family. No
multicycle or false path is used between them, so every gearbox, staging
and bank-write transfer between ``clk_core`` and a divided clock is timed in
one ``clk_core`` period, whichever side launches. That is 941 ps at
1.0625 GHz and 889 ps at the 1.125 GHz grade. ``pclk`` crosses only through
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
which is the fabric rate (272 Gb/s, and 288 Gb/s at the 1.125 GHz grade).

The top always gives a partition eight beats. A flit that reaches a
partition with fewer than eight beats leaves spoiled, with the complement
of its CRC so that the far end drops it, and the next flit leaves whole.
The outcomes are given in Ashikaga-RLB interfaces, section Transmit beats
out of rule.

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
enter, at least 1 held, 8 to leave). Entry waits until the dividers are at
lane phase 3, at most 3 cycles, so they are always held in the phase in
which the forwarded clocks stop low, and the domain reset changes only on
the ``clk_core`` edge ahead of a ``clk_phy`` edge, where no divided-clock
flop sees it change on its own edge. The top's units and the partitions'
internal resets are released on the same edge.

A low ``rst_n`` during the exit sequence waits for phase 3 in the same way.
The lane phase counter follows the restarted dividers only from the fifth
cycle of the exit, because the restart reaches the dividers and the counter
through the divider reset's pipeline, so the sequencer takes the phase from
its own count of exit cycles instead (3 and 7). Every way from a low
``rst_n`` to the held dividers takes at most 12 cycles, so the hold that a
low of 16 cycles forces finds the dividers held already. It serves only to
bring the sequencer out of an unknown state at power-up.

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
``pclk`` flops on chain 7. Top chain 8 + 4p + c runs through chain c of
partition p.

The chains are stitched after the first global placement. Each level's
flops are split from west to east into stripes of equal count, one for each
chain. Within a stripe the flops of each functional clock follow one
another, so that a chain passes once between ``clk_core`` and a divided
clock. In shift every flop runs on ``clk_core``, but the divided clock's
flops take it through the select and arrive apart from the others, and each
pass between them costs hold padding on a scan input. No chain ends on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain (own-checks-17)
   * - ``rlb_port``
     - 0 to 3
     - 855 to 856
   * - ``rlb_top``
     - 0 to 6
     - 1,838 to 1,839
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

The band height has a floor from a track count across its busiest vertical
cut. Every receive and transmit beat bus runs from its partition to all
eight columns, so each of them and the ring cross any cut inside the band.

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
which is 51.30 um in whole pairs of rows. The outline gives the band
90.18 um, which holds 2,621 wires at 70% across the cut, so the area sets the
band and the track count only bounds it.

Cell area
~~~~~~~~~

The outline stage reads the synthesized netlists of both levels. It counts
each plain flop as its scan twin, since the scan swap comes before
placement, and a port buffer on every signal pin. On the netlists of the
closure round it finds the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rlb_port``
     - ``rlb_top``
   * - Cells, synthesized, with scan twins and port buffers
     - 1,775.0 um2
     - 7,791.6 um2
   * - Growth through placement and its repair
     - not counted, the partition places within a point of its target
     - 24% allowed (21.4% in top-route-17)
   * - Banks, 16 of 8.36 x 33.60 um
     -
     - 4,494.3 um2
   * - Placed cells and banks, with taps
     -
     - 14,217.1 um2
   * - Utilization target, placed
     - 58%
     - 52%

Taps stand every 25 um in each row, staggered, and take 0.4% of the area.
Utilization is read on the placed design, after placement and its repair
and before the clock tree. It counts taps and, at the top, the banks, over
the top's area, which is the die less the partition footprints. The routed
figure is reported beside it. The tree, hold and late repair cells that
come after placement are counted by class at every stage instead.

Outline
~~~~~~~

The partition is hardened ahead of the top, so its outline comes first. A
first die holds the four partitions at 58% and the top at 52% of its
synthesized cells and banks, twice as wide as tall. Each partition takes a
quarter of that die's width, less two rows of margin at each side of the die
and three channels of at least 2.16 um, and the height its cells need at
58% inside two rows of margin. This gives a partition die of
66.096 x 48.600 um (3,212 um2), placed at 57.5%.

The die is then sized around the hardened partitions from the top's placed
cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Four partition dies
     - 4 x 3,212.3 = 12,849 um2
   * - Top's placed cells and banks at 52%
     - 14,217.1 / 0.52 = 27,341 um2
   * - Die area needed
     - 40,190 um2
   * - Height, in whole row pairs of 0.54 um
     - 142.02 um
   * - Width, 2:1 in steps of 8 sites (0.432 um)
     - 284.256 um
   * - Die
     - 284.256 x 142.02 um, 40,370 um2
   * - Top's area, die less partitions
     - 27,521 um2
   * - Top's placed utilization, estimate
     - 51.7%

The die would grow in steps of 0.5% while the band stays under its track
floor or the top's placed estimate over 52%, and the first size meets both.
The height is two rows of margin at each end, the south strip, the
partition and the band. The strip is 8 rows (2.16 um), enough for the PHY
port buffers and the loop buffers and for one M6 strap pair of the grid,
which leaves the band 142.02 - 1.08 - 2.16 - 48.60 = 90.18 um. The partitions
fill the width less the margins with three channels of
(284.256 - 1.08 - 4 x 66.096) / 3 = 6.264 um, against the specification's
12 um.

At RTL freeze the outline joined the limits as die-area goals, which the
outline above meets.

.. list-table::
   :header-rows: 1

   * - Level
     - Die area goal
     - Outline
   * - ``rlb_port``
     - 3,090 to 3,280 um2
     - 3,212 um2
   * - ``rlb_top``
     - 38,500 to 41,000 um2
     - 40,370 um2

The placed utilization that this outline gives is measured on the placed
layouts.

- ``rlb_port``: 57.6% placed against 58%, 64.7% routed (own-checks-18)
- ``rlb_top``: 51.0% placed against 52%, 54.6% routed (own-checks-18)

Band columns
~~~~~~~~~~~~

A ring column at each end of the band holds its 384 flops at 52% over the
band's height, which takes 3.024 um. The eight slice columns share the rest
of the width, (284.256 - 1.08 - 2 x 3.024) / 8 = 34.641 um each. A column
holds a bank pair (2 x 8.36 um) and the 12.528 um channel between their pin
edges, which gives one vertical M3 or M5 track at 70% for each signal pin of
both banks, 29.25 um in all. The even bank of each pair is mirrored so its
pins face east, and the odd bank keeps its pins on the west. The banks'
y position is a multiple of 2.16 um, so their M4 pins stay on tracks.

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
     - Aim
     - Specification's bound
   * - Top ``clk_core`` registers, ring flops included
     - Mean 335 ps on placement estimates, every register under 350 ps,
       ring flops near the domain's mean
     - 350 ps
   * - Top ``clk_half`` registers
     - Mean equal to that of the ``clk_core`` registers they exchange data
       with, at FF
     - 420 ps, 80 ps to those registers
   * - Partition ``clk_core`` registers
     - Mean equal to that of the ``clk_phy`` registers they exchange data
       with, at SS within 8 ps, and within 100 ps of the top registers they
       exchange data with
     - 595 ps, 100 ps through the hierarchy
   * - Partition ``clk_phy`` registers
     - Within 80 ps of the partition's ``clk_core`` registers they exchange
       data with
     - 714 ps, 80 ps to those registers

The neighbouring blocks' ring stages assume 350 ps at the ring flops, so the
``clk_core`` tree is aimed just under that ceiling and the ring flops sit
near the domain's mean, where the port budgets also count from. The tree
stage sets the mean with delay buffers on the net of the ``clk_core`` pin,
ahead of the root, on placement estimates. In top-route-17 extraction read
the mean 15 ps under the estimate and the latest register 22 ps over the
extracted mean. An estimated mean of 335 ps therefore lands near 320 ps,
with the latest register near 342 ps, 8 ps under the ceiling.

``clk_half`` is balanced to its ``clk_core`` partners rather than placed
after them. A divided clock that reaches its crossing registers later than
their ``clk_core`` partners costs hold padding on every fast-to-slow
transfer at FF and setup on every slow-to-fast transfer at SS. Hold is
padded at FF, so the means are made equal there, by buffers behind the
clock select. The divider and the select scale apart from the tree between
corners, so at SS ``clk_half`` then arrives some 10 to 15 ps after
``clk_core``, which the 805 ps left to a ``clk_half`` capture covers (756 ps
at 889 ps, below).
Our clock check holds the two means within 10 ps at FF.

Each divider is clocked from the first level of its tree, so the divided
trees start early by about the divider's clock-to-output delay and, for
``clk_phy``, the loop through the south strip. This early start is the fix
for the hold and setup conflict on ``clk_core`` to ``clk_phy`` transfers,
not added margin. At both levels the divider's output flop and the clock
select's bypass input hang on the net of the ``clk_core`` pin, ahead of the
tree. In the partition, BUFx12 delay buffers ahead of the ``clk_core`` root
then hold back the ``clk_core`` registers until their mean at
the crossing registers equals the ``clk_phy`` mean at SS within 8 ps. A last
buffer stays only where it brings the means closer. Forwarded clocks leave
from their own tree at the arrival of the port registers they time.

In ``shift`` the select passes ``clk_core`` on its bypass input and the
divider drops out, so the top's ``clk_half`` registers would lead the
``clk_core`` ones by the divider's delay, 34 ps at FF. The port budgets
count from the register nearest the mean, so that lead draws the reference
of the top's inputs ahead in ``shift`` and asks for hold padding on the scan
inputs that pass through to the partitions, which their 470 ps budget in
``func`` has no room for at 889 ps. From release 2.0 the top's tree stage
puts buffers ahead of the bypass input until the two means at FF in
``shift`` lie within 5 ps (two buffers, 4.7 ps in grade-route-6). ``func``
never passes that input.

The partition's ``clk_core`` registers arrive 195.3 ps after its own pin at
SS (port-signoff-3). With the top's mean at 335 ps, the top's tree must
bring ``clk_core`` to each partition pin between about 40 and 240 ps after
the top's pin to keep the partition's registers within 100 ps of their top
partners. The tree builder takes each partition's clock pin as a sink with
the insertion that its timing view gives.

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
latency (115 ps at TT, 90 ps at FF, and 110 ps at SS in ``shift``). It is a
budget, and flat timing across both levels checks it with the real
arrivals.

Every crossing between ``clk_core`` and a divided clock has one
``clk_core`` period, less the setup uncertainty of the capturing clock (3%
of its period) and up to 80 ps of skew. That leaves the time below for
clock-to-output, logic and setup.

.. list-table::
   :header-rows: 1

   * - Capturing clock
     - 941 ps, 1.0625 GHz
     - 889 ps, 1.125 GHz grade
   * - ``clk_core``
     - 833 ps
     - 782 ps
   * - ``clk_half``
     - 805 ps
     - 756 ps
   * - ``clk_phy``
     - 748 ps
     - 702 ps

Our own scripts list
every crossing register pair with its arrival difference and measure skew
and insertion delay at both levels, with the ring flops in a row of their
own.


Partition port budgets
----------------------

The partition is hardened alone, so its constraints carry port budgets
derived from the top's. We derive them at the 1.125 GHz grade's 889 ps,
where they are tightest, and hand the same budgets over for both grades.
The integration notes give them as a table.

On ``clk_core`` the budgets count from the partition's mean register
arrival. Of the 862.3 ps left after setup uncertainty at 889 ps, the top
takes 620 ps: 100 ps of hierarchy skew, 70 ps of clock-to-output of the
top's register, 390 ps for up to 300 um of repeated wire across the band
and 60 ps for the top's pin buffer and setup. These are times that do not
shrink with the period, so the top keeps 620 ps at both grades. That leaves
242.3 ps to the partition, whose pin buffer and register need about
100 ps. Both directions therefore get a maximum of 620 ps. At 941 ps,
913 ps are left and the partition's share is 293 ps.

The minimum delays come from hold, which does not depend on the period, so
they are the same at both grades. They were set from the top's arrivals at
FF in its routed layout top-route-17 (release 1.0), counted as the top
counts the partition's mean (its clock pin plus the partition's own mean
insertion).

- Inputs, -15 ps. The top's registers at these ports lead the partition's
  mean by at most 30 ps, and their clock-to-output through the port buffer
  takes at least 25 ps, so an input changes no earlier than 5 ps before the
  mean. The budget keeps 10 ps of that as margin.
- Outputs, -20 ps. The top's input registers capture at most 10 ps after
  the partition's mean and keep 20 ps of hold against it.

The earlier minima of -45 ps and -70 ps assumed the full 100 ps of
hierarchy skew, and the partition padded hold against arrivals that the top
never makes.

The PHY budget of 1.5 ns stands at the top's pin, against ``phyN_clk``
there, and stays in ns at both grades. The top's loop buffer drives that
pin and the partition's ``clk_phy`` from one net, so the partition counts
its PHY budgets from its ``clk_phy`` port, not from its registers. The
top's port buffer and strip wire take up to 30 ps, so an input may arrive
1,530 ps after the clock at the partition's pin. Outputs have 1,630 ps,
which is 100 ps tighter than the pin needs and keeps that much for the
top's side. Both minima are 0.

``clk_phy_out`` leaves the partition as data of ``clk_core``, counted from
the ``clk_core`` pin. Its output delay is the ``clk_core`` period less its
setup uncertainty and 135 ps (the 160 ps loop budget less the top's buffer
and wire), floored to 1 ps. That gives 727 ps at 889 ps and 777 ps at
941 ps, and it is the only partition budget that follows the period. In
``shift`` the port carries ``clk_core``, whose falling edge leaves at half
the period, so its output delay is 4,615 ps: 5 ns less 300 ps of
uncertainty and the 85 ps shift loop budget without the top's buffer. Every
other port has 5,000 ps in ``shift`` with a minimum of 0. The ``shift``
budgets are the same at both grades.

The top measures the input budget itself, as the least data arrival at each
partition input less the partition's clock pin arrival and its own mean
insertion. Its tree and global route stages pad an input that misses it,
and its routed stage and its threshold-swap stage stop when one still does.
Flat timing across both levels checks every boundary path with the real
arrivals on both sides.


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
drop 1.5% from its M7 pins to every cell, bank and partition pin, so the
sum stays within 3% at every cell of a partition. Each level's figure comes
from its own whole sign-off run, which holds it to 1.5% through the locked
limits. The top's analysis counts each bank at 2 mW, through ``macro_mw``
for the bank in use and a power view whose internal power is zero. It
counts each partition with the workload power of the partition's own
sign-off run, drawn at the partition's M6 supply pins, so the partition
current through the top's straps is part of the top's figure.


Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Partition die
     - 66.096 x 48.600 um (3,212 um2), 57.5% placed
     - Outline
   * - Top die
     - 284.256 x 142.02 um (40,370 um2)
     - Outline, 52% of the top's placed cells
   * - Top's placed utilization, estimate
     - 51.7% with 24% growth through placement
     - Outline
   * - Channels between partitions
     - 6.264 um, at most 12 um
     - Outline
   * - Band height, floor from tracks
     - 90.18 um, floor 51.30 um
     - Band height
   * - Ring column, slice column pitch, bank channel
     - 3.024 um, 34.641 um, 12.528 um
     - Band columns
   * - Top ``clk_core`` insertion
     - Mean 335 ps on estimates, every register under 350 ps
     - Clock tree
   * - Top ``clk_half`` insertion
     - Mean equal to its ``clk_core`` partners at FF, at most 420 ps
     - Clock tree
   * - Partition ``clk_core`` against ``clk_phy``
     - Equal means at SS within 8 ps
     - Clock tree
   * - ``clk_phy`` loop
     - 160 ps at SS
     - Clock tree
   * - Divided-clock transfer
     - 748 to 833 ps for data after uncertainty and skew, 702 to 782 ps at
       889 ps
     - One ``clk_core`` period
   * - Partition ``clk_core`` ports
     - 620 ps max, -15 ps min in, -20 ps min out
     - Partition port budgets
   * - Partition PHY ports
     - 1,530 ps in, 1,630 ps out, min 0, from the ``clk_phy`` port
     - Partition port budgets
   * - Partition ``clk_phy_out``, ``func``
     - 727 ps at 889 ps, 777 ps at 941 ps, from the ``clk_core`` pin
     - Partition port budgets
   * - Static drop
     - 1.5% in a partition, 1.5% at the top
     - Split of 3%
   * - Receive latency
     - up to 24 of 28 ``clk_core`` cycles
     - Receive latency
   * - Receive skid depth
     - 8 beats
     - ``rx_ready`` round trip, below
   * - Spare grid, ``rlb_port``
     - 33.0 x 19.75 um, staggered, seven groups in rows of 2, 3 and 2
     - Grid and reach
   * - Spare grid, ``rlb_top``
     - 24 x 12 um, staggered, and a group wherever macros leave a row site
       beyond 20 um
     - Grid and reach
   * - Spare area
     - At most 7 um2 in a partition, 0.5 to 2% of the top's standard-cell
       area
     - Spare area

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


Release 1.1: receive mask
-------------------------

Release 1.1 added CONTROL.rx_mask (Ashikaga-RLB interfaces, section Receive
mask) as a functional ECO on the signed-off release 1.0, whose RTL stayed
locked. The change came as patches of the RTL, the testbench and the
reference model, which make applied to a copy, and as a layout stage on the
final database of the released top (top-route-18). That stage added 98
cells on free sites and rerouted 214 nets. It moved or removed no start
cell and kept the pins, the outline and the clock tree, with the eight new
registers as the only new sinks (top-eco-1). The ECO's whole sign-off
passed with its own frozen figures (top-eco-signoff-2).

The mask sits in the RTL as follows.

- ``config_core`` holds the four mask bits, loaded with ``port_enable`` on a
  CONTROL write, cleared with the other defaults and read back in bits
  [7:4].
- Each lane's ``rx_assemble`` samples its bit with the header, when beat 0
  sits in the input register. A masked flit is a bad header to the buffer
  logic, so it is dropped whole, and a register (``masked``) keeps the
  sample so that the flit's CRC or header error is not counted.
- The top gates each partition's ``stat_rx_frame_error`` and
  ``stat_rx_overflow`` with its bit, ahead of the probe gather in
  ``bank_write`` and of ``event_counters``.

From release 2.0 the mask is part of ``rtl/``, ``tb/`` and the reference
model, exactly as the patches gave it, and the top is built by the normal
flow. The patches, the ECO's layout stage and its sign-off configuration
have left the build. Release 1.1 is rebuilt from its own commit, cd504cc,
with ``make signoff`` (release-1.1). The plan at that commit describes the
ECO's layout stage and the goals of its frozen figures.


Release 2.0: the 1.125 GHz grade
--------------------------------

Release 2.0 adds a faster grade of the same block. ``clk_core`` runs at
1.125 GHz (889 ps), so ``clk_half`` runs at 562.5 MHz and ``clk_phy`` at
281.25 MHz, each lane carries 72 Gb/s and the fabric 288 Gb/s each way.
Nothing else of the specification moves. This section carries the fixes of
the grade's design review (Design review, rows 23 to 27).

One layout per level serves both grades. Both levels are synthesized, placed
and routed at 889 ps, and a threshold-swap stage on each level's routed
database writes its final database. Each final layout is signed off twice,
against the specification's limits at 1.0625 GHz (configurations
``rlb_port`` and ``rlb_top``) and against the grade's (``rlb_port_1125`` and
``rlb_top_1125``), whose limits differ only in the clock periods, their
uncertainties and the bound on the ``pclk`` crossings. Setup at 941 ps
follows from setup at 889 ps, and every crossing has a zero-cycle hold
relation, so hold does not depend on the period. Both runs are still made,
because port budgets, clocks and the record are judged per configuration.

Grade table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 1.0625 GHz, the specification
     - 1.125 GHz grade
   * - ``clk_core`` period
     - 941 ps
     - 889 ps
   * - ``clk_half`` and ``fab_clk`` period
     - 1,882 ps
     - 1,778 ps
   * - ``clk_phy`` and ``phyN_clk`` period
     - 3,764 ps
     - 3,556 ps
   * - Setup uncertainty of ``clk_core``, ``clk_half`` and ``clk_phy``,
       3% of the period rounded up to 0.1 ps
     - 28.3, 56.5 and 113.0 ps
     - 26.7, 53.4 and 106.7 ps
   * - Bound on a ``pclk`` crossing or a reset input (``set_max_delay``),
       in ``func`` and ``shift``
     - 941 ps
     - 889 ps
   * - ``clk_phy_out`` output delay in ``func``, the period less the setup
       uncertainty and 135 ps, floored to 1 ps
     - 777 ps
     - 727 ps
   * - ``fab_clk`` output delay, the period less the setup uncertainty and
       500 ps
     - 412.7 ps
     - 362.3 ps
   * - ``phyN_clk`` output delay, the period less the setup uncertainty and
       714 ps
     - 198.7 ps
     - 148.3 ps
   * - Hold uncertainty, OCV, corners
     - 8 ps, 5%, SS, TT and FF
     - The same
   * - ``pclk``
     - 10 ns
     - The same
   * - ``shift``
     - Every clock at 10 ns, dividers bypassed
     - The same, but for the ``pclk`` crossing and reset bound above
   * - Port budgets of the top (PHY, fabric, ring, APB)
     - 1.5, 0.85, 0.47 and 5 ns
     - The same, in ns
   * - Port budgets of the partition
     - Section Partition port budgets
     - The same, but for ``clk_phy_out`` above
   * - Skew, insertion delay, outline, layers, IR drop, SLVT share,
       utilization
     - As specified
     - The same
   * - Receive latency, ring latency, throughput
     - At most 28 and exactly 2 ``clk_core`` cycles, one flit per
       ``clk_half`` cycle each way
     - The same, in cycles

The bounds on ``fab_clk`` and ``phyN_clk`` keep the same pin arrival in ps
at both grades, 500 ps and 714 ps after the ``clk_core`` edge at its pin.
Every number in the constraints that follows from a period is derived from
it in ``constraints/grade.sdc`` and nowhere else, for the grade that
``RLB_GRADE`` names (1062 or 1125). No mode constraint writes such a number
itself, because a figure left at its 941 ps value fails the grade by the
period change. The sign-off configurations state each grade's clock limits
and the ``clk_phy_out`` bound of their port check on their own.

Starting point
~~~~~~~~~~~~~~

The grade starts from release 1.1 with the receive mask in ``rtl/``,
``tb/`` and the reference model. The testbench and the reference model are
locked as folded, before any timing work, so that no bench run is weakened
to reach the speed. The RTL changes only by the pipeline registers that the
last lever below allows.

What each path loses
~~~~~~~~~~~~~~~~~~~~

A path inside one clock loses that clock's period change less its setup
uncertainty change. A transfer between ``clk_core`` and a divided clock
keeps one ``clk_core`` period, less the uncertainty of the capturing clock.

.. list-table::
   :header-rows: 1

   * - Path
     - Lost at 889 ps
   * - Inside ``clk_core``
     - 50.4 ps
   * - Inside ``clk_half``
     - 100.9 ps
   * - Inside ``clk_phy``
     - 201.7 ps
   * - ``clk_core`` to or from a divided clock, captured on ``clk_core``
     - 50.4 ps
   * - ``clk_core`` to a divided clock, captured on ``clk_half`` or
       ``clk_phy``
     - 48.9 ps or 45.7 ps

A port path loses its clock's whole change on our side of the pin, because
its budget outside stays in ns. A ``clk_half`` or ``clk_phy`` path with less
than 101 ps or 202 ps of slack at 941 ps misses at the grade even where the
``clk_core`` paths pass. The first step is to time release 1.1's final
layouts with the grade's constraints and sort the failing endpoints by
clock, class and miss, so that each lever below is aimed at the paths it
can close.

Levers
~~~~~~

We use the levers in this order, and take a path to the next one only when
the one before cannot close it.

1. Threshold. A swap to a faster threshold keeps the footprint, so it comes
   first, at placement and in the threshold-swap stage on the routed
   database of each level (``flow/threshold_swaps.tcl``, run by
   ``flow/port_eco.tcl`` and ``flow/top_eco.tcl``). The released layouts
   use SLVT for 0.3% of the partition's cells and 5.2% of the top's
   (own-checks-18, own-checks-20) against the limit of 28% of cells, and
   LVT does not count against that limit. The leakage that the swaps add is
   measured at the workload.
2. Sizing and placement. Placement and its repair run at the grade's
   period, so the repair sizes for 889 ps from the start. The outline does
   not change. The partition places at 57.6% against its 58% target
   (own-checks-18), about 12 um2 of cells below it, so added area is
   watched at placement against the utilization targets as read on the
   placed design.
3. Clock tree. The divided trees stay balanced to their ``clk_core``
   partners at the crossing registers (equal means, within 80 ps at every
   pair), and no register is skewed past the 80 ps domain target or the
   100 ps hierarchy target to borrow time.
4. RTL. A path that still misses gets a pipeline register, with the failing
   path from the timing report as its written reason, in a stage that holds
   no protocol state. That is ahead of the bank-write grant in
   ``rx_assemble``, after the bank read in ``fabric_out``, in the
   partition's datapaths or on the transmit side.

No register goes into the loop from the bank-write grant and duplicate
check through the bitmap update to the release. A register there moves the
cycle from which a written slot is seen in the bitmap, so a resend granted
one cycle after its original would be accepted again and overwrite a held
flit. The pipeline model checks that loop as it is built, and the locked
bench cannot take the directed test that a change there needs. A path
inside the loop that cannot close stays a listed miss.

The receive latency has 4 ``clk_core`` cycles to spare (24 of 28). A
``clk_core`` register costs one cycle, or two where it moves a flit past a
``clk_half`` edge, a ``clk_half`` register costs two and a ``clk_phy``
register four. At most two registers therefore fit on the receive path, and
a ``clk_phy`` register fits only alone. The ring stays at exactly two
stages. Every change keeps the function of release 1.1, so the locked bench
passes, and equivalence is proved where the change is a retiming. The
specification then gives the new cycle counts, and the drain time of 128
cycles is derived again from them (Ashikaga-RLB interfaces, section Taking
a lane out of service).

Crossings and scan
~~~~~~~~~~~~~~~~~~

Gearbox and bank-write transfers get one 889 ps period at the grade,
whichever clock launches (section Clock tree). The divided clocks arrive
late by the divider's flop, and in each partition by the ``clk_phy`` loop as
well. This pulls hold on fast-to-slow transfers at FF against setup on
slow-to-fast transfers at SS, and the window between them narrows by about
50 ps at the grade. The early divider clock stays the fix. The scan inputs
that pass through the top to the partitions carry a 470 ps budget in
``func`` and hold padding for ``shift``. A faster cell on that padding
breaks shift hold, so this class of paths is closed in both modes together.

Port budgets
~~~~~~~~~~~~

The partition's port budgets are derived at 889 ps in section Partition
port budgets. Of a ``clk_core`` period, 862.3 ps are left after setup
uncertainty, and the top's 620 ps are times that do not shrink, so the
partition's share falls from 293 ps to 242.3 ps. That is still over the
100 ps it needs, and the maxima of 620 ps stay. The minima (-15 ps in,
-20 ps out) come from hold, which does not depend on the period. The PHY
budgets (1,530 ps in, 1,630 ps out) rest on the PHY's 1.5 ns, which stays
in ns, and the ``shift`` budgets (5,000 ps, and 4,615 ps on
``clk_phy_out``) on the 10 ns shift clock. Only the ``func`` bound on
``clk_phy_out`` follows the period, 777 ps at 941 ps and 727 ps at 889 ps.
These budgets are handed over for both grades. In the final layouts at
889 ps (grade-route-6) the top's data reach the partition's inputs no
sooner than 15.0 ps after the partition's mean register arrival in
``func`` and 10.3 ps in ``shift`` at FF, against -15 ps and 0, and every
path across the boundary keeps at least 23.3 ps of setup at SS in the flat
timing (own-checks-24).

Power
~~~~~

The workload at 889 ps raises dynamic power by about 6%, the ratio of the
periods, and every threshold swap adds leakage. Power and static drop are
measured at the grade's workload, with each bank at 2 mW and each partition
at its own figure, and the drop stays within 1.5% at each level.

Hand-off
~~~~~~~~

The hand-off gives the constraints per level, mode and grade, the
partition's budgets, a Liberty view per corner and the crossing listing at
both grades. The integration notes say which figures hold at which grade.


Releases 2.1 and 2.2: spare cells and a metal-only revision
-----------------------------------------------------------

Release 2.0 is signed off at both grades, but its layouts hold no spare
cells, so any change after tape-out would need every mask again. Release
2.1 is the tape-out base. It is release 2.0's RTL and flow with groups of
spare cells in both levels, closed again at 889 ps and signed off in all
four configurations. Release 2.2 is a metal-only revision of the 2.1 top. It
makes a small functional change from spares and wiring alone, with no cell
added, moved, removed or resized and the fill kept. The RTL stays locked as
released in 2.0, and so do the testbench and the reference model. This
section carries the fixes of the review of both releases (Design review,
rows 28 to 33).

Spare groups
~~~~~~~~~~~~

A spare group is a block of abutted cells. Every input of the group, and
the output of its tie cell, is on the group's own net ``spare_<group>_low``,
and every other output is open. The cells are named
``spare_<group>_<function>``, so a revision can find them by query and
every check can tell them from the logic.

Each group holds the functions that a small change needs. We took them from
the two levels' synthesized netlists, in which inverters, two-input NAND and
NOR, AOI21 and OAI21 carry most of the random logic, and from what the
changes of releases 1.1 and 2.2 needed. Release 1.1 added registers (eight)
and small gates of those kinds, and release 2.2 needs a few such gates and
a 16-bit all-ones decode. A strong buffer serves a long changed net.
Every size is one that synthesis and the flow allow, so no ``xp`` size is
used. The four-input NAND and NOR exist in the kit only at ``xp`` sizes, so
a wide decode uses AND4x1 or OR4x1. The logic cells are RVT, as synthesis
maps the logic, and the top's flop is LVT, as synthesis maps every flop.

.. list-table::
   :header-rows: 1

   * - Group
     - ``rlb_port``
     - ``rlb_top``
   * - Cells
     - INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AND4x1, TIELOx1, all RVT
     - INVx1 twice, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, AND4x1,
       OR4x1, BUFx4f, TIELOx1, all RVT, and SDFHx1 in LVT
   * - Rows
     - 1
     - 2
   * - Size
     - 2.214 x 0.27 um, 0.598 um2
     - 2.754 x 0.54 um, 1.400 um2

The partition's group is the reduced mix, with no flop, no XOR, no OR4 and
no buffer, because its area is sized from the partition's headroom (Spare
area, below). The top's group takes two rows so that it fits the channels
between the partitions and the south strip.

Grid and reach
~~~~~~~~~~~~~~

Every standard cell of a level must lie within 20 um (Manhattan) of a
group, so that a change finds its gates near the logic it changes. The
groups stand on a staggered grid. Its points lie ``px`` apart in a row,
its rows lie ``py`` apart, and every other row is shifted by ``px / 2``.
Between two rows the farthest point from the grid lies on the line where
the distances to the two rows' nearest points are equal, at
``(px / 2 + py) / 2``, which is never more than ``max(px / 2, py)``. The
groups' own width only shortens this.

- In ``rlb_port`` the core is 65.0 x 47.5 um. With ``px`` = 33.0 um and
  ``py`` = 19.75 um the grid has three rows, at the core's centre and
  19.75 um above and below it. The outer rows hold two groups each, 16.5 um
  either side of the centre line, and the middle row three, at the centre
  and at the west and east edges, so seven groups in all. In the open the
  grid reaches every point within 18.1 um. The farthest row site lies on
  the north edge midway between the two north groups, 18.9 um from the
  nearer one (spares-route-1).
- At the top ``px`` = 24 um and ``py`` = 12 um give 12 um in the open. The
  rest of the 20 um is for the banks and the partitions, which take the
  grid points that fall on them, and for the rows beside a bank, which
  must reach a group above, below or across it. Where a row site is still
  beyond 20 um, the stage adds a group at the nearest free place to it,
  until no such site is left.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rlb_port``
     - ``rlb_top``
   * - Grid points taken by macros and partitions (spares-route-1)
     - 0
     - 30
   * - Groups added within reach (spares-route-1)
     - 0
     - 1
   * - Groups, spare cells (spares-route-1)
     - 7, 49
     - 134, 1,608
   * - Farthest row site from a group, placement stage (spares-route-1)
     - 18.9 um
     - 17.0 um
   * - Farthest standard cell from a group, placed and final layouts
       (own-checks-26)
     - 19.0 and 19.1 um
     - 16.0 and 16.1 um

Where the groups go
~~~~~~~~~~~~~~~~~~~

The groups cover each level's standard-cell area. In the partition that is
the whole core. At the top it is the band above the partitions, the
channels between them and the south strip. A top group is 2.754 um wide and
two rows tall, so it fits the channels (6.264 um, section Outline) and the
eight rows of the strip. In spares-route-1 the top has 109 groups in the
band, 12 in the channels and 13 in the strip.

The spare stage runs in each level's placement stage, after the first
global placement and the scan stitching and before the incremental
placement. A grid point goes to the nearest free run of sites and is
dropped where that run lies outside the point's own cell of the grid or
inside a macro or a partition. The stage then measures the reach along
the middle of every row at 1 um steps, and the placement stage fails on a
site beyond 20 um.

Ties, placement and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every group has one tie cell, and every input of the group is on that
  tie's net. Outputs are open.
- The cells are placed FIRM, so the incremental placement, the legalizer
  and every later stage work around them.
- Every combinational spare, the tie included, is dont_touch, so no repair
  sizes, buffers or removes it.
- The top's flop is not dont_touch, because the tree builder stops on an
  untouchable register. Its clock pin is on the tie net, so it is no sink of
  any tree, and its output is open, so no timing path and no repair reaches
  it. The stage check for unconstrained endpoints leaves out the spare
  flops for the same reason.
- The spare stage runs after the chains are stitched, so no chain takes a
  spare flop. Our scan shift check names every flop on each chain and lists
  the spare flops (``spare_<group>_flop``) apart, with the reason, and fails
  on a spare flop found on a chain.
- The cells by class count the spares in a class of their own, whatever
  their master.

Our spare check holds each level's placed and final layouts to this plan:
each group's cells and masters, its ties and open outputs, the reach of
every standard cell, the partition's spare area and the top's share. It
writes the spare map that the hand-off carries.

Spare area
~~~~~~~~~~

The partition has little room. Its placed layout of release 2.0 held
1,767.2 um2 of cells and 15.5 um2 of taps in 3,089.6 um2 of rows, 57.7%
against the 58% target (cells-by-class, own-checks-25), which leaves
9.3 um2. Placement repair alone moved its placed cell area by 4.6 um2
between releases 1.1 and 2.0 (1,762.6 to 1,767.2 um2, cells-by-class), so
the spares take at most about 7 um2. A group of the first mix at allowed
sizes took 1.36 um2, and the seven groups that the reach needs would have
taken 9.5 um2, 58.01%. Seven groups of the reduced mix take 4.18 um2.

The top placed at 50.8% in release 2.0 (own-checks-25), about 330 um2 below
its 52% target, so its spares take 0.5 to 2% of its standard-cell area
(spares included, taps, fill and banks aside). The placed utilization,
spares included, stays at or under 58% and 52%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rlb_port``
     - ``rlb_top``
   * - Spare area
     - 4.18 um2, limit 7 um2
     - 187.56 um2
   * - Share of the standard-cell area, placed and final
     - 0.24% and 0.21%
     - 1.98% and 1.81%, limits 0.5% and 2%
   * - Placed utilization, spares included
     - 57.8% against 58%
     - 51.5% against 52%
   * - Run
     - own-checks-26
     - own-checks-26

The top's share sits near its upper limit because its pitch is set by the
reach around the banks, not by the area. The spare check fails a partition
over 7 um2 and a top outside 0.5 to 2%.

Closure of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's closure figures are the reference: the same flow, the same
grade and no RTL change, with only the spare stage added. Both levels are
placed, routed and closed at 889 ps as in release 2.0 (spares-route-1), and
each final layout is signed off in both of its configurations
(port-signoff-16 and 17, top-signoff-10 and 11).

.. list-table::
   :header-rows: 1

   * - Flow's own timing of the final layout at 889 ps, setup at SS and
       hold at FF in both modes
     - Release 2.0 (grade-route-4, grade-route-6)
     - Release 2.1 (spares-route-1)
   * - ``rlb_port``
     - +10.4 ps, +6.9 ps
     - +11.5 ps, +9.2 ps
   * - ``rlb_top``
     - +44.0 ps, +3.3 ps
     - +24.2 ps, +5.9 ps

Metal-only revision (2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

The change has three items. Ashikaga-RLB interfaces, section Registers,
gives the register view.

- ID reads 0x524C4202. Its low byte is the layout revision and steps with
  every metal revision.
- GAP_TIMEOUT loads 0x0200 at power-up instead of 0x0400, so retransmit
  requests start after 512 ``clk_half`` cycles before software has written
  the register.
- RTX_REQUESTS stops at 0xFFFF instead of wrapping and stays there until a
  core-family reset clears it. The other counters keep wrapping.

The RTL change (the two constants in ``rlb_pkg`` and the counter in
``event_counters``) and the bench change are patches in ``eco/`` that make
applies to a copy, so ``rtl/`` and ``tb/`` stay as released. The package is
also the partition's first file, so the partition's unchanged 2.1 layout is
signed off again on the patched sources at both grades, and the revised
top's levels check names those runs. The patched RTL's synthesis is the
reference netlist for equivalence, and the final netlist is also proved
against the patched RTL.

The bench already has twelve runs, its most, so the saturation check goes
into the probe run. With a gap held by every one of the 32 sources, no
request served, and GAP_TIMEOUT written to 0 and then to 34 so that all
timers fire together, it takes RTX_REQUESTS to 4,096 and reads it back
exactly, stops again 512 short of all ones for a second exact read, and
then goes 256 requests past all ones. Four reads while requests go on and
one after they stop must give exactly 0xFFFF, a core reset then clears it
and a gap after it counts from 0. The run takes about 166,000 ``clk_core``
cycles. A formal property on the counters, among our own checks, proves
from any start state, by induction, that RTX_REQUESTS steps by each request
until all ones, stays there and is cleared by a core-family reset, and that
every other counter wraps.

Finding the changed logic
~~~~~~~~~~~~~~~~~~~~~~~~~

Before the edit, a comparison of the patched synthesis with the base
synthesis of 2.1 finds the changed registers. Every register output, port and macro output is a free input of both
netlists, driven by the same random patterns in blocks of different
densities of ones, so that a wide decode such as an all-ones count is
reached. Each register's next state is evaluated through the cells' Liberty
functions, and a register whose next state differs in any pattern is
listed. The list must be exactly the 20 registers of the three items:
read-data bits 0 and 1 of the APB side, GAP_TIMEOUT bits 9 and 10 in
``config_core``, and the 16 bits of RTX_REQUESTS. Equal results over the
patterns prove nothing, so the edit stage also checks that both netlists
hold the same registers and that the list is exactly the registers it
rebuilds, and stops otherwise. Equivalence is left to sign-off.

Building the change from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new gate takes the nearest free spare of its function, found by query
and measured from the pins of the nets it joins. The stage clears
dont_touch on exactly the spares that it takes, moves their inputs off the
tie net, and puts an input that the change leaves unused back on its
group's tie net. The old logic stays in place with its outputs unloaded.

- ID. Each read-data bit loads the response bit while the response load
  (active low) is asserted, or the ID bit while the ID load (active low)
  is. Bit 0 is rebuilt as a NOR2 and bit 1 as an OAI21 on the inputs of the
  old gates: the response bit's inverted output and the two loads. Bit 0
  keeps its response term only, and bit 1 gains the ID term.
- GAP_TIMEOUT. Bits 9 and 10 take their power-up value through
  ``defaults``, the side input of the load term. The new bit 9 is the old
  next state ORed with ``defaults`` (a NOR2 and an inverter), so it loads
  1, and the new bit 10 is the old next state with ``defaults`` masked off
  (an inverter and a NOR2), so it loads 0. Every write and every other rule
  of the configuration in force is unchanged.
- RTX_REQUESTS. Four OR4 take the inverted outputs of the 16 counter bits,
  four each, and a fifth OR4 combines them, so its output is 1 while any
  bit is 0. A spare inverter turns it into an all-ones flag. The counter
  adds the request register's output, which until now an inverter drove
  from the register's inverted output. A NOR2 of that inverted output and
  the all-ones flag drives the increment net in the old inverter's place,
  so a request is counted only while the count is below all ones.

A hold or slew problem on a changed net is fixed with spares (a buffer or a
pair of inverters) or by rerouting, never by a new cell. The stage writes
the spares taken with their places and distances, and the list of nets whose
pins it changed: the read-data registers' inputs, the two GAP_TIMEOUT bits'
next-state nets, the 16 counter bits' outputs, the increment net, the new
nets between spares and the tie nets of the groups taken, about 40 in all.
The record of the stage's first full run (metal-1) gives the spares taken,
the nets touched and the nets rerouted.

Route and layers
~~~~~~~~~~~~~~~~

The route stage routes the changed nets alone. Their old wires are taken
out, and every other net keeps its wiring, held as FIXED during the route
and given its own wire type back afterwards. The router would otherwise
move neighbours to make way, as in the 1.1 ECO, which rerouted 30 nets
beyond the 184 that it touched (top-eco-1). The stage fails on a router marker, on a marker in the
whole design after the route and on a changed net without a wire. A wiring
check then compares the routed DEF with the start DEF and fails on any
added, removed, moved or resized cell (fill included), on a net outside the
list whose wiring or pins changed, and on a changed net that kept its old
wiring.

The new wires may use any signal layer of the top, so the layers named as
changing are every layer that a signal wire of the top can touch and the
vias between them: M1 to M7 and V1 to V6. The base layers, V7, M8, V8, M9
and every supply shape stay as they are.

Sign-off of the revision
~~~~~~~~~~~~~~~~~~~~~~~~

The final stage extracts the routed result and times both modes at SS, TT
and FF at both grades, with the paths into the rebuilt registers reported
apart, and fails on any miss. GDS and views are written from its database. Four configurations judge the revision, each with its
level's locked limits at its grade.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout and sources
     - Grade
   * - ``rlb_port_metal``
     - 2.1 partition, patched sources
     - 1.0625 GHz
   * - ``rlb_port_metal_1125``
     - 2.1 partition, patched sources
     - 1.125 GHz
   * - ``rlb_top_metal``
     - revised top, patched sources
     - 1.0625 GHz
   * - ``rlb_top_metal_1125``
     - revised top, patched sources
     - 1.125 GHz

The top's configurations have a ``[frozen]`` table. It starts from the 2.1
final top and keeps the base layers, the pins and their order, the outline,
the ports and the clock tree. Its ``layers`` are the layers that it holds,
V7, M8, V8 and M9, which carry only supply straps, and its reason names M1
to M7 and V1 to V6 as the layers that change, with the cause above. Their goals on the frozen figures are cells added, removed,
moved and resized all 0, and nets rerouted at most 60, against about 40
touched. The runs are port-metal-signoff-1 and 2 and top-metal-signoff-1
and 2, after the stage's first full run (metal-1).

Release 2.3: repairs at the ports
---------------------------------

Release 2.3 repairs four faults that were found by driving the top's and
the partition's pins, and lays both levels out again from the repaired
sources. Release 2.2's register changes are folded into ``rtl/``, ``tb/``
and the reference model exactly as its patches gave them, so ID still reads
0x524C4202, GAP_TIMEOUT loads 0x0200 and RTX_REQUESTS stops at 0xFFFF. The
flow, floorplan, constraints, spare groups and levers are release 2.1's, and
every mask of both levels changes. The metal-only stage, its patches in
``eco/`` and the ``_metal`` sign-off configurations stay in the tree outside
the build.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Unit
     - Fault
     - Repair
   * - ``apb_regs``
     - A ``presetn`` pulse whose synchronized reset acts on the edge at
       which an access completes cleared ``completed``, so the access phase
       left in the pin registers started a second transfer, and the next
       access completed with that transfer's response.
     - ``completed`` has no reset. It only masks an access phase, so it
       never hides the setup phase of a new transfer.
   * - ``config_core``
     - While the synchronized ``presetn`` was low, the response registers
       were loaded with an error in every cycle, without an acknowledge,
       so an access already carried out could complete with
       ``apb_pslverr``, and the response changed at a time unrelated to
       the ``pclk`` edge that captures it.
     - The response changes only together with the acknowledge toggle. A
       request that arrives while the core side ignores requests is
       answered with the error response in the same way.
   * - ``reset_sequencer``
     - A low ``rst_n`` in the exit sequence went to entry at once, so the
       dividers were held in whatever phase they had restarted in, and the
       forwarded clocks carried a phase of one ``clk_core`` cycle.
     - Entry from the exit sequence waits for phase 3 by the sequencer's
       own count (section Reset sequencer).
   * - ``tx_queue`` (partition)
     - A beat lost to a full transmit queue left no trace, so the rest of
       its flit filled the flit ahead of it, or a flit that lost a middle
       beat left under a good CRC.
     - Once a beat is lost, the rest of its flit is dropped at the queue
       input up to its ``tx_last`` (Ashikaga-RLB interfaces, section
       Transmit beats out of rule).

Each fault has a test in our own benches that fails on the faulty RTL: the
top bench's apb_reset run ends with 144 ``presetn`` pulses around a write or
read and the access after it, every top-level run judges the phases of
``fab_clk`` and the lane clocks and the pulses run ends with 52 ``rst_n``
trains, and the partition bench's transmit run gives flits that lose beats
to a full queue at every lane phase. The probe run's request storm now
takes RTX_REQUESTS to all ones (section Releases 2.1 and 2.2). The four
configurations of release 2.0 judge the new layouts with their locked
limits, and the crossing check judges the response registers again.
