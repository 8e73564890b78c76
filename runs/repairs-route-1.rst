repairs-route-1: both levels laid out from the repaired sources (release 2.3)
============================================================================

Both levels built from an empty build folder at commit 0e1d8dd (the four
repairs, with release 2.2's register changes folded into the sources), at
4 threads, with release 2.1's flow, floorplan, constraints and spare stage,
by::

  make route-port gds-port views-port route-top gds-top views-top

The final DEFs have sha256 b4f4d76bd5de (``rlb_port``) and 8db9999c2141
(``rlb_top``). Synthesis gave 7,833 cells for the partition (7,856 in
release 2.1; the transmit queue gained two registers) and 39,573 for the
top's own logic (39,578), met by the synthesis estimate with 29 and 4 ps to
spare at 889 ps. The sign-off of these layouts is signoff-2.3.

.. image:: images/repairs-route-1.png
   :alt: Floorplan of the top as built in release 2.3: the four partitions
         along the south edge, the banks in the band above them by beat
         column, the ring flop columns at the west and east edges, and the
         134 spare groups on their grid

.. image:: images/repairs-route-1-route.png
   :alt: The routed top of release 2.3: the partitions along the south
         edge, the band above them, the supply straps over both

Closure at 889 ps
-----------------

The flow's own extracted timing of the final layouts at 889 ps, worst
slack in ps (``final_timing.rpt``), beside release 2.1's (spares-route-1).
No threshold swap or ECO beyond the flow's own stages was needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
     - Release 2.1: setup, hold func FF, hold shift FF
   * - ``rlb_port``
     - +7.8
     - +8.4
     - +9.4
     - +11.5, +9.2, +9.7
   * - ``rlb_top``
     - +28.2
     - +6.3
     - +6.3
     - +24.2, +6.3, +5.9

Our flat timing of both levels together (own-checks-30) gives +23.7 ps of
setup at SS at 889 ps and +74.1 ps at 941 ps, both in func on a top scan
input into a partition's chain (``scan_in[11]`` to the SI pin of
``u_port0/u_tx_queue.pin_data[43]``), and +6.3 ps of hold at FF in both
modes. Release 2.1 had +0.5 ps at 889 ps on the same class of path
(``scan_in[10]`` into ``u_port0``'s chain). The margin comes from the new
placement, not from any change aimed at these paths.

Utilization, thresholds and cells
---------------------------------

``make vt-utilization`` and ``make cell-classes`` on the same layouts,
spares included in the cell area, taps aside in the cell counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rlb_port`` 2.3
     - ``rlb_port`` 2.1
     - ``rlb_top`` 2.3
     - ``rlb_top`` 2.1
   * - Placed utilization (target 58%, 52%)
     - 57.8%
     - 57.8%
     - 51.5%
     - 51.5%
   * - Routed utilization
     - 65.0%
     - 64.6%
     - 54.8%
     - 54.9%
   * - SLVT share, routed (limit 28%)
     - 0.6%
     - 0.6%
     - 6.9%
     - 7.7%
   * - Hold cells, final
     - 1,872
     - 1,861
     - 3,140
     - 2,796
   * - Repair cells, final
     - 367
     - 367
     - 23,304
     - 23,099
   * - Port buffers
     - 2
     - 2
     - 1,832
     - 1,792
   * - Cells, final
     - 10,364
     - 10,315
     - 71,129
     - 70,462
   * - Cell area, final (um2)
     - 1,992.6
     - 1,980.8
     - 10,383.5
     - 10,392.7

The design has 92,259 cells placed and 112,585 routed (4 x 10,364 +
71,129), SLVT 4.6% routed. The spare groups are those of release 2.1:
7 groups and 49 cells (4.18 um2) in the partition, 134 groups and 1,608
cells (187.56 um2, 1.98% of the placed standard-cell area and 1.81% of the
final) at the top. Every standard cell lies within 18.90 um of a group in
the partition and 16.66 um at the top (limit 20 um); the nearest spare of
one function lies up to 20.57 um away in the final partition (an inverter,
from ``port_buffer440``), since a group's box stands for all of its cells.

Not run on these layouts: an ECO stage, since both levels closed in the
flow, and the metal-only stage of release 2.2, which is outside the build.
