Ashikaga-RLB interfaces
=======================

Ashikaga-RLB takes 512-bit flits from the fabric, sends them over four PHY
lanes with a sequence number for each destination, and returns the flits it
receives from the lanes to the fabric in sequence order for each source. It
is configured over APB.

All widths that name a peer are 5 bits. The design tracks ``NUM_PEERS``
peers (32 planned, 16 to 32 accepted). With fewer than 32 peers the top bit
of every peer output is 0.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Port
     - Dir
     - Timed to
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 941 ps (889 ps at the 1.125 GHz grade)
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - async
     - Core-family reset, active low
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 in scan, selects ``clk_core`` for every divided clock
   * - ``scan_en``
     - in
     -
     - Scan shift enable
   * - ``scan_in[23:0]``
     - in
     -
     - Bits 7 to 0 feed the top's own chains (chain 7 holds the ``pclk``
       flops), bit 8+4p+c feeds chain c of partition p
   * - ``scan_out[23:0]``
     - out
     -
     - Chain outputs, in the same order
   * - ``phyN_rx_data[255:0]``
     - in
     - ``phyN_clk``
     - Received PHY word of lane N (N is 0 to 3)
   * - ``phyN_rx_valid``
     - in
     - ``phyN_clk``
     - Word valid
   * - ``phyN_rx_sof``
     - in
     - ``phyN_clk``
     - Word is word 0 of a flit
   * - ``phyN_tx_data[255:0]``
     - out
     - ``phyN_clk``
     - Transmitted PHY word of lane N
   * - ``phyN_tx_valid``
     - out
     - ``phyN_clk``
     - Word valid
   * - ``phyN_tx_sof``
     - out
     - ``phyN_clk``
     - Word is word 0 of a flit
   * - ``phyN_clk``
     - out
     -
     - Lane N's ``clk_phy``, forwarded, 3,764 ps (3,556 ps at the 1.125 GHz
       grade)
   * - ``fab_clk``
     - out
     -
     - ``clk_half`` forwarded, 1,882 ps (1,778 ps at the 1.125 GHz grade)
   * - ``fab_tx_valid``
     - in
     - ``fab_clk``
     - Flit from the fabric to send
   * - ``fab_tx_data[511:0]``
     - in
     - ``fab_clk``
     - Flit, beat i at bits [64i+63:64i]
   * - ``fab_tx_ready``
     - out
     - ``fab_clk``
     - Design takes a flit
   * - ``fab_rx_valid``
     - out
     - ``fab_clk``
     - Received flit, in order for its source
   * - ``fab_rx_data[511:0]``
     - out
     - ``fab_clk``
     - Flit, beat i at bits [64i+63:64i]
   * - ``fab_rx_ready``
     - in
     - ``fab_clk``
     - Fabric takes a flit
   * - ``fab_rtx_valid``
     - out
     - ``fab_clk``
     - Retransmit request
   * - ``fab_rtx_peer[4:0]``
     - out
     - ``fab_clk``
     - Source peer whose flits are missing
   * - ``fab_rtx_seq[11:0]``
     - out
     - ``fab_clk``
     - Resend from this number on
   * - ``fab_rtx_session[3:0]``
     - out
     - ``fab_clk``
     - The session this block holds for that source
   * - ``fab_rtx_ready``
     - in
     - ``fab_clk``
     - Fabric takes the request
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - Byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - ``pclk``
     - Access complete
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - Access failed
   * - ``ring_in[383:0]``
     - in
     - ``clk_core``
     - NoC ring segment from the west
   * - ``ring_out[383:0]``
     - out
     - ``clk_core``
     - ``ring_in`` two ``clk_core`` cycles earlier, exactly

Every port is registered next to its pin, with only a buffer between the
pin and the flop, ``ready`` included.

Speed grades
~~~~~~~~~~~~

The design runs at the specification's 1.0625 GHz and at a 1.125 GHz grade.
A lane takes one PHY word in each ``clk_phy`` cycle and never stalls its
PHY, so both ends of a lane must run the same grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz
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
   * - Lane rate, each direction
     - 68 Gb/s
     - 72 Gb/s
   * - Fabric rate, each way
     - 272 Gb/s
     - 288 Gb/s

Every figure that this specification gives in cycles holds at both grades.
An in-order flit takes at most 28 ``clk_core`` cycles without contention,
from word 0 at the partition's PHY pins to ``fab_rx_valid`` with that flit
(the RTL's pipeline counts up to 24, Ashikaga-RLB plan, section Receive
latency). ``ring_out`` follows ``ring_in`` by exactly two ``clk_core``
cycles. Throughput is one flit per ``clk_half`` cycle in each direction,
which is four lanes at line rate.


Partition ports
---------------

The top instantiates ``rlb_port`` four times. All of its ports except the
PHY ports and the clocks are timed to ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Port
     - Dir
     - Timed to
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock
   * - ``rst_n``
     - in
     - ``clk_core``
     - Domain reset from the top's sequencer, synchronous, active low
   * - ``div_rst_n``
     - in
     - ``clk_core``
     - Divider reset from the top's sequencer, synchronous, active low. It
       falls only while ``rst_n`` is low, at least 8 cycles after it, on the
       ``clk_core`` edge on which ``clk_phy_out`` falls, so the divider stops
       with ``clk_phy_out`` low after a whole high phase. It rises at least
       8 cycles before ``rst_n`` rises, and ``clk_phy_out`` rises on the
       second ``clk_core`` edge after it
   * - ``test_mode``
     - in
     - static
     - Divider bypass
   * - ``scan_en``
     - in
     -
     - Scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - Four scan chains
   * - ``clk_phy_out``
     - out
     -
     - Divider output, ``clk_core`` divided by four (``clk_core`` in test mode)
   * - ``clk_phy``
     - in
     -
     - ``clk_phy_out`` returned through the top's buffer, clocks every
       ``clk_phy`` flop
   * - ``phy_rx_data[255:0]``, ``phy_rx_valid``, ``phy_rx_sof``
     - in
     - ``clk_phy``
     - As the top's ``phyN_rx_`` ports
   * - ``phy_tx_data[255:0]``, ``phy_tx_valid``, ``phy_tx_sof``
     - out
     - ``clk_phy``
     - As the top's ``phyN_tx_`` ports
   * - ``rx_valid``
     - out
     - ``clk_core``
     - Received beat valid, one beat a cycle
   * - ``rx_data[63:0]``
     - out
     - ``clk_core``
     - Received beat, beat 0 first
   * - ``rx_last``
     - out
     - ``clk_core``
     - Beat 7 of a flit
   * - ``rx_crc_bad``
     - out
     - ``clk_core``
     - With ``rx_last``, the flit's CRC did not match
   * - ``rx_ready``
     - in
     - ``clk_core``
     - Top can take beats
   * - ``tx_valid``
     - in
     - ``clk_core``
     - Beat to send, one beat a cycle
   * - ``tx_data[63:0]``
     - in
     - ``clk_core``
     - Beat, beat 0 first
   * - ``tx_last``
     - in
     - ``clk_core``
     - Beat 7 of a flit
   * - ``tx_seq[11:0]``, ``tx_restart``
     - in
     - ``clk_core``
     - Sequence number and restart flag, read with beat 0
   * - ``tx_level[4:0]``
     - out
     - ``clk_core``
     - Beats held in the transmit queue
   * - ``cfg_node[4:0]``, ``cfg_session[3:0]``
     - in
     - ``clk_core``
     - This node's peer number and session number
   * - ``stat_rx_frame_error``, ``stat_rx_overflow``
     - out
     - ``clk_core``
     - One-cycle pulses for a framing error and a dropped flit, for the
       status counters and the probe

Beat 0 of a flit on ``tx_`` is the first beat after a ``tx_last`` or after
reset.


Flit format
-----------

A flit is eight 64-bit beats, beat 0 first. On the fabric ports beat i is
``data[64*i+63:64*i]``. Beat 0 carries the header.

.. list-table::
   :header-rows: 1

   * - Beat 0 bits
     - Field
     - On transmit, written by
   * - [4:0]
     - Destination peer
     - Fabric
   * - [7:5]
     - Reserved, sent as given and ignored
     - Fabric
   * - [12:8]
     - Source peer
     - Design, from NODE
   * - [15:13]
     - Reserved, sent as given and ignored
     - Fabric
   * - [27:16]
     - Sequence number
     - Design, or kept from the fabric for a resend
   * - [28]
     - Resend flag
     - Fabric
   * - [29]
     - Restart flag
     - Design
   * - [31:30]
     - Reserved, sent as given and ignored
     - Fabric
   * - [35:32]
     - Session number
     - Design, from SESSION
   * - [63:36]
     - Payload
     - Fabric

Beats 1 to 6 and bits [31:0] of beat 7 are payload. Bits [63:32] of beat 7
hold the CRC-32. On transmit the design overwrites the source, sequence,
restart, session and CRC fields and sends every other bit as the fabric gave
it. On receive the flit reaches the fabric exactly as it arrived on the
lane, CRC field included.

CRC-32
~~~~~~

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF). It covers 60 bytes, which are beats
0 to 6 and bits [31:0] of beat 7, in that order. Each beat is taken little
endian, so byte k of a beat is bits [8k+7:8k]. The 32-bit result is stored
in beat 7 [63:32], its bit 0 at bit 32. It therefore equals zlib's
``crc32`` of the same 60 bytes. Two values for tests are 0x04128908 for 60
zero bytes and 0xB0EC7FEE for the bytes 0, 1, 2 up to 59.

PHY words
~~~~~~~~~

A flit crosses a lane as two 256-bit words. Word 0 carries beats 0 to 3
with ``sof`` at 1, and word 1 carries beats 4 to 7 with ``sof`` at 0. Beat
j of a word sits at bits [64j+63:64j]. A word is transferred on each
rising edge of the lane clock at which ``valid`` is 1, and ``data`` is
meaningful only then. The transmitter always sends word 1 in the lane clock
cycle right after word 0, except when a core-family reset cuts the flit. The receiver frames each flit by ``sof`` and never
by counting words since reset:

1. A valid word with ``sof`` at 1 starts a flit, unless it falls in the
   cycle right after a word 0.
2. The word in the cycle right after a word 0 completes the flit when it is
   valid with ``sof`` at 0.
3. Any other word in that cycle cuts the flit. Its data fills beats 4 to 7,
   the flit goes to the top with ``rx_crc_bad`` set, and a framing error is
   counted. The word starts no flit, even with ``sof`` at 1.
4. A valid word with ``sof`` at 0 in any other cycle is discarded and
   counted as a framing error.

A cut flit is therefore counted in RX_FRAME_ERRORS and in RX_CRC_ERRORS and
acts as a CRC error under the receive rules. A discarded word is counted in
RX_FRAME_ERRORS only.


Valid and ready
---------------

The fabric ports are timed to the rising edge of ``fab_clk``.

- On ``fab_tx_`` a transfer happens on a ``fab_clk`` rising edge at which
  ``fab_tx_valid`` and ``fab_tx_ready`` are both 1. ``fab_tx_valid`` may
  rise and fall in any cycle. ``fab_tx_ready`` may fall in any cycle, and is
  0 while no enabled port can take a flit.
- On ``fab_rx_`` and ``fab_rtx_`` the ready input is registered at its pin,
  so it has a latency of two ``fab_clk`` cycles. Every cycle in which
  ``fab_rx_valid`` is 1 is a transfer, and the fabric must take the flit.
  ``fab_rx_valid`` is 1 in a cycle only if ``fab_rx_ready`` was 1 two cycles
  earlier. ``fab_rtx_valid`` follows ``fab_rtx_ready`` in the same way. With
  ready held at 1, ``fab_rx_`` carries one flit per cycle, and ``fab_rtx_``
  one request per cycle within a batch, with one idle cycle after each
  batch.

Between a partition and the top, beats move one per ``clk_core`` cycle.

- The top takes every beat for which ``rx_valid`` is 1. A partition presents
  a beat in a cycle only if ``rx_ready`` was 1 two cycles earlier, and holds
  the other beats in its 8-beat skid buffer.
- The skid takes a new flit only when it is empty, or holds one beat while
  the registered ``rx_ready`` is 1. A flit that arrives otherwise is dropped
  whole and pulses ``stat_rx_overflow``.
- ``tx_`` has no ready. The top sends a flit as eight beats on consecutive
  cycles, and only when the transmit queue has room for all eight, counting
  ``tx_level`` and the beats it has sent that ``tx_level`` does not show yet.

Transmit beats out of rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top never breaks the ``tx_`` rule above. The partition still gives a
fixed outcome for beats that do, so that such a fault costs flits and never
the lane's framing. A flit is the eight beats that leave the queue from its
beat 0 on, one per ``clk_core`` cycle. Beat 0 leaves in a fixed phase of
the lane clock, so a flit whose beat 0 reaches an idle partition (no beat
given in the 32 cycles before it) waits 0 to 3 cycles, and this wait is the
flit's slack.

- A place in the flit whose beat is not in the queue in its cycle gets a
  filler beat, and the flit leaves spoiled. Its beats ahead of the first
  filler are as given, beat 0 with its fields filled, the later ones are not specified, and bits [63:32]
  of beat 7 hold the complement of the CRC of the flit as sent, so the far
  end always counts a CRC error and drops it.
- Once a flit has its eight beats, every queued beat that is not a beat 0
  is discarded, one per cycle, up to and including the next ``tx_last``.
  A discarded beat never reaches the PHY.

The outcomes below are for a faulty flit whose beat 0 reaches an idle
partition.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beats on ``tx_``
     - Outcome on the PHY
   * - Eight beats ending in ``tx_last``, with idle cycles between them
     - The flit leaves as given when no beat comes later than the slack
       allows, and spoiled otherwise. Four or more idle cycles between
       beat 0 and any later beat always exceed the slack. The beats that
       came too late are discarded, and a flit given right after them
       leaves as given.
   * - More than eight beats before ``tx_last``
     - The first eight leave as a flit with its fields filled and a good
       CRC. The rest are discarded, and a flit given right after them
       leaves as given.
   * - A beat 0 without ``tx_last``, then eight beats ending in ``tx_last``,
       the first of them 11 or more cycles after beat 0
     - By the framing rule the eight beats continue the first one's flit.
       It leaves spoiled with only its beat 0 as given, and the eight beats
       are discarded.
   * - Fewer than eight beats ending in ``tx_last`` (a beat missing, or
       ``tx_last`` early), followed by a flit at any time
     - The flit leaves spoiled, with the beats given in its first places.
       The next beat 0 starts a new flit even when it reaches the queue
       while the short flit is still leaving, so none of the next flit's
       beats fill the short one. The next flit leaves as given when its
       eight beats come on consecutive cycles.
   * - A beat that finds 16 beats in the queue
     - The beat is lost, and so is every later beat of its flit up to its
       ``tx_last``, none of them counted in ``tx_level``. A flit that loses
       one of beats 1 to 7 leaves spoiled, with the beats ahead of the lost
       one in its first places. A flit that loses its beat 0 does not leave,
       and the flit before it leaves as it would alone. A flit of more than
       eight beats that loses a beat after its eighth leaves as in the
       second row.

In every case the PHY carries only whole flits, word 1 in the lane cycle
right after word 0, except when a core-family reset cuts the flit, and every
beat leaves the queue, in a flit or discarded. ``tx_level`` changes by at
most one per cycle and never exceeds 16. It reads 0 at most 24 cycles after
the last beat given when every beat keeps the ``tx_`` rule. Beats out of
rule can take longer, because every flit leaves in eight cycles whatever its
length: up to 16 one-beat flits can be queued, at 8 cycles each, so
``tx_level`` reads 0 at most 136 cycles after the last beat given.


Transmit rules
--------------

1. ``spray`` takes a flit when ``fab_tx_ready`` is 1. It gives it to the
   enabled port (CONTROL.port_enable) whose transmit stage is free and whose
   ``tx_level`` is lowest, the lowest port number on a tie.
2. Each destination has a 12-bit next-number counter, 0 after a core-family
   reset. A flit without the resend flag leaves with the counter's value and
   the counter steps by one, modulo 4096. A resend keeps its own number and
   leaves the counter alone.
3. The restart flag is 1 when the number the flit leaves with is below 8
   and its destination's counter has not wrapped since the last core-family
   reset. This holds for resends too, so the first eight numbers of a session
   and their resends carry it.
4. Every flit leaves with the source field set to NODE and the session field
   set to SESSION.
5. Flits for one destination leave the fabric port in the order in which
   they were taken, but may reach the receiver in any order, since they
   cross different lanes.


Receive rules
-------------

For each source s the top keeps the following state.

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Meaning
   * - synced
     - 1
     - The source has sent a good flit since the last core-family reset
   * - session
     - 4
     - The source's session number
   * - expected
     - 12
     - Next number to release
   * - bitmap
     - 8
     - Bit k is set while the flit numbered expected + k is held in a bank
   * - gap_pending
     - 1
     - A flit was dropped beyond the window and has not been passed yet
   * - gap_limit
     - 12
     - Highest number dropped beyond the window
   * - probe
     - 1
     - A flit was lost to an error since the source's last timeout
   * - timer
     - 16
     - ``clk_half`` cycles since the gap timer started

A core-family reset clears synced and probe for every source. In the rules, d is
(seq - expected) mod 4096 and a session difference is taken modulo 16.

Rules 1 to 11 apply to flits and losses of ports in service. A port whose
CONTROL.rx_mask bit is 1 is out of service on receive, and section Receive
mask gives what happens to its flits and losses.

1. A flit that arrives at the top with ``rx_crc_bad`` set, or whose
   ``rx_last`` does not come with its eighth beat, is dropped and counted in
   RX_CRC_ERRORS. It sets probe for every source, synced or not.
   Every framing error and every skid overflow of a partition sets probe for
   every source in the same way, since the lost flit's source is not known.
2. Any other flit whose source or destination field is NUM_PEERS or above,
   or whose destination is not NODE, is dropped and counted in
   RX_HEADER_ERRORS.
3. Every other flit is good. It waits for its bank-write grant, and rules 4
   to 6 are applied there, in that order.
4. If the source is not synced, the flit synchronizes it. Synced becomes 1,
   session takes the flit's session, expected becomes 0 if the flit's
   restart flag is set and the flit's own number if not, and bitmap,
   gap_pending and timer become 0. Probe keeps its value. Rule 6 follows.
5. If the source is synced and the flit's session differs from the stored
   one, a difference (flit session - session) of 1 to 7 is a newer session.
   Session takes the flit's value, expected, bitmap, gap_pending and timer
   become 0, probe keeps its value, and rule 6 follows. A difference of 8 to
   15 is an older session, and the flit is dropped and counted in
   RX_DROP_OLD, even when it carries the restart flag.
6. With d computed from the expected number that rules 4 and 5 leave, the
   flit is handled as follows.

   a. If d is 0 to 7 and bitmap bit d is 0, the flit is written into its
      bank slot and bitmap bit d is set when the write completes. This is an
      accepted arrival.
   b. If d is 0 to 7 and bitmap bit d is 1, the flit is a duplicate and is
      dropped and counted in RX_DROP_OLD.
   c. If d is 2048 to 4095, the flit is old and is dropped and counted in
      RX_DROP_OLD.
   d. If d is 8 to 2047, the flit is beyond the window and is dropped and
      counted in RX_DROP_WINDOW. If gap_pending was 0, gap_limit takes the
      flit's number. If gap_pending was 1, gap_limit takes the flit's number
      when that lies further from expected than gap_limit does. Gap_pending
      becomes 1.

7. A source whose bitmap bit 0 is set releases that flit. The bank is read,
   the flit goes to the fabric output, expected steps by one and the bitmap
   shifts down by one. At most one flit is released per ``clk_half`` cycle
   over all sources, in round robin among the sources whose bitmap bit 0 is
   set, starting after the source released last. A release reads the bank
   no earlier than the ``clk_half`` cycle after the write. The two bank
   groups' read registers are the fabric output skid, and a source waits
   while the read register of its flit's group still holds a flit not yet
   shown to the fabric.
8. Gap_pending clears when expected has passed gap_limit, which is when
   (expected - gap_limit) mod 4096 is 1 to 2047.
9. The timer of a source runs, one count per ``clk_half`` cycle, while the
   state that the cycle leaves is synced with bitmap bit 0 at 0, and the
   bitmap is not empty or gap_pending or probe is set. It returns to 0 in
   every cycle with an accepted or synchronizing arrival from the source
   and in every cycle in which it does not run.
10. In the GAP_TIMEOUT-th running cycle in a row without such an arrival,
    a retransmit request carrying the source, its expected number and its
    session is queued, the timer returns to 0 and probe clears. A timer
    that has already passed a newly written lower GAP_TIMEOUT fires in its
    next running cycle. A GAP_TIMEOUT of 0 stops every timer, and requests
    already queued still leave.
11. A source has at most one request in the queue, and a request leaves the
    queue when it is loaded into the ``fab_rtx_`` output registers. A
    timeout while its request is still queued queues nothing new, and the
    timer still returns to 0 and probe still clears. This is safe because
    the queued request names a number at or below expected and means resend
    from there on.
    Requests leave on ``fab_rtx_`` in queue order and are counted in
    RTX_REQUESTS as they transfer, up to 0xFFFF from release 2.2 (section
    Registers).

A request for a number that the source has not sent yet needs no resend.
After rule 1 each synced source sends one such request after a full timeout
without an accepted arrival, so that a lost last flit of a burst is
recovered. A source that is not synced keeps its probe and sends that
request once it has synchronized and its timer has run out.

After a reset of the receiver alone, delivery of a source starts at the
flit that synchronizes it, or at 0 when that flit carries the restart flag.
Flits numbered below it are never delivered. That includes flits that a
running source sends just after the reset on other lanes, which complete in
the same cycles and can be granted after a higher-numbered flit, and a flit
corrupted before the source synchronized. Flits delivered before the reset
can be delivered again. After a reset of the sender alone or of both ends,
every flit of the new session reaches the fabric from 0, in order and once.

A request names the session that this block holds for the source. A link
partner that receives a request for a session other than its current one
resends its current session from its first held flit, because after a reset
of the partner alone the number named belongs to its old session.

Receive mask
~~~~~~~~~~~~

CONTROL.rx_mask takes a lane out of service on receive, for a lane that
delivers noise. The header check of a flit is made in the ``clk_core`` cycle
in which its beat 0 is in the top's input register of its port, and it
samples the port's rx_mask bit once, in that cycle. A flit whose sample is 1
is dropped whole at the header check, whatever its CRC, length, header and
session, so none of rules 1 to 11 applies to it. It is counted in no
counter, sets no probe, is never written to a bank and changes no source
state. A flit whose sample is 0 is handled whole by the rules, even when the
bit changes before its last beat.

A framing error or skid overflow of a port is seen at the top in the
``clk_core`` cycle in which the partition's ``stat_rx_frame_error`` or
``stat_rx_overflow`` pulse arrives. If the port's rx_mask bit is 1 in that
cycle, the event sets no probe and is counted nowhere. A port whose bit is 0
behaves exactly as a port of release 1.0.

``port_enable`` keeps its transmit meaning only. A lane can therefore be out
of service on transmit, on receive or both, at either end, and the two ends
are set apart by software.

Taking a lane out of service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software masks a lane on receive only after the far end has stopped sending
on it and the lane has drained, in this order:

1. At the far end, clear the lane's CONTROL.port_enable bit, and wait for
   the write to complete.
2. Wait the drain time, 128 ``clk_core`` cycles plus the lane's own delay
   from the far end's PHY pins to ours.
3. At this end, set the lane's CONTROL.rx_mask bit.

To return the lane to service, clear the rx_mask bit here first, and only
then set port_enable at the far end.

The drain time covers the flits that the far end has committed to the lane
when its write takes effect, counted in the far end's ``clk_core`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step at the far end
     - Flits
     - Cycles
   * - ``spray`` takes flits for the lane until the third ``clk_half`` edge
       after the write (section APB access)
     - 1
     - 6
   * - ``tx_stage`` holds a flit
     - 1
     -
   * - The transmit queue holds 16 beats
     - 2
     -
   * - ``tx_build`` and ``tx_gearbox`` hold the flit leaving
     - 1
     -
   * - The lane sends each committed flit in 8 cycles at line rate
     - 5 in all
     - 40
   * - The last flit's beats reach the queue and it empties
       (section Transmit beats out of rule)
     -
     - 24
   * - Word 1 of the last flit leaves the PHY pins
     -
     - 8
   * - At this end, the last flit's word 0 is captured and the flit is
       complete in the top's input register (plan, section Receive latency)
     -
     - 16
   * - Total, without the lane's own delay
     -
     - 94

The specification rounds 94 up to 128 cycles. Both ends run ``clk_core``
from their own PLLs at the same frequency, since they run the same grade,
so a cycle count holds at either end.

Every step above is counted in ``clk_core`` cycles of the present RTL, and
only the lane's own delay is a time. The drain time therefore holds at both
grades. Its 128 cycles are 120.4 ns at 941 ps and 113.8 ns at 889 ps, and
the lane's own delay is the same at both, so a wait of 120.4 ns plus the
lane's own delay covers either grade. A pipeline register added to the RTL
for the grade changes the counts, and the drain time is then derived again.

If the mask is set before the lane has drained, the flits that the far end
still sends on it are lost. They set no probe, so a source recovers a lost
flit only from a gap. A lost flit that is followed by a later flit of its
source is requested after GAP_TIMEOUT, as for any gap. A lost last flit of
a burst is recovered only when that source's next flit opens a gap, which
can be much later or never. If the mask is cleared while the far end still
sends, the flit whose header check comes first after the write is handled
whole, and a flit cut by the change of the far end's enable is dropped as
any damaged flit.


Requests that meet
------------------

Where two requests meet on one address or resource in one cycle, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports complete flits for one bank group in one ``clk_half``
       cycle
     - ``bank_write`` grants one. It takes the eight flit buffers in port
       order, in round robin starting after the buffer it granted last for
       that group, and the other flit waits in its buffer for a later
       cycle. The port's second
       buffer keeps ``rx_ready`` at 1. Which flit goes first is free, and
       each flit is handled by the receive rules at its own grant.
   * - Two arrivals for one source in one ``clk_half`` cycle
     - They are in different bank groups, so their numbers differ in
       parity. The rules apply to the even-numbered flit first and then to
       the odd-numbered one, with the state the first leaves.
   * - An arrival and a release for one source in one cycle
     - The release uses the state before the arrival. The arrival's d is
       computed from the expected number at the start of the cycle, before
       the release. The flit being released is then a duplicate, and the
       flit numbered expected + 8 is beyond the window, dropped, counted
       and later requested. An arrival that starts a newer session still
       lets the release go out, and the source then holds the new session.
   * - Several gap timeouts in one cycle
     - They form one batch. Batches leave in the order they were queued,
       and a batch leaves lowest source first.
   * - A resend racing its late original
     - Both carry one number, so they fall in one bank group and are never
       granted in one cycle. The first granted is handled by rule 6. The
       second is then a duplicate (rule 6b) if the first is still held, or
       old (rule 6c) if it has been released.
   * - A bank write and a read on one slot in one cycle
     - Never happens. The only flits that map to the slot being read are
       the released flit and the one numbered expected + 8, and the rule
       above drops both. The bank keeps its read data from the edge that
       registers the read until the next read edge.
   * - A CRC error, framing error or skid overflow while sources are synced
     - Probe is set for every source, synced or not, and the events of one
       cycle act as one.
   * - A probe event and a timeout of one source in one cycle
     - The request is queued and probe ends cleared.
   * - A probe event and a synchronizing arrival of one source in one cycle
     - Probe ends set.
   * - Several counter events in one cycle
     - The counter adds all of them.
   * - A CONTROL write and the header check of a port's flit in one
       ``clk_core`` cycle
     - The header check samples rx_mask as it was before the write, and the
       flit is handled whole with that value.
   * - A CONTROL write and a framing error or skid overflow of a port in one
       ``clk_core`` cycle
     - The event is judged by rx_mask as it was before the write.
   * - A CONTROL write and a CRC error of a port in one cycle
     - A CRC error belongs to its flit and follows the rx_mask sample of that
       flit's header check, whenever the write comes.
   * - An APB write racing a core-side update
     - See section APB access.


Protocol models
---------------

We checked the receive and retransmit rules with two Murphi models before
the ``reorder`` RTL was written. The message model has one source, two
lanes that reorder, a 2-slot window, sessions, restart flags, CRC errors,
partition drops, requests that mean resend from this number on, resends
racing their late originals, and resets of the sender, the receiver or
both. It checks at every delivery that flits of one session leave in order,
once and without a gap, that a new session starts at its flit 0 and that no
older-session flit follows a newer one. It also checks that a missing flit
always has its gap timer running when nothing else is under way, that every
owed flit can still reach the fabric, and deadlock.

For release 1.1 the message model also gives each lane a transmit enable at
the sender and a receive mask at the receiver, and either end can change
its bit at any step. The sender sprays only to the lanes it uses, resends
included. A masked lane drops every flit it delivers, and a CRC error or
partition drop on it sets no probe.

The pipeline model runs ``reorder`` cycle by cycle on ``clk_half`` with one
source, two bank groups of two words, two arrivals and one release per
cycle, the registered bank read and a 2-entry output queue drained by a
random ``fab_rx_ready``. It checks that no bank word is written while it
holds an unreleased flit or on the edge that registers its read, that
released data belong to their number, order and no duplicate, and that the
pipeline can always drain.

.. list-table::
   :header-rows: 1
   :widths: 24 36 22 8 10

   * - Run
     - Rules
     - Result
     - Time
     - States
   * - ``messages``
     - As specified here, every lane in use and unmasked
     - No error
     - 57 s
     - 2,796,535
   * - ``receive_mask``
     - As specified here, with the mask condition below, one lost or
       corrupted flit
     - No error
     - 93 s
     - 4,508,430
   * - ``reorder_pipeline``
     - As specified here
     - No error
     - 9 s
     - 9,920
   * - ``restart_overtaken_session``
     - Rules 4 and 5 with sessions, before the probe and request fixes, no
       loss or reset
     - No error
     - 1 s
     - 2,790
   * - ``last_flit_corrupted_probe``
     - Probe on a CRC error, before the later probe and request fixes, one
       lane, no partition drop or reset
     - No error
     - under 1 s
     - 3,945
   * - ``restart_overtaken``
     - First plan, restart flag always resets the source
     - Order fault, as the review found
     - under 1 s
     - 29
   * - ``last_flit_corrupted``
     - First plan, no probe
     - Recovery fault, as the review found
     - under 1 s
     - 15
   * - ``probe_before_sync``
     - Probe only for synced sources and cleared on synchronizing
     - Recovery fault
     - under 1 s
     - 172
   * - ``probe_on_drop``
     - No probe on a partition drop
     - Recovery fault
     - under 1 s
     - 168
   * - ``request_session``
     - Requests without a session
     - Recovery fault
     - under 1 s
     - 2,620
   * - ``mask_before_stop``
     - Mask condition without "the sender has stopped using the lane"
     - Recovery fault
     - under 1 s
     - 129
   * - ``mask_before_drain``
     - Mask condition without "the lane holds no flit"
     - Recovery fault
     - under 1 s
     - 66
   * - ``use_before_unmask``
     - Mask condition without "unmasked before the sender uses it again"
     - Recovery fault
     - under 1 s
     - 144
   * - ``arrival_after_release``
     - Arrival's slot computed after the same cycle's release
     - Bank word written on the edge that registers its read
     - under 1 s
     - 86

The figures are from ``make model`` at commit 97c9792. A run that must pass
takes two threads. A run that must stop takes one, so that its trace is the
shortest and the same on every run.

The runs ``probe_before_sync``, ``probe_on_drop``, ``request_session`` and
``arrival_after_release`` found faults in the rules first written. Rules 1,
4 and 5, the session in every request and the arrival-and-release outcome
above carry the fixes. Each of these counterexamples is also a directed
testbench case.

Mask condition
~~~~~~~~~~~~~~

A flit that reaches a masked lane is lost without a probe. When it is the
last flit of its burst, its source is left with an empty bitmap, no gap
pending and no probe, so no timer runs and the flit stays missing. Every
owed flit still reaches the fabric under this condition:

- the receiver masks a lane only after the sender has stopped using it,
- and only while the lane holds no flit,
- and the sender uses the lane again only after the receiver has unmasked
  it.

This is the procedure in section Taking a lane out of service, with the
drain time standing for the empty lane. ``receive_mask`` runs with the
condition as guards and finds no error. Each of the three runs that drops
one part of it stops on a missing flit with no timer running, so every part
is needed. These runs send two flits and have no other loss or reset, so
the lost flit 1 is the last of its burst. Their traces are as follows, with
lane A the lane that is masked and lane B the other one.

- ``mask_before_stop``: flit 0 is sent on lane A and arrives, the receiver
  masks lane A while the sender still uses it, flit 1 is sent on lane A and
  dropped, and flit 0 is released.
- ``mask_before_drain``: flit 0 is sent on lane B and flit 1 on lane A,
  flit 0 arrives, the sender stops using lane A, the receiver masks it
  while it holds flit 1, flit 1 is dropped, and flit 0 is released.
- ``use_before_unmask``: flit 0 is sent on lane A and arrives, the sender
  stops using lane A and the receiver masks it, the sender uses lane A
  again before it is unmasked, flit 1 is sent on it and dropped, and flit 0
  is released.

Model limits
~~~~~~~~~~~~

The message model leaves out lanes holding more than one flit, sessions of
more than 4 flits, more than one sender and one receiver reset, more than
two lost or corrupted flits, the wrap of session and sequence numbers, a
second source, header errors and a GAP_TIMEOUT of 0. A timeout may fire at
any step while the timer runs, which covers every programmed value. The
pipeline model leaves out a second source, synchronizing, sessions and the
retransmit queue, and limits arrivals to two behind and five ahead of
expected. Larger settings ran past five minutes.

The mask runs leave out the following.

- The sender keeps one lane in use, so only one lane is out of service at
  a time.
- Noise on a masked lane has no rule, since it is dropped whole and changes
  no state.
- ``receive_mask`` has at most one lost or corrupted flit. A trial of it
  with two took 209 s for 9,371,308 states, too close to the five-minute
  bound.
- A CONTROL write that meets a header check or a loss in one cycle is not
  modelled. Section Receive mask gives its outcome.


Registers
---------

The APB port is APB3 with a 12-bit byte address and 32-bit data. The
core-side registers live in the ``clk_core`` domain and are reached through
a qualified crossing. ID lives on the ``pclk`` side.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 16 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO, ``pclk`` side
     - 0x524C4202 from release 2.2 (0x524C4201 in release 2.1)
     - [31:0] design identifier, whose [7:0] is the layout revision
   * - 0x004
     - NODE
     - RW
     - 0 at power-up
     - [4:0] this node's peer number
   * - 0x008
     - GAP_TIMEOUT
     - RW
     - 0x0200 at power-up from release 2.2 (0x0400 in release 2.1)
     - [15:0] gap timeout in ``clk_half`` cycles, 0 for never
   * - 0x00C
     - CONTROL
     - RW
     - 0x0F at power-up
     - [3:0] port_enable, one bit for each port, transmit only;
       [7:4] rx_mask, one bit for each port, 1 takes the port out of
       service on receive (section Receive mask)
   * - 0x010
     - SESSION
     - RO
     - 0 at power-up
     - [3:0] session number of transmitted flits
   * - 0x020
     - RX_FLITS
     - RO
     - 0
     - [15:0] flits transferred on ``fab_rx_``
   * - 0x024
     - TX_FLITS
     - RO
     - 0
     - [15:0] flits taken from the fabric
   * - 0x028
     - RX_CRC_ERRORS
     - RO
     - 0
     - [15:0] flits with a CRC mismatch, of ports in service
   * - 0x02C
     - RX_FRAME_ERRORS
     - RO
     - 0
     - [15:0] framing errors of ports in service
   * - 0x030
     - RX_DROP_OLD
     - RO
     - 0
     - [15:0] old, duplicate and older-session drops
   * - 0x034
     - RX_DROP_WINDOW
     - RO
     - 0
     - [15:0] drops beyond the window
   * - 0x038
     - RX_OVERFLOW
     - RO
     - 0
     - [15:0] skid overflows of ports in service
   * - 0x03C
     - RTX_REQUESTS
     - RO
     - 0
     - [15:0] retransmit requests sent, stops at 0xFFFF from release 2.2
       (wraps in release 2.1)
   * - 0x040
     - RX_HEADER_ERRORS
     - RO
     - 0
     - [15:0] bad peer numbers and wrong destinations, of ports in service

Release 1.0 has no rx_mask, and its CONTROL[7:4] reads 0 and ignores
writes. Unused bits read 0 and ``apb_pwdata[31:16]`` is ignored. The counters step
by one for each event and are cleared by a core-family reset. Every counter
but RTX_REQUESTS wraps at 16 bits. A write to a read-only register is
ignored and completes without error. A read of any other address, including
one with ``apb_paddr[1:0]`` not 0, returns 0, a write to it is ignored, and
either completes with ``apb_pslverr`` at 1.

ID is a constant on the ``pclk`` side. [31:8] name the design and [7:0] is
the layout revision, which steps with every metal revision, so release 2.2
reads 0x524C4202 where release 2.1 reads 0x524C4201. ID answers in every
state in which the APB port takes an access, during a core-family reset
too, and no reset or write changes it.

From release 2.2 RTX_REQUESTS saturates. A request that transfers on
``fab_rtx_`` while it reads 0xFFFF leaves it at 0xFFFF, and it stays there
until a core-family reset clears it, at power-up or on ``rst_n`` alone. A
``presetn`` reset alone leaves it as it is, as for every counter. A read of
0xFFFF therefore means 65,535 requests or more since the last core-family
reset, and it holds while requests go on. Release 2.1 wraps it at 16 bits
like the other counters, and a request on 0xFFFF takes it to 0.

NODE, GAP_TIMEOUT, CONTROL and SESSION form the configuration in force. It
is held on the core side and loaded only when a write's request arrives
there. It is loaded with the values in the table in every ``clk_core``
cycle in which the synchronized ``presetn`` is asserted while the core
family is in reset, and either reset alone leaves it as it is. SESSION
steps by one, modulo 16, at the end of every core-family reset in which the
defaults were not loaded. Reads return the configuration in force.

From release 2.2 that load gives GAP_TIMEOUT 0x0200, so retransmit
requests start 512 ``clk_half`` cycles after a gap opens before software
has written the register (1,024 with release 2.1's 0x0400). Every other
rule of the configuration in force is unchanged. A written value stays in
force through a core-family reset alone and through a ``presetn`` reset
alone, and GAP_TIMEOUT returns to 0x0200 only in a cycle that loads the
defaults.

APB access
~~~~~~~~~~

An access to ID, or one that fails at once, completes with one wait state
(an access phase of 2 ``pclk`` cycles). An access to a core-side register
sends a toggle request through a synchronizer to ``clk_core`` and holds
``apb_pready`` at 0 until the acknowledge toggle returns through a
synchronizer on ``pclk``. It completes with 4 or 5 wait states (an access
phase of 5 or 6 ``pclk`` cycles, by the phase of ``pclk`` against
``clk_core``).

An access completes with ``apb_pslverr`` at 1 in these cases:

- the address is not in the table, which fails at once,
- the access is to a core-side register while the core family is in reset
  as seen through a synchronizer on ``pclk``, which fails at once and has
  no effect,
- the request reaches the core side while that side ignores requests
  (during its domain reset, and while the synchronized ``presetn`` is
  asserted and for two ``clk_core`` cycles after), which has no effect,
- a core-family reset, seen on ``pclk``, ends the access before its
  acknowledge returns. The core side may have carried out a write before
  the reset, so software reads the register back.

A write refused in the first three cases never takes effect, then or
after any later reset of either kind. A core-side access whose setup phase
starts after ``rst_n`` has fallen, while ``rst_n`` stays low until the
access completes, is refused in one of these ways and is never carried
out. Apart from an access that a ``presetn`` pulse cuts (see section Ports
in reset), every core-side access is carried out at most once.

A core-family reset can also start after the core side has carried out an
access and sent its acknowledge, before the ``pclk`` side has taken it. The
acknowledge and the reset reach ``pclk`` through separate synchronizers. The
access completes normally when the ``pclk`` side sees the acknowledge
first or in the same cycle as the reset, and with ``apb_pslverr`` at 1 when
it sees the reset first. Either way a write has taken effect, and it is
still in force after the reset, because a core-family reset alone keeps
the configuration in force. SESSION steps by one as after any core-family
reset.

A request left outstanding by such a reset holds the next core-side access
until its acknowledge returns. A write to NODE, GAP_TIMEOUT or CONTROL
takes effect in the ``clk_core`` cycle in which its request is carried out.
No core-side event writes these registers, so an APB write never races a
core-side update of them. A counter read returns the count as it stands
when the request is carried out, and events of the last few cycles before
that may not be included yet. Exact counts are read while the traffic they
count is idle. Flits taken on the third ``clk_half`` edge after a change of
CONTROL, and later, go only to the ports it enables.


Ports in reset
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - During a core-family reset
   * - ``fab_tx_ready``
     - 0, from one ``clk_half`` cycle before the reset reaches ``spray``
   * - ``fab_rx_valid``, ``fab_rtx_valid``
     - 0
   * - ``phyN_tx_valid``
     - 0, and then the lane clock stops low while the dividers are held. A
       flit leaving may be cut after its word 0.
   * - ``phyN_rx_`` words
     - Ignored, up to the second rising edge of ``phyN_clk`` after it
       restarts. A word 0 captured on the third starts a flit.
   * - ``fab_clk``, ``phyN_clk``
     - Stop low while the dividers are held
   * - ``ring_out``
     - Keeps following ``ring_in``
   * - APB
     - ID answers, core-side accesses complete with ``apb_pslverr`` at 1
   * - Partition ``rx_ready`` and ``tx_valid``
     - ``rx_ready`` 0, ``tx_valid`` ignored

From the third ``pclk`` rising edge after ``presetn`` falls until it rises,
the APB port takes no access and ``apb_pready`` is 0. Every port follows its rules from the first cycle after
its reset ends. A transfer offered in that cycle is taken if the port's
ready is 1. After a ``presetn`` reset the APB port answers from the first
``pclk`` cycle, and a write in that cycle takes effect normally.

A ``presetn`` pulse may be of any length, also shorter than a ``pclk`` or
``clk_core`` period. Each side sees it only if one of its clock edges
samples it, so a short pulse can reach one side alone.

- A pulse alone leaves the configuration in force as it is, and no
  access, refused or carried out, takes effect again because of it.
- A pulse that overlaps a core-family reset leaves either the defaults in
  force, with SESSION at 0, or the configuration from before, with SESSION
  stepped by one as after any core-family reset.
- A pulse that the ``pclk`` side does not see leaves an access in progress
  running. The access completes with ``apb_pslverr`` at 1, and no effect,
  when its request reaches the core side while that side ignores requests
  after the pulse, and completes normally otherwise.
- A pulse that the ``pclk`` side sees cuts an access in progress, which
  may have been carried out already. A master that keeps ``apb_psel``
  through the reset has the access carried out again after it, and it
  then completes normally.
- After a pulse that the ``pclk`` side sees, the first core-side access
  may wait a few ``pclk`` cycles more for the acknowledge of the request
  toggle that the pulse cleared.
